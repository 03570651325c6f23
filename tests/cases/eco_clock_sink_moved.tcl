# The clock pin of u_comparator.row_parity[1] moves to the nearest leaf net of another clock
# buffer. Metal alone makes the change, and the clock tree's sinks are no longer those of the
# start.
set register {u_comparator.row_parity\[1\]$_DFF_P_}

set register_inst [spare_find_inst $register]
lassign [$register_inst getLocation] x y
set own_leaf [[[$register_inst findITerm CLK] getNet] getName]

set nearest {}
foreach inst [$db_block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set leaf [$net getName]
    if {$leaf eq $own_leaf || ![string match clknet_leaf_* $leaf]} continue
    lassign [$inst getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf] }
}
if {![llength $nearest]} { error "eco case: no other clock leaf near $register" }
puts "eco case: $register moves from $own_leaf to [lindex $nearest 1]"

spare_connect $register CLK [lindex $nearest 1]
