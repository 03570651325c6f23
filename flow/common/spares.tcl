# SPARE CELLS
# Groups of spare gates and a spare scan flop stand at the points of a grid over the units that
# a late fix would touch. Each group's inputs hold on its own tie, and its outputs stay open.
# The flops are made here, ahead of the scan stitching, so that they join the chains.
set db [ord::get_db]
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

set spare_masters {
    inv   INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# CELLS OF THE UNITS
# Registers carry their unit's path in their names, and combinational cells mostly do not.
# Each unnamed cell takes the unit that most of its neighbours on nets of up to 32 pins carry,
# from the registers outward, as in the layout pictures. Clock and scan pins join every unit,
# so they cast no vote, and clock gates and ties take no part.
set silent_pins {CLK GCLK SE SI}
set widest_voting_net 32
set labels {}
set unnamed {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set cut [string last . $name]
    if {$cut > 0} {
        dict set labels $inst [string range $name 0 [expr {$cut - 1}]]
    } else {
        dict set unnamed $inst 1
    }
}
set cell_nets {}
set net_members {}
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set members {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $silent_pins} continue
        lappend members [$iterm getInst]
    }
    if {[llength $members] < 2 || [llength $members] > $widest_voting_net} continue
    dict set net_members $net $members
    foreach inst $members { dict lappend cell_nets $inst $net }
}

proc unlabelled_neighbours {insts} {
    set found {}
    foreach inst $insts {
        if {![dict exists $::cell_nets $inst]} continue
        foreach net [dict get $::cell_nets $inst] {
            foreach other [dict get $::net_members $net] {
                if {[dict exists $::unnamed $other] && ![dict exists $::labels $other]} { dict set found $other 1 }
            }
        }
    }
    return [dict keys $found]
}

set frontier [unlabelled_neighbours [dict keys $labels]]
while {[llength $frontier]} {
    set found {}
    foreach inst $frontier {
        set votes {}
        foreach net [dict get $cell_nets $inst] {
            foreach other [dict get $net_members $net] {
                if {[dict exists $labels $other]} { dict incr votes [dict get $labels $other] }
            }
        }
        set best ""
        set most 0
        dict for {label count} $votes {
            if {$count > $most || ($count == $most && [string compare $label $best] > 0)} {
                set best $label
                set most $count
            }
        }
        dict set found $inst $best
    }
    set labels [dict merge $labels $found]
    set frontier [unlabelled_neighbours [dict keys $found]]
}

set unit_cells {}
set unit_registers 0
dict for {inst label} $labels {
    foreach unit $spare_units {
        if {[string match $unit $label] || [string match $unit.* $label]} {
            lappend unit_cells $inst
            if {![dict exists $unnamed $inst]} { incr unit_registers }
            break
        }
    }
}
if {![llength $unit_cells]} { error "spares: no cell belongs to the units $spare_units" }
puts "spares: [llength $unit_cells] unit cells, $unit_registers by name and\
    [expr {[llength $unit_cells] - $unit_registers}] traced through nets"

# GRID
# A group goes to the middle of every grid square that holds a unit cell. Where that point is
# on a macro, its halo, a blocked row or off the rows, the group goes to the free unit cell of
# the square nearest to it instead. Global placement leaves some cells over the macros, which
# legalization moves into the channels nearby, so a square whose unit cells all stand there
# takes the free place nearest to its middle.
set core [$db_block getCoreArea]
lassign $spare_pitch pitch_x pitch_y
set step_x [expr {round($pitch_x * $dbu)}]
set step_y [expr {round($pitch_y * $dbu)}]
set halo [expr {[info exists macro_halo] ? round($macro_halo * $dbu) : 0}]

set keepouts {}
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set row_keys {}
foreach row [$db_block getRows] {
    set box [$row getBBox]
    dict set row_keys [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set blocked_rows {}
foreach blockage [$db_block getBlockages] {
    set box [$blockage getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $row_keys $key]} { dict set blocked_rows $key 1 } else { lappend keepouts $key }
}
set free_rows {}
dict for {key flag} $row_keys {
    if {[dict exists $blocked_rows $key]} continue
    lassign $key x_min y_min x_max y_max
    dict lappend free_rows $y_min [list $x_min $x_max]
}
set row_height [[[lindex [$db_block getRows] 0] getSite] getHeight]

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} { return 1 }
    }
    return 0
}

