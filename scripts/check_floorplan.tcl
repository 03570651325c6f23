# SETTINGS
# CHECK_SETTINGS may name other settings, and CHECK_EDIT a change to the design, so that the
# check can be seen to fail on a bad input.
set block $::env(BLOCK)
set design $::env(CHECK_DESIGN)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$block/setup.tcl"}]
source $settings

# DESIGN
# A placed database of the router, or a DEF with the kit's and the macros' LEF.
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    read_def $design
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set faults {}
set passed {}

proc fault {text} { lappend ::faults $text }
proc pass {text} { lappend ::passed $text }
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc layer_level {name} { return [[$::tech findLayer $name] getRoutingLevel] }

# Edge, layer and centre of a port's first pin.
proc pin_place {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { return {} }
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}] \
        south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    return [list $edge [[$box getTechLayer] getName] $x $y]
}

# TARGETS
# From the specification: the routing and supply layers come from the locked limits.
set limits [read [open signoff/$block.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer

# ROUTING LAYERS
lassign [split $signal_layers -] lowest_layer highest_layer
if {$highest_layer ne $limit_top_layer || $top_routing_layer ne $limit_top_layer} {
    fault "signal routing tops out at $highest_layer (settings $top_routing_layer), the limit is $limit_top_layer"
} else {
    pass "signal routing $signal_layers, top layer $limit_top_layer"
}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set place [pin_place $bterm]
    if {$place eq ""} { fault "port [$bterm getName] has no pin"; continue }
    if {[layer_level [lindex $place 1]] > [layer_level $limit_top_layer]} {
        fault "port [$bterm getName] is on [lindex $place 1], above $limit_top_layer"
    }
}

# POWER GRID
set supply_pin_layers {}
set grid_layers {}
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set supply_pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set grid_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
if {[dict keys $supply_pin_layers] ne [list $limit_supply_layer] || $grid_pin_layer ne $limit_supply_layer} {
    fault "supply pins are on [dict keys $supply_pin_layers] (settings $grid_pin_layer), the limit is $limit_supply_layer"
} else {
    pass "supply pins on $limit_supply_layer"
}
foreach layer [dict keys $grid_layers] {
    if {[layer_level $layer] > [layer_level $limit_supply_layer]} { fault "the grid has wires on $layer" }
}

# CELLS, MACROS AND UTILIZATION
set macros {}
set cell_area 0
set std_cells {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {![$inst isPlaced]} { fault "cell [$inst getName] is not placed" }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    lappend std_cells $inst
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0
foreach macro $macros {
    set box [$macro getBBox]
    set macro_area [expr {$macro_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$utilization > 0.75} {
    fault "standard cells fill [format %.1f [expr {100 * $utilization}]]% of the free core, over 75%"
} else {
    pass "standard cells fill [format %.1f [expr {100 * $utilization}]]% of the free core"
}

# TILE OUTLINE AND PINS
# Square, pins by lane on matched edges (west and east on M4, north and south on M5), each
# pin straight across from its twin, and the clock at the middle of the north edge.
if {$block eq "mac_tile"} {
    if {[$die dx] != [$die dy]} { fault "the die is [um [$die dx]] by [um [$die dy]] um, not square" }
    set lane_fields {west {a 8 control 4 drain 35} north {b 8 drain 35}}
    set edge_layers {west M4 east M4 north M5 south M5}
    set twins {west east east west north south south north}
    set places {}
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set place [pin_place $bterm]
        if {$place eq ""} continue
        lassign $place edge layer x y
        dict set places $name $place
        set side [expr {$name eq "clk" ? "north" : [lindex [split $name _] 0]}]
        if {$edge ne $side || $layer ne [dict get $edge_layers $side]} {
            fault "port $name is on the $edge edge on $layer, not the $side edge on [dict get $edge_layers $side]"
        }
    }
    if {abs([lindex [dict get $places clk] 2] - ([$die xMin] + [$die xMax]) / 2) > $dbu} {
        fault "clk is not at the middle of the north edge"
    }
    set unmatched 0
    dict for {name place} $places {
        if {$name eq "clk"} continue
        set side [lindex [split $name _] 0]
        set twin [string map {scan_in scan_out scan_out scan_in} [regsub "^$side" $name [dict get $twins $side]]]
        if {![dict exists $places $twin]} { fault "port $name has no twin $twin"; continue }
        set axis [expr {$side in {west east} ? 3 : 2}]
        if {[lindex $place $axis] != [lindex [dict get $places $twin] $axis]} { incr unmatched }
    }
    if {$unmatched} { fault "$unmatched ports are not straight across from their twins" }
    set off_lane 0
    set lanes 0
    set span [expr {double([$core dy])}]
    dict for {side fields} $lane_fields {
        set group [tcl::mathop::+ {*}[dict values $fields]]
        dict for {field width} $fields {
            foreach bterm [$db_block getBTerms] {
                if {![regexp "^${side}_${field}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} continue
                set lane [expr {$index / $width}]
                set lanes [expr {max($lanes, $lane + 1)}]
                lassign [dict get $places [$bterm getName]] edge layer x y
                set from_start [expr {$side eq "west" ? [$core yMax] - $y : $x - [$core xMin]}]
                set fraction [expr {$from_start / $span}]
                dict lappend lane_spread "$side $lane" $fraction
            }
        }
    }
    dict for {key fractions} $lane_spread {
        lassign $key side lane
        set low [expr {double($lane) / $lanes - 0.05}]
        set high [expr {double($lane + 1) / $lanes + 0.05}]
        foreach fraction $fractions {
            if {$fraction < $low || $fraction > $high} { incr off_lane }
        }
    }
    if {$off_lane} { fault "$off_lane lane pins lie outside their lane's share of the edge" }
    if {!$unmatched && !$off_lane} { pass "$lanes lanes on each edge, every pin straight across from its twin" }
    if {[llength $macros]} { fault "the tile holds [llength $macros] macros" }
}

# TOP OUTLINE, MACROS, KEEP-OUTS AND PINS
# Tiles in a 4 x 4 grid with channels of at most 10 um, strips of about 30 um west and east,
# 20 north and 55 south, the three SRAMs unturned on the south edge at its east end, two back
# to back and pin edges facing channels, no cells in vertical channels, cells in horizontal
# channels only in tapped rows, and each port group on its edge.
if {$block eq "mac_engine"} {
    set tiles {}
    set srams {}
    foreach macro $macros {
        switch [[$macro getMaster] getName] {
            mac_tile { lappend tiles $macro }
            fakeram7_64x256 { lappend srams $macro }
        }
    }
    if {[llength $tiles] != 16} { fault "[llength $tiles] tiles, not 16" }
    set xs {}
    set ys {}
    foreach tile $tiles {
        if {[$tile getOrient] ne "R0"} { fault "tile [$tile getName] is [$tile getOrient]" }
        set box [$tile getBBox]
        dict set xs [$box xMin] [$box xMax]
        dict set ys [$box yMin] [$box yMax]
    }
    set columns [lsort -integer [dict keys $xs]]
    set rows [lsort -integer [dict keys $ys]]
    foreach {name gap low high} [list \
        west [expr {[lindex $columns 0] - [$die xMin]}] 28 32 \
        east [expr {[$die xMax] - [dict get $xs [lindex $columns end]]}] 28 32 \
        south [expr {[lindex $rows 0] - [$die yMin]}] 53 57 \
        north [expr {[$die yMax] - [dict get $ys [lindex $rows end]]}] 18 22] {
        if {$gap < $low * $dbu || $gap > $high * $dbu} {
            fault "the $name strip is [um $gap] um, not $low to $high"
        } else {
            pass "the $name strip is [um $gap] um"
        }
    }
    set channel_faults 0
    set channels_x {}
    for {set index 1} {$index < [llength $columns]} {incr index} {
        set west_edge [dict get $xs [lindex $columns [expr {$index - 1}]]]
        set east_edge [lindex $columns $index]
        lappend channels_x [list $west_edge $east_edge]
        if {$east_edge <= $west_edge || $east_edge - $west_edge > 10 * $dbu} {
            fault "a vertical channel is [um [expr {$east_edge - $west_edge}]] um, not over 0 and at most 10"
            incr channel_faults
        }
    }
    set channels_y {}
    for {set index 1} {$index < [llength $rows]} {incr index} {
        set south_edge [dict get $ys [lindex $rows [expr {$index - 1}]]]
        set north_edge [lindex $rows $index]
        lappend channels_y [list $south_edge $north_edge]
        if {$north_edge <= $south_edge || $north_edge - $south_edge > 10 * $dbu} {
            fault "a horizontal channel is [um [expr {$north_edge - $south_edge}]] um, not over 0 and at most 10"
            incr channel_faults
        }
    }
    set widths [lsort -unique [concat \
        [lmap channel $channels_x { um [expr {[lindex $channel 1] - [lindex $channel 0]}] }] \
        [lmap channel $channels_y { um [expr {[lindex $channel 1] - [lindex $channel 0]}] }]]]
    if {!$channel_faults} { pass "channels between tiles of [join $widths { and }] um, at most 10 um" }
    set array_box [list [lindex $columns 0] [lindex $rows 0] [dict get $xs [lindex $columns end]] [dict get $ys [lindex $rows end]]]

    # SRAMs: unturned, flush south, the last flush east, back to back, facing channels
    if {[llength $srams] != 3} { fault "[llength $srams] SRAMs, not 3" }
    set sram_list {}
    foreach sram $srams {
        set orient [$sram getOrient]
        if {$orient ni {R0 MX MY}} { fault "SRAM [$sram getName] is turned ($orient)" }
        set box [$sram getBBox]
        if {[$box yMin] != [$die yMin]} { fault "SRAM [$sram getName] is not flush with the south edge" }
        # The kit's SRAM has its signal pins on the west edge of its own outline.
        set pin_edge [expr {$orient in {MY R180} ? "east" : "west"}]
        lappend sram_list [list [$box xMin] [$box xMax] $pin_edge [$sram getName]]
    }
    set sram_list [lsort -integer -index 0 $sram_list]
    if {[lindex $sram_list end 1] != [$die xMax]} { fault "no SRAM is flush with the east edge" }
    set facing 0
    set back_to_back 0
    for {set index 0} {$index < [llength $sram_list]} {incr index} {
        lassign [lindex $sram_list $index] west_x east_x pin_edge name
        if {$pin_edge eq "west"} {
            set neighbour [expr {$index > 0 ? [lindex $sram_list [expr {$index - 1}] 1] : [$die xMin]}]
            set room [expr {$west_x - $neighbour}]
        } else {
            set neighbour [expr {$index < [llength $sram_list] - 1 ? [lindex $sram_list [expr {$index + 1}] 0] : [$die xMax]}]
            set room [expr {$neighbour - $east_x}]
        }
        if {$room < 14 * $dbu} { fault "SRAM $name has [um $room] um in front of its pins" } else { incr facing }
        if {$index > 0} {
            lassign [lindex $sram_list [expr {$index - 1}]] other_west other_east other_edge
            if {$other_east == $west_x} {
                if {$other_edge eq "west" && $pin_edge eq "east"} { incr back_to_back } else {
                    fault "SRAMs $name and its west neighbour abut on a pin edge"
                }
            }
        }
    }
    if {$back_to_back != 1} { fault "$back_to_back pairs of SRAMs stand back to back, not one" }
    if {$facing == [llength $sram_list] && $back_to_back == 1} {
        pass "SRAMs unturned and flush south and east, one pair back to back, every pin edge facing a channel"
    }

    # Keep-outs
    set in_vertical 0
    foreach row [$db_block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [lindex $array_box 1] || [$box yMin] >= [lindex $array_box 3]} continue
        foreach channel $channels_x {
            lassign $channel low high
            if {[$box xMin] < $high && [$box xMax] > $low} { incr in_vertical }
        }
    }
    set tapped_rows {}
    foreach inst $std_cells {
        if {[[$inst getMaster] getName] eq $tap_cell} { dict set tapped_rows [lindex [$inst getLocation] 1] 1 }
    }
    set untapped 0
    foreach inst $std_cells {
        set box [$inst getBBox]
        if {[$box yMax] <= [lindex $array_box 1] || [$box yMin] >= [lindex $array_box 3]} continue
        foreach channel $channels_x {
            lassign $channel low high
            if {[$box xMin] < $high && [$box xMax] > $low} { incr in_vertical }
        }
        foreach channel $channels_y {
            lassign $channel low high
            if {[$box yMin] >= $low && [$box yMax] <= $high && ![dict exists $tapped_rows [$box yMin]]} { incr untapped }
        }
    }
    if {$in_vertical} { fault "$in_vertical rows or cells lie in the vertical channels" }
    if {$untapped} { fault "$untapped cells in the horizontal channels stand in rows without a tap" }
    if {!$in_vertical && !$untapped} { pass "vertical channels empty, horizontal channels used only in tapped rows" }

    # Pins by group
    set height [expr {double([$die dy])}]
    set misplaced 0
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        lassign [pin_place $bterm] edge layer x y
        set from_south [expr {($y - [$die yMin]) / $height}]
        set want {}
        if {[regexp {^(opa_|opb_|op_replay)} $name]} {
            set want [list west [expr {$from_south >= 2.0 / 3}]]
        } elseif {[regexp {^res_} $name]} {
            set want [list east [expr {$from_south <= 1.0 / 3}]]
        } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index] && $index < 16} {
            set row_south [lindex $rows [expr {3 - $index / 4}]]
            set inside [expr {$y >= $row_south && $y <= [dict get $ys $row_south]}]
            set want [list [expr {$direction eq "in" ? "west" : "east"}] $inside]
        } else {
            set want [list south 1]
        }
        if {$edge ne [lindex $want 0] || ![lindex $want 1]} {
            incr misplaced
            if {$misplaced <= 10} { fault "port $name is at the $edge edge, [format %.0f [expr {100 * $from_south}]]% up" }
        }
    }
    if {$misplaced > 10} { fault "[expr {$misplaced - 10}] more ports are misplaced" }
    if {!$misplaced} { pass "operand streams at the northwest, results at the southeast, array chains by tile row, the rest south" }
}

# SCAN CHAINS
# Each chain runs from its scan input to the scan output of the same index through flops of
# one clock (and, at the top, through the tiles of one row), covers every scan flop once, and
# no synchronizer's first stage ends a chain or feeds any link but its own second stage.
source flow/common/netlist_trace.tcl
set block_links [expr {$block eq "mac_engine" ? {mac_tile {{west_scan_in\[(\d+)\]} {east_scan_out[%d]}}} : {}}]
set on_chain {}
set chain_sizes {}
set chain_heights {}
foreach bterm [$db_block getBTerms] {
    if {![regexp "^$scan_in_pattern\$" [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set previous ""
    set end ""
    set heights {}
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} { fault "chain $chain breaks after [llength $flops] flops"; break }
        set links [chain_links $net $scan_out_pattern $block_links]
        if {[llength $links] != 1} {
            fault "chain $chain has [llength $links] links after [llength $flops] flops"
            break
        }
        lassign [lindex $links 0] kind object
        if {$previous ne "" && $scan_synchronizer_pattern ne "" && [regexp $scan_synchronizer_pattern [$previous getName]]} {
            if {$kind ne "flop" || $object ne [next_stage $previous]} {
                fault "chain $chain leaves synchronizer stage [$previous getName] for another link"
            }
        }
        if {$kind eq "port"} { set end [$object getName]; break }
        if {$kind eq "block"} { set net [$object getNet]; set previous ""; continue }
        if {[dict exists $on_chain $object]} { fault "flop [$object getName] is on two chains"; break }
        dict set on_chain $object $chain
        lappend flops $object
        lappend heights [lindex [$object getLocation] 1]
        dict set clocks [clock_port [$object findITerm CLK]] 1
        set previous $object
        set net [[$object findITerm QN] getNet]
    }
    if {![regexp "^$scan_out_pattern\$" $end -> out_chain] || $out_chain != $chain} {
        fault "chain $chain ends at '$end'"
    }
    if {[dict size $clocks] > 1} { fault "chain $chain mixes clocks [dict keys $clocks]" }
    dict set chain_sizes $chain [llength $flops]
    if {[llength $heights]} { dict set chain_heights $chain [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}] }
}
set scan_flops 0
foreach inst $std_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $on_chain $inst]} { incr unchained }
}
if {[info exists unchained]} { fault "$unchained scan flops are on no chain" }
set expected [tcl::mathop::+ {*}[lmap {clock chains} $scan_chains { llength $chains }]]
set stitched [llength [lsearch -all -not [lmap {chain size} $chain_sizes { expr {$size ? 1 : 0} }] 0]]
if {$stitched != $expected} { fault "$stitched chains hold flops, the settings give $expected" }
if {$scan_chain_layout eq "rows"} {
    set order [lsort -integer [dict keys $chain_heights]]
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[dict get $chain_heights [lindex $order $index]] >= [dict get $chain_heights [lindex $order [expr {$index - 1}]]]} {
            fault "chain [lindex $order $index] does not lie south of chain [lindex $order [expr {$index - 1}]]"
        }
    }
}
pass "[dict size $chain_sizes] chains hold $scan_flops scan flops ([join [lmap {chain size} $chain_sizes { format %s:%s $chain $size }] { }])"

# VERDICT
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
set lines [list "floorplan check of $block ($design, settings $settings)"]
foreach line $passed { lappend lines "pass: $line" }
foreach line $faults { lappend lines "FAULT: $line" }
lappend lines "floorplan check: [llength $faults] faults"
puts [join $lines \n]
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
}
if {[llength $faults]} { exit 1 }
