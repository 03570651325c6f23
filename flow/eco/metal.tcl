# METAL-ONLY ECO ON THE ROUTED TOP
# The spare patch rewires spare cells and ties that the base layers already hold. No cell is
# added, removed, moved or resized, fill included: only the touched nets lose their wires and
# are routed again.
source flow/common/settings.tcl

read_db $::env(ECO_START)
set_routing_layers {*}$routing_layers
set db_block [ord::get_db_block]

# START STATE
set start_cells [dict create]
foreach inst [$db_block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched_nets [dict create]

proc spare_find_inst {name} {
    global db_block
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} { error "eco: cell $name is not in the database" }
    return $inst
}

proc spare_new_net {name} {
    global db_block touched_nets
    if {[$db_block findNet $name] ne "NULL"} { error "eco: net $name is in the database already" }
    odb::dbNet_create $db_block $name
    dict set touched_nets $name 1
}

# Spares, ties, their nets and the port nets are held against edits, so the hold is lifted
# for each edit alone.
proc held_edit {objects script} {
    set held [lmap object $objects { expr {$object ne "NULL" && [$object isDoNotTouch]} }]
    foreach object $objects flag $held { if {$flag} { $object setDoNotTouch 0 } }
    uplevel 1 $script
    foreach object $objects flag $held { if {$flag} { $object setDoNotTouch 1 } }
}

proc spare_disconnect {name pin} {
    global touched_nets
    set inst [spare_find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: cell $name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    dict set touched_nets [$net getName] 1
    held_edit [list $inst $net] { $iterm disconnect }
}

proc spare_connect {name pin net_name} {
    global db_block touched_nets
    set net [$db_block findNet $net_name]
    if {$net eq "NULL"} { error "eco: net $net_name is not in the database" }
    spare_disconnect $name $pin
    set inst [spare_find_inst $name]
    set iterm [$inst findITerm $pin]
    held_edit [list $inst $net] { $iterm connect $net }
    dict set touched_nets $net_name 1
}

# PATCH
global_route -start_incremental
source $::env(ECO_PATCH)

# Nets that lost every pin take their wires with them.
foreach name [dict keys $touched_nets] {
    set net [$db_block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}

# ROUTING OF THE PATCH
# An empty patch leaves every wire as it was. The router is not run then, since detailed
# routing of an untouched block can still move wires.
foreach name [dict keys $touched_nets] {
    set net [$db_block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[dict size $touched_nets]} {
    detailed_route -output_drc $build_dir/eco_route_drc.rpt
} else {
    puts "eco: the patch touches no net, no routing"
}

# BASE LAYERS
# Every start cell must stand as it stood, with its master, and no cell may be new.
set changed 0
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_cells $name]} {
        puts "eco: FAIL: cell $name is new"
        incr changed
    } elseif {$now ne [dict get $start_cells $name]} {
        puts "eco: FAIL: cell $name changed from [dict get $start_cells $name] to $now"
        incr changed
    }
}
if {[dict size $start_cells] != [llength [$db_block getInsts]]} {
    puts "eco: FAIL: [expr {[dict size $start_cells] - [llength [$db_block getInsts]]}] start cells are gone"
    incr changed
}
if {$changed} { error "eco: the base layers changed" }

set report [open $build_dir/eco_changes.rpt w]
puts $report "cells added 0"
puts $report "cells removed 0"
puts $report "nets rerouted [dict size $touched_nets]"
foreach name [lsort [dict keys $touched_nets]] { puts $report "  $name" }
close $report
puts "eco: no cell changed, [dict size $touched_nets] nets rerouted"
write_db $build_dir/5_route.odb