proc free_place {x y} {
    set row_y [expr {[$::core yMin] + ($y - [$::core yMin]) / $::row_height * $::row_height}]
    if {![dict exists $::free_rows $row_y]} { return 0 }
    foreach span [dict get $::free_rows $row_y] {
        lassign $span x_min x_max
        if {$x >= $x_min && $x < $x_max} { return [expr {![inside $x $y $::keepouts]}] }
    }
    return 0
}

proc nearest_free_place {x y} {
    set best ""
    dict for {row_y spans} $::free_rows {
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach span $spans {
            lassign $span x_min x_max
            set candidates [list [expr {min(max($x, $x_min), $x_max - 1)}]]
            foreach box $::keepouts {
                lassign $box keep_x_min keep_y_min keep_x_max keep_y_max
                if {$row_y >= $keep_y_min && $row_y < $keep_y_max} { lappend candidates [expr {$keep_x_min - 1}] $keep_x_max }
            }
            foreach candidate $candidates {
                if {$candidate < $x_min || $candidate >= $x_max || [inside $candidate $row_y $::keepouts]} continue
                set distance [expr {abs($candidate - $x) + $dy}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate $row_y] }
            }
        }
    }
    return [lrange $best 1 2]
}

set squares {}
foreach inst $unit_cells {
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $step_x}]
    set row [expr {($y - [$core yMin]) / $step_y}]
    dict lappend squares [list $row $column] $inst
}

set group_points {}
set fallbacks {}
set on_cells 0
set on_free_places 0
foreach square [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $squares]]] {
    lassign $square row column
    set x [expr {[$core xMin] + $column * $step_x + $step_x / 2}]
    set y [expr {[$core yMin] + $row * $step_y + $step_y / 2}]
    if {![free_place $x $y]} {
        set nearest ""
        foreach inst [dict get $squares $square] {
            lassign [$inst getLocation] cell_x cell_y
            if {![free_place $cell_x $cell_y]} continue
            set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $cell_x $cell_y] }
        }
        if {$nearest ne ""} {
            lassign $nearest distance x y
            incr on_cells
        } else {
            lappend fallbacks [nearest_free_place $x $y]
            continue
        }
    }
    lappend group_points [list $x $y]
}

set in_squares [llength $group_points]

# Repair adds buffers to the units' nets after the groups stand, and some land in a square that
# held no unit cell at global placement. Where a block sets spare_neighbour_squares, each square
# beside one that holds unit cells (sharing a side), whose middle is a free place, takes a group
# at its middle too.
set on_neighbours 0
if {[info exists spare_neighbour_squares] && $spare_neighbour_squares} {
    set neighbours {}
    foreach square [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $squares]]] {
        lassign $square row column
        foreach {row_step column_step} {-1 0 1 0 0 -1 0 1} {
            set next [list [expr {$row + $row_step}] [expr {$column + $column_step}]]
            if {[dict exists $squares $next] || [dict exists $neighbours $next]} continue
            lassign $next next_row next_column
            set x [expr {[$core xMin] + $next_column * $step_x + $step_x / 2}]
            set y [expr {[$core yMin] + $next_row * $step_y + $step_y / 2}]
            if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} continue
            if {![free_place $x $y]} continue
            dict set neighbours $next [list $x $y]
        }
    }
    dict for {square point} $neighbours {
        lappend group_points $point
        incr on_neighbours
    }
}

# Squares whose cells all stand over macros share their groups: a free place within two grid
# steps of another group takes none.
proc near_group {x y} {
    foreach point $::group_points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $::step_x + $::step_y} { return 1 }
    }
    return 0
}
foreach place $fallbacks {
    if {$place eq "" || [near_group {*}$place]} continue
    lappend group_points $place
    incr on_free_places
}

# FREE ROWS FAR FROM THE GROUPS
# Repair puts repeaters on the units' long nets into the channels between the macros, and
# legalization moves there the cells that global placement left over the macros. So the free
# place nearest to each point of a grid of two steps takes a group too, unless one stands within
# two steps of it.
set covered 0
for {set x [expr {[$core xMin] + $step_x}]} {$x < [$core xMax]} {incr x [expr {2 * $step_x}]} {
    for {set y [expr {[$core yMin] + $step_y}]} {$y < [$core yMax]} {incr y [expr {2 * $step_y}]} {
        set place [nearest_free_place $x $y]
        if {$place eq "" || [near_group {*}$place]} continue
        lappend group_points $place
        incr covered
    }
}

