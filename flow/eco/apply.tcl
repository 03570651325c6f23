# FUNCTIONAL ECO ON THE ROUTED TOP
# The patch from the cone copy goes into release 1.0's routed database. Every start cell stays
# where it was: new cells are legalized around locked ones, and only new and changed nets are
# routed again.
set timing_corners {slow fast}
source flow/common/settings.tcl
source flow/eco/settings.tcl

read_db $::env(ECO_START)
set clock_tree_built 1
source flow/common/modes.tcl
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set db_block [ord::get_db_block]

# START STATE
# Names and placement status of every start cell, to lock them around legalization and to
# count what the ECO added.
set start_status [dict create]
foreach inst [$db_block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set touched_nets [dict create]

proc touch_net {net} {
    global touched_nets
    if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}

# Port nets are held against edits. A patch pin on one is joined with the hold lifted for it.
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

proc find_net {name} {
    global db_block
    set net [$db_block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name is not in the database" }
    return $net
}

# PATCH COMMANDS
# A new register is the scan flop of the synthesized flop's drive and threshold, on the
# reference register's clock net and scan enable. Its scan input is stitched below.
set reference [$db_block findInst $eco_clock_reference]
if {$reference eq "NULL"} { error "eco: reference register $eco_clock_reference is not in the database" }
set reference_clock [[$reference findITerm CLK] getNet]
set reference_scan_enable [[$reference findITerm SE] getNet]
set new_registers {}

proc eco_add_register {name master pins} {
    global db db_block reference_clock reference_scan_enable new_registers
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        error "eco: register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $db_block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $pins {
        connect_pin [$inst findITerm $pin] [find_net $net]
        touch_net [find_net $net]
    }
    connect_pin [$inst findITerm CLK] $reference_clock
    connect_pin [$inst findITerm SE] $reference_scan_enable
    lappend new_registers $inst
}

proc eco_add_cell {name master pins} {
    global db db_block
    set inst [odb::dbInst_create $db_block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cell $name ($master) was not made" }
    foreach {pin net} $pins {
        connect_pin [$inst findITerm $pin] [find_net $net]
        touch_net [find_net $net]
    }
}

proc eco_reconnect {name pin net} {
    global db_block
    set inst [$db_block findInst $name]
    set iterm [$inst findITerm $pin]
    touch_net [$iterm getNet]
    $iterm disconnect
    connect_pin $iterm [find_net $net]
    touch_net [find_net $net]
}

set removed_cells {}
proc eco_remove_cell {name} {
    global db_block removed_cells
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} { error "eco: cell $name is not in the database" }
    foreach iterm [$inst getITerms] { touch_net [$iterm getNet] }
    odb::dbInst_destroy $inst
    lappend removed_cells $name
}

# NETLIST
# Fill goes first. Start cells then stay locked through legalization and repair, whose own
# legalizer would otherwise shift a neighbour by a site, and get their status back before
# the database is written.
remove_fillers
foreach inst [$db_block getInsts] {
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
source $::env(ECO_PATCH)

# Nets that the removed cells left without pins go, with their wires.
set removed_nets 0
foreach name [dict keys $touched_nets] {
    set net [$db_block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
        incr removed_nets
    }
}

# PLACEMENT
# Each new cell starts at the mean place of the placed pins on its nets, repeated so that
# cells joined only to other new cells follow them, and is then legalized.
proc placed_inst {inst} {
    return [expr {[$inst getPlacementStatus] ne "NONE"}]
}
set new_cells [lmap inst [$db_block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { continue }
    set inst
}]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} { continue }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![placed_inst $other_inst]} { continue }
                set box [$other_inst getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![placed_inst $inst]} { error "eco: cell [$inst getName] has no placed neighbour" }
}

# SCAN
# The new registers join the reference register's chain just ahead of it, in order of their
# distance from the chain's previous flop, so the chain grows by their number.
set reference_scan_in [$reference findITerm SI]
set chain_net [$reference_scan_in getNet]
touch_net $chain_net
set previous_box [$reference getBBox]
set remaining $new_registers
set ordered {}
while {[llength $remaining]} {
    set best ""
    set best_distance 0
    foreach inst $remaining {
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lappend ordered $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set previous_box [$best getBBox]
}
set ordered [lreverse $ordered]
foreach inst $ordered {
    connect_pin [$inst findITerm SI] $chain_net
    set chain_net [[$inst findITerm QN] getNet]
    touch_net $chain_net
}
$reference_scan_in disconnect
connect_pin $reference_scan_in $chain_net
puts "eco: [llength $new_registers] registers joined the chain ahead of [$reference getName]"

# LEGALIZATION
global_connect
detailed_placement -max_displacement $eco_max_displacement
check_placement

# ROUTING OF THE PATCH
foreach name [dict keys $touched_nets] {
    set net [$db_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_route_drc.rpt

# REPAIR ON EXTRACTED WIRES
# Only the patch's own nets and cells may be repaired: start cells and the nets that the
# patch left alone are held.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/eco_route.spef
read_spef $build_dir/eco_route.spef
set held_cells [lmap inst [$db_block getInsts] {
    if {![dict exists $start_status [$inst getName]]} { continue }
    $inst getName
}]
set_dont_touch [get_cells $held_cells]
set held_nets [lmap net [$db_block getNets] {
    if {[dict exists $touched_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} { continue }
    $net getName
}]
set_dont_touch [get_nets $held_nets]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin_extracted
detailed_placement -max_displacement $eco_max_displacement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_route_drc.rpt

# FILL
filler_placement $fill_cells
global_connect

# RESULTS
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement
set added 0
foreach inst [$db_block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} { incr added }
}
set report [open $build_dir/eco_changes.rpt w]
puts $report "cells added (fill aside) $added"
puts $report "cells removed [llength $removed_cells]"
puts $report "nets removed $removed_nets"
puts $report "nets rerouted [dict size $touched_nets]"
puts $report "registers on the chain of [$reference getName]: [llength $new_registers]"
close $report
puts "eco: $added cells added, [llength $removed_cells] removed, [dict size $touched_nets] nets rerouted"
write_db $build_dir/5_route.odb
