# Every clock pin inside the sixteen tiles toggles as the clock does, as in a tile whose clock
# gates never close. Applied to the idle window after the dump is read.
set clock_pins {}
foreach cell [get_cells u_tile_*] {
    if {![get_property $cell is_hierarchical] || ![string match mac_tile* [get_property $cell ref_name]]} continue
    set tile [get_property $cell full_name]
    foreach pattern [list $tile/*/CLK $tile/*/GCLK $tile/clkbuf_*/*] {
        lappend clock_pins {*}[get_pins -quiet $pattern]
    }
}
puts "clock pins of the tiles set running: [llength $clock_pins]"
set_power_activity -pins $clock_pins -activity 2.0 -duty 0.5 -clock clk