puts "spares: [llength $group_points] groups: $in_squares in grid squares of $pitch_x x $pitch_y um that hold unit\
    cells ($on_cells moved off a blocked middle onto a unit cell), $on_neighbours in free squares beside those,\
    $on_free_places on free places beside squares over macros, $covered on free rows far from the others"

# CLOCK AND SCAN ENABLE
# Spare flops take the level's main clock before any enable gate: the port's own net, or the
# net behind the root clock gate where the port feeds one.
set spare_clock_net [[$db_block findBTerm $spare_clock_port] getNet]
if {[info exists spare_clock_gate]} {
    set gate [$db_block findInst $spare_clock_gate]
    if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] ne $spare_clock_net} {
        error "spares: $spare_clock_gate is not a clock gate on $spare_clock_port"
    }
    set spare_clock_net [[$gate findITerm GCLK] getNet]
}
set scan_enable_net [[$db_block findBTerm $scan_enable_port] getNet]

# GROUPS
# The flops are connected as the scan swap left the others: clock, data, scan enable and an
# output net, which the stitching follows to the next link, with the scan input left for it.
# Each group's cells start on its grid point, and the legalization after repair spreads them
# onto free sites.
set kept {}
set kind_counts {}
set group 0
foreach point $group_points {
    lassign $point x y
    set tie [odb::dbInst_create $db_block [$db findMaster $spare_tie_master] spare_${group}_tie]
    set tie_net [odb::dbNet_create $db_block spare_${group}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    lappend kept [$tie getName]
    dict for {kind count} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $db_block [$db findMaster [dict get $spare_masters $kind]] \
                spare_${group}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $spare_clock_net }
                    SE { $iterm connect $scan_enable_net }
                    SI {}
                    default { $iterm connect $tie_net }
                }
            }
            if {$kind eq "flop"} {
                [$inst findITerm QN] connect [odb::dbNet_create $db_block [$inst getName]_qn]
            } else {
                lappend kept [$inst getName]
            }
            lappend members $inst
            dict incr kind_counts $kind
        }
    }
    foreach inst $members {
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr group
}
global_connect

# Repair must neither remove nor resize the open gates and ties, nor buffer the tie nets. The
# flops stay free for the clock tree builder, so repair may resize them like any other flop.
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets spare_*_tie_lo]

# REVISION TIES
# Each REVISION bit is a kit tie whose name holds "revision" and the bit index. Beside each
# one goes a tie of the other value, so that a metal change can swap the bit. The partners are
# placed from the block's eco.tcl, after the scan stitching, which removes ties without a load.
set revision_partners {}
if {[info exists revision_ties]} {
    foreach inst [$db_block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![string match $revision_ties $name]} continue
        if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_} [[$inst getMaster] getName] -> value]} continue
        if {![regexp {revision\D*(\d+)} $name -> bit]} { error "spares: no bit index in revision tie $name" }
        set bit [scan $bit %d]
        if {[dict exists $revision_partners $bit]} { error "spares: revision bit $bit has two ties" }
        dict set revision_partners $bit [list [$inst getName] [expr {$value eq "HI" ? "LO" : "HI"}]]
    }
}
if {[info exists revision_ties]} {
    puts "spares: [dict size $revision_partners] revision ties match $revision_ties"
} else {
    puts "spares: no revision ties, since the block sets no revision_ties"
}

