# The spare group nearest to the register file's registers is taken out, its tie and tie net
# with it, as a placement that left a hole there would.
set damaged_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set register_x 0.0
set register_y 0.0
set registers 0
set groups {}
foreach inst [$damaged_block getInsts] {
    set name [$inst getName]
    if {[string match u_register_file.* $name] && [string match SDFH* [[$inst getMaster] getName]]} {
        lassign [cell_centre $inst] x y
        set register_x [expr {$register_x + $x}]
        set register_y [expr {$register_y + $y}]
        incr registers
    } elseif {[regexp {^spare_(\d+)_} $name -> group]} {
        dict lappend groups $group $inst
    }
}
if {!$registers || ![dict size $groups]} { error "no registers of u_register_file or no spare groups" }
set register_x [expr {$register_x / $registers}]
set register_y [expr {$register_y / $registers}]

set nearest ""
set shortest Inf
dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [cell_centre $inst] cell_x cell_y
        set x [expr {$x + $cell_x / [llength $members]}]
        set y [expr {$y + $cell_y / [llength $members]}]
    }
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$distance < $shortest} {
        set shortest $distance
        set nearest $group
    }
}

# The flow marks the group's cells and tie net dont_touch, which forbids removing them.
set tie_net [$damaged_block findNet spare_${nearest}_tie_lo]
if {$tie_net ne "NULL"} { $tie_net setDoNotTouch 0 }
foreach inst [dict get $groups $nearest] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
if {$tie_net ne "NULL"} { odb::dbNet_destroy $tie_net }
puts [format "spare group %s removed, %d cells, %.1f um from the register file" $nearest \
    [llength [dict get $groups $nearest]] [expr {$shortest / $dbu}]]
