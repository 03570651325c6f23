# CORNER
set corner $::env(FLAT_CORNER)
set top_build $::env(FLAT_TOP_BUILD)
set tile_build $::env(FLAT_TILE_BUILD)
set out_dir $::env(FLAT_DIR)
set top_spef $top_build/final/mac_engine.spef
set tile_spef $tile_build/final/mac_tile.spef
file mkdir $out_dir

# LIBRARIES
# The kit's cells and the SRAM's view only. The tiles come in as gates, not as their timing
# views, and no layout is read, so the design is linked for timing alone.
set libs $::env(FLAT_LIBS)
foreach lib $libs { read_liberty $lib }

# NETLISTS
read_verilog $tile_build/final/mac_tile.v
read_verilog $top_build/final/mac_engine.v
link_design mac_engine
set tiles [get_cells -filter "ref_name == mac_tile"]
if {[llength $tiles] != 16} { error "[llength $tiles] tiles linked, not 16" }

# MODES
set clock_tree_built 1
read_sdc -mode func constraints/mac_engine.func.sdc
read_sdc -mode shift constraints/mac_engine.shift.sdc
define_scene func -mode func -liberty $libs
define_scene shift -mode shift -liberty $libs

# PARASITICS
foreach spef [list $top_spef $tile_spef] {
    if {![file exists $spef]} { error "parasitics $spef are missing" }
}
# FLAT_EDIT may change the session here, so that the check can be seen to fail on a bad input.
set spef_tiles [lmap tile $tiles { get_full_name $tile }]
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
    source $::env(FLAT_EDIT)
}
read_spef $top_spef
foreach tile $spef_tiles {
    read_spef -path $tile $tile_spef
}
# The port delays count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. Read before the parasitics only, they picked a tile register whose
# arrival on the extracted wires lay 16.5 ps after the mean at the fast corner, and every output
# port lost that much hold. They are read again on the extracted wires, as the routed top's
# stages do.
read_sdc -mode func constraints/mac_engine.func.sdc
read_sdc -mode shift constraints/mac_engine.shift.sdc

# ANNOTATION
# Every driver with a load must carry the extracted parasitics. Outputs that drive nothing,
# such as the carry outputs of unused full adders, have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    error "no count of unannotated drivers in:\n$annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of partly annotated drivers in:\n$annotation"
}
set unannotated {}
set dangling 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "unannotated driver $name is not in the design" }
    # One step from an output reaches its wire's loads and, through arcs inside the cell,
    # other outputs of the same cell (a full adder's sum follows its carry). Every arc is
    # walked, since the mode's constants stop the timer's own walk at the scan enable's nets.
    # The report escapes the brackets of a name and the timer's own names do not, so both are
    # compared without escapes.
    set plain [string map {\\ ""} $name]
    set cell [file dirname $plain]
    set loads 0
    foreach reached [get_fanout -from $pin -pin_levels 1 -trace_arcs all] {
        set reached_name [string map {\\ ""} [get_full_name $reached]]
        if {$reached_name ne $plain && [file dirname $reached_name] ne $cell} { incr loads }
    }
    if {$loads} {
        lappend unannotated $name
    } else {
        incr dangling
    }
}
if {[llength $unannotated] + $dangling < $unannotated_count} {
    error "$unannotated_count drivers are unannotated, but fewer are listed"
}

# REPORTS
set report $out_dir/$corner.rpt
set summary [list \
    "mac_engine flat with 16 tiles, core period $::env(CORE_PERIOD) ps, $corner corner, propagated clocks, extracted wires of both levels"]
set failures {}
foreach scene {func shift} {
    set setup_wns [worst_slack -max -scene $scene]
    set setup_tns [total_negative_slack -max -scene $scene]
    set hold_wns [worst_slack -min -scene $scene]
    set hold_tns [total_negative_slack -min -scene $scene]
    lappend summary [format "%-6s %-5s setup WNS %7.1f ps, TNS %9.1f ps; hold WNS %7.1f ps, TNS %9.1f ps" \
        $scene $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0} { lappend failures "setup misses in $scene at the $corner corner" }
    if {$hold_wns < 0} { lappend failures "hold misses in $scene at the $corner corner" }
}
lappend summary [format "drivers with loads but no parasitics %d, with parasitics in part %d, %s %d" \
    [llength $unannotated] $partial "outputs that drive nothing" $dangling]
if {[llength $unannotated] || $partial} {
    lappend failures "[llength $unannotated] drivers with loads have no parasitics, $partial have them in part"
}
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
foreach scene {func shift} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 >> $report
    report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 >> $report
}
if {[llength $unannotated] || $partial} {
    set channel [open $report a]
    puts $channel "drivers with loads but no parasitics:\n[join [lrange $unannotated 0 99] \n]"
    puts $channel $annotation
    close $channel
}

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "flat timing at the $corner corner, core period $::env(CORE_PERIOD) ps: PASS"