# Each tie is put on the free pair of sites nearest to it in a row, beside its partner, and
# both are fixed, so that no later legalization parts them.
proc place_revision_partners {} {
    global db db_block revision_partners
    if {![dict size $revision_partners]} return
    set blocked {}
    foreach inst [$db_block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$db_block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {bit entry} $revision_partners {
        lassign $entry tie_name other
        set tie [$db_block findInst $tie_name]
        if {$tie eq "NULL"} { error "spares: revision tie $tie_name is gone" }
        set partner [odb::dbInst_create $db_block [$db findMaster TIE${other}x1_ASAP7_75t_R] spare_revision_$bit]

        # The partner drives a net of its own with no load, so that it stands in the netlist like the
        # other spares, and a swap exchanges two nets instead of joining a floating cell.
        set stub [odb::dbNet_create $db_block spare_revision_${bit}_stub]
        [$partner findITerm [expr {$other eq "HI" ? "H" : "L"}]] connect $stub
        $stub setDoNotTouch 1
        set tie_width [[$tie getMaster] getWidth]
        set width [expr {$tie_width + [[$partner getMaster] getWidth]}]
        lassign [$tie getLocation] x y
        set best ""
        foreach row [$db_block getRows] {
            set box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            set row_y [$box yMin]
            if {abs($row_y - $y) > 20 * [$box dy]} continue
            set start [expr {[$box xMin] + max(0, ($x - [$box xMin]) / $site_width) * $site_width}]
            for {set offset 0} {$offset < 200} {incr offset} {
                foreach left [list [expr {$start + $offset * $site_width}] [expr {$start - $offset * $site_width}]] {
                    if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
                    set cost [expr {abs($left - $x) + abs($row_y - $y)}]
                    if {$best ne "" && $cost >= [lindex $best 0]} continue
                    set clear 1
                    foreach area $blocked {
                        lassign $area x_min y_min x_max y_max
                        if {$left < $x_max && $left + $width > $x_min && $row_y < $y_max && [$box yMax] > $y_min} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} { set best [list $cost $left $row_y [$row getOrient]] }
                }
                if {$best ne "" && $offset * $site_width > [lindex $best 0]} break
            }
        }
        if {$best eq ""} { error "spares: no free pair of sites near revision tie $tie_name" }
        lassign $best cost left row_y orient
        foreach inst [list $tie $partner] place_x [list $left [expr {$left + $tie_width}]] {
            $inst setOrient $orient
            $inst setLocation $place_x $row_y
            $inst setPlacementStatus FIRM
        }
        lappend blocked [list $left $row_y [expr {$left + $width}] [expr {$row_y + [[$tie getMaster] getHeight]}]]
        set_dont_touch [get_cells [list [$tie getName] [$partner getName]]]
    }
    global_connect
    puts "spares: [dict size $revision_partners] revision ties fixed beside their partners"
}

proc check_revision_partners {} {
    global db_block revision_partners
    foreach bit [lsort -integer [dict keys $revision_partners]] {
        set entry [dict get $revision_partners $bit]
        set tie [$db_block findInst [lindex $entry 0]]
        set partner [$db_block findInst spare_revision_$bit]
        if {$tie eq "NULL" || $partner eq "NULL"} { error "spares: revision bit $bit lost its tie or partner" }
        set tie_box [$tie getBBox]
        set partner_box [$partner getBBox]
        set abut [expr {[$tie_box yMin] == [$partner_box yMin] &&
                        ([$tie_box xMax] == [$partner_box xMin] || [$partner_box xMax] == [$tie_box xMin])}]
        puts "spares: revision bit $bit [[$tie getMaster] getName] and [[$partner getMaster] getName] at\
            ([microns [$tie_box xMin]] [microns [$tie_box yMin]]) [expr {$abut ? "abut" : "DO NOT ABUT"}]"
        if {!$abut} { error "spares: revision bit $bit and its partner do not abut" }
        set stub [[lindex [lmap iterm [$partner getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
        if {$stub eq "NULL" || [$stub getName] ne "spare_revision_${bit}_stub" || [llength [$stub getITerms]] != 1} {
            error "spares: the partner of revision bit $bit does not drive its own stub net alone"
        }
    }
}

# SUMMARY
proc cell_area {master} { return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}] }
set standard_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    set standard_area [expr {$standard_area + [cell_area $master]}]
}
set spare_area 0.0
puts [format "spares: %-6s %-22s %6s %9s" kind cell count "area um2"]
dict set kind_counts tie $group
dict for {kind count} $kind_counts {
    set master [$db findMaster [expr {$kind eq "tie" ? $spare_tie_master : [dict get $spare_masters $kind]}]]
    set area [expr {$count * [cell_area $master]}]
    set spare_area [expr {$spare_area + $area}]
    puts [format "spares: %-6s %-22s %6d %9.2f" $kind [$master getName] $count $area]
}
puts [format "spares: %d groups, %d cells, %.2f um2, %.2f%% of %.1f um2 of standard cells after global placement" \
    $group [tcl::mathop::+ {*}[dict values $kind_counts]] $spare_area [expr {100 * $spare_area / $standard_area}] \
    $standard_area]

set farthest 0
set over_macros 0
foreach inst $unit_cells {
    lassign [$inst getLocation] x y
    if {![free_place $x $y]} {
        incr over_macros
        continue
    }
    set nearest ""
    foreach point $group_points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts "spares: farthest unit cell [microns $farthest] um from its nearest group point (Manhattan, before legalization,\
    $over_macros unit cells over macros or off the rows left out)"
