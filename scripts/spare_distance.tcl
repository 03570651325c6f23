# DESIGN
# CHECK_EDIT may name a change to the design, so that the check can be seen to fail on a bad input.
# SPARE_REFERENCE names release 1.2's report of the same level, beside whose distances these are
# then set instead of being judged.
set block $::env(BLOCK)
set design $::env(CHECK_DESIGN)
set report $::env(SPARE_REPORT)
set reference [expr {[info exists ::env(SPARE_REFERENCE)] ? $::env(SPARE_REFERENCE) : ""}]
set faults {}
set lines {}

proc say {text} {
    puts "spare-distance $::block: $text"
    lappend ::lines "spare-distance $::block: $text"
}
proc note {text} { lappend ::lines $text }
proc um {value} { format %.2f $value }

say $design
foreach {broken fault} [list [expr {![file exists $design]}] "$design is missing" \
    [expr {$reference ne "" && [file normalize $reference] eq [file normalize $report]}] "the reference is this run's own report"] {
    if {$broken} {
        say "FAULT: $fault"
        say "not measured: FAIL"
        exit 1
    }
}
file delete -force $report
file mkdir [file dirname $report]
source flow/$block/setup.tcl
read_db $design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set db_block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# SETTINGS
if {![info exists spare_distance_bound]} {
    lappend faults "flow/$block/setup.tcl sets no spare_distance_bound"
    set spare_distance_bound 0.0
}
set kinds {inv INV buf BUF nand2 NAND2 nor2 NOR2 aoi21 AOI21 oai21 OAI21 ao22 AO22 flop SDFH}
set unit_groups [dict get {
    mac_tile {array pe_array}
    mac_engine {
        control {u_register_file u_apb_bridge u_stream_scheduler u_check_scheduler u_comparator u_result_output}
        feeders {u_operand_input u_west_skew_line u_north_skew_line u_control_line u_north_valid_line u_train_injection}
    }
} $block]
set units [concat {*}[dict values $unit_groups]]

# A level's bound is one figure, or one for each group of its units.
set bounds {}
foreach class [dict keys $unit_groups] {
    if {[llength $spare_distance_bound] == 1} {
        dict set bounds $class $spare_distance_bound
    } elseif {[dict exists $spare_distance_bound $class]} {
        dict set bounds $class [dict get $spare_distance_bound $class]
    } else {
        lappend faults "spare_distance_bound gives no bound for the $class units"
        dict set bounds $class 0.0
    }
}
proc class_of {unit} {
    dict for {class members} $::unit_groups {
        if {$unit in $members} { return $class }
    }
    return ""
}
proc bound_text {} {
    join [lmap {class bound} $::bounds { format "%s %s um" $class [um $bound] }] {, }
}

# Registers carry the path of their unit, the tile's down to the PE. The tile's PEs together
# make its one unit.
proc hierarchy_of {name} {
    if {[regexp {^(g_row\\\[\d+\\\]\.g_column\\\[\d+\\\]\.pe)\.} $name -> pe]} { return $pe }
    if {[regexp {^([A-Za-z]\w*)\.} $name -> unit]} { return $unit }
    return ""
}
proc unit_of {label} {
    if {[string match {g_row*.pe} $label]} { return pe_array }
    return $label
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $::dbu)}]
}

# SPARES
# A spare is free while its output drives nothing and every data input sits on a group's tie.
# A spare flop stays free while its output feeds only the next scan stage, through buffers, or
# a scan output port. Each proc gives the reason that a spare is in use, or nothing.
proc scan_only {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {![regexp "^$::scan_out_pattern\$" [$bterm getName]]} { return "drives port [$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] && [string match *scan_in* $pin]} continue
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} continue
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
                continue
            }
            return "drives [$load getName]/$pin"
        }
    }
    return ""
}

proc spare_use {inst kind} {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            if {$kind eq "flop"} {
                set use [scan_only $net]
                if {$use ne ""} { return "$pin $use" }
                continue
            }
            set loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} { incr loads }
            }
            if {$loads > 0} { return "$pin drives [$net getName]" }
        } elseif {[$iterm isInputSignal]} {
            if {$kind eq "flop" && $pin ne "D"} continue
            if {$net eq "NULL"} { return "$pin has no net" }
            if {![string match spare_*_tie_lo [$net getName]]} { return "$pin on [$net getName]" }
        }
    }
    return ""
}

set spares {}
set groups {}
set revision_ties 0
set spare_area 0.0
set cell_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set spare_area [expr {$spare_area + $area}]
    if {![$inst isPlaced]} { lappend faults "spare $name is not placed" }
    if {[regexp {^spare_revision_\d+$} $name]} {
        incr revision_ties
    } elseif {[regexp {^spare_(\d+)_tie$} $name -> group]} {
        dict lappend groups $group $inst
    } elseif {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> group kind] && [dict exists $kinds $kind]} {
        dict lappend groups $group $inst
        set use [spare_use $inst $kind]
        if {$use eq "" && ![regexp "^[dict get $kinds $kind]x" [$master getName]]} {
            lappend faults "free spare $name is a [$master getName], not a cell of kind $kind"
        }
        lappend spares [list $kind $name [$master getName] {*}[centre $inst] $use]
    } else {
        lappend faults "cell $name has a spare's name outside the naming convention"
    }
}

# CELLS OF THE UNITS
# Combinational cells carry no unit in their names. Each takes the unit that most of its
# neighbours on nets of up to 32 pins have, nearest first, from the registers outward. Clock
# and scan pins join every unit, so they cast no vote, and clock, tie and spare cells take no
# part. Hold buffers pass units on but are not counted.
set silent_pins {CLK GCLK SE SI}
set widest_voting_net 32
array set label {}
array set cell_nets {}
array set place {}
array set cell_name {}
array set hold {}
set left_out {clock 0 tie 0 hold 0}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    set name [$inst getName]
    set master_name [$master getName]
    if {[string match spare_* $name]} continue
    if {[string match CORE_TIE* $type] || [string match TIE* $master_name]} {
        dict incr left_out tie
        continue
    }
    set clock [string match ICG* $master_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} {
        dict incr left_out clock
        continue
    }
    set id [$inst getId]
    set cell_nets($id) {}
    set cell_name($id) $name
    set place($id) [centre $inst]
    if {[string match HB* $master_name] || [regexp {^hold\d+$} $name]} {
        set hold($id) 1
        dict incr left_out hold
    }
    set hierarchy [hierarchy_of $name]
    if {$hierarchy ne ""} { set label($id) $hierarchy }
}
set named [array size label]

set net_members {}
foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] > $widest_voting_net} continue
    set members {}
    foreach iterm $iterms {
        set id [[$iterm getInst] getId]
        if {![info exists cell_nets($id)]} continue
        if {[[$iterm getMTerm] getName] in $silent_pins} continue
        lappend members $id
    }
    set members [lsort -integer -unique $members]
    if {[llength $members] < 2} continue
    set index [llength $net_members]
    lappend net_members $members
    foreach id $members { lappend cell_nets($id) $index }
}

proc unlabelled_neighbours {ids} {
    set found {}
    foreach id $ids {
        foreach index $::cell_nets($id) {
            foreach other [lindex $::net_members $index] {
                if {![info exists ::label($other)]} { dict set found $other 1 }
            }
        }
    }
    dict keys $found
}

set frontier [unlabelled_neighbours [array names label]]
while {[llength $frontier]} {
    set found {}
    foreach id $frontier {
        set votes {}
        foreach index $cell_nets($id) {
            foreach other [lindex $net_members $index] {
                if {[info exists label($other)]} { dict incr votes $label($other) }
            }
        }
        set best ""
        set most 0
        dict for {candidate count} $votes {
            if {$count > $most || ($count == $most && [string compare $candidate $best] > 0)} {
                set best $candidate
                set most $count
            }
        }
        lappend found $id $best
    }
    foreach {id best} $found { set label($id) $best }
    set frontier [unlabelled_neighbours [dict keys $found]]
}

set unit_cells {}
foreach unit $units { dict set unit_cells $unit 0 }
set counted {}
foreach id [array names label] {
    if {[info exists hold($id)]} continue
    set unit [unit_of $label($id)]
    if {![dict exists $unit_cells $unit]} continue
    dict incr unit_cells $unit
    lappend counted [list $cell_name($id) $label($id) {*}$place($id)]
}
set candidates [array size cell_nets]
say "cells: $named named in a hierarchy, [expr {[array size label] - $named}] traced to one through nets,\
    [expr {$candidates - [array size label]}] untraced; left out [dict get $left_out clock] clock,\
    [dict get $left_out tie] tie and [dict get $left_out hold] hold cells"
dict for {group members} $unit_groups {
    say "$group: [join [lmap unit $members { format "%s %d" $unit [dict get $unit_cells $unit] }] {, }] cells"
}
dict for {unit count} $unit_cells {
    if {$count == 0} { lappend faults "unit $unit has no cells" }
}

# SPARE SUMMARY
set free {}
set used {}
set totals {}
foreach kind [dict keys $kinds] {
    dict set totals $kind 0
    dict set free $kind {}
}
foreach spare $spares {
    lassign $spare kind name master x y use
    dict incr totals $kind
    if {$use eq ""} {
        dict lappend free $kind [list $name $x $y]
    } else {
        lappend used $spare
    }
}
set counts [lmap {kind count} $totals { format "%s %d" $kind $count }]
say "[dict size $groups] spare groups, [llength $spares] spare cells: [join $counts {, }];\
    $revision_ties revision ties"
say "[llength $used] used, [expr {[llength $spares] - [llength $used]}] unused:\
    [join [lmap kind [dict keys $kinds] { format "%s %d" $kind [llength [dict get $free $kind]] }] {, }]"
if {$cell_area > 0} {
    say "spare area [um $spare_area] um2, [format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of\
        [um $cell_area] um2 of standard cells"
}
foreach spare $used {
    lassign $spare kind name master x y use
    say "used $name $master at ([um $x] [um $y]): $use"
}
dict for {kind count} $totals {
    if {$count == 0} { lappend faults "no spare of kind $kind" }
}

# DISTANCES
# For each kind, the unit cell farthest from its nearest free spare, Manhattan between centres.
set farthest {}
set unit_farthest {}
foreach cell $counted {
    lassign $cell name hierarchy x y
    set unit [unit_of $hierarchy]
    set class [class_of $unit]
    dict for {kind places} $free {
        if {![llength $places]} continue
        set nearest ""
        set shortest Inf
        foreach spare $places {
            lassign $spare spare_name spare_x spare_y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$distance < $shortest} {
                set shortest $distance
                set nearest $spare
            }
        }
        if {![dict exists $farthest $class $kind] || $shortest > [lindex [dict get $farthest $class $kind] 0]} {
            dict set farthest $class $kind [list $shortest $name $hierarchy $x $y {*}$nearest]
        }
        if {![dict exists $unit_farthest $unit $kind] || $shortest > [dict get $unit_farthest $unit $kind]} {
            dict set unit_farthest $unit $kind $shortest
        }
    }
}

# REFERENCE
set compared {}
if {$reference ne ""} {
    if {![file readable $reference]} {
        lappend faults "release 1.2's report $reference is missing"
    } else {
        set channel [open $reference]
        foreach line [split [read $channel] \n] {
            if {[regexp "^spare-distance $block: (\[a-z\]+) (\[a-z0-9\]+) (\[0-9.\]+) um from " $line -> class kind distance]} {
                dict set compared $class $kind $distance
            } elseif {[regexp "^spare-distance $block: (\[a-z0-9\]+) has no free spare" $line -> kind]} {
                foreach class [dict keys $unit_groups] { dict set compared $class $kind none }
            }
        }
        close $channel
        foreach class [dict keys $unit_groups] {
            foreach kind [dict keys $kinds] {
                if {![dict exists $compared $class $kind]} {
                    lappend faults "release 1.2's report $reference gives no distance for $class $kind"
                }
            }
        }
    }
}

# VERDICT
foreach fault $faults { say "FAULT: $fault" }
if {[llength $faults]} {
    say "not measured, bounds [bound_text]: FAIL"
    set verdict FAIL
} else {
    set over 0
    set worst 0.0
    set worst_kind ""
    foreach kind [dict keys $kinds] {
        if {![llength [dict get $free $kind]]} {
            if {$reference ne ""} {
                say "$kind has no free spare"
            } else {
                say "$kind has no free spare, bounds [bound_text]: FAIL"
                incr over
            }
        }
    }
    dict for {class bound} $bounds {
        foreach kind [dict keys $kinds] {
            if {![dict exists $farthest $class $kind]} continue
            lassign [dict get $farthest $class $kind] distance name hierarchy x y spare spare_x spare_y
            set text "$class $kind [um $distance] um from $name of $hierarchy at ([um $x] [um $y]) to $spare at ([um $spare_x] [um $spare_y])"
            if {$distance > $worst} {
                set worst $distance
                set worst_kind "$class $kind"
            }
            if {$reference ne ""} {
                set before [dict get $compared $class $kind]
                set before_text [expr {$before eq "none" ? "none free" : "[um $before] um"}]
                if {$before ne "none"} { append before_text [format " (%+.2f um)" [expr {[um $distance] - $before}]] }
                say "$text, release 1.2 $before_text"
            } else {
                set pass [expr {$distance <= $bound}]
                if {!$pass} { incr over }
                say "$text, bound [um $bound] um: [expr {$pass ? "PASS" : "FAIL"}]"
            }
        }
    }
    if {$reference ne ""} {
        say "beside release 1.2's $reference, not judged on distance: PASS"
        set verdict PASS
    } elseif {$over} {
        say "$over kinds over their bound ([bound_text]) or without a free spare: FAIL"
        set verdict FAIL
    } else {
        say "farthest [um $worst] um ($worst_kind), bounds [bound_text]: PASS"
        set verdict PASS
    }
}

# REPORT
# The summary above, then each unit's distances and each group.
note ""
note "unit farthest distance (um) by kind"
note [format "%-20s %s" unit [join [lmap kind [dict keys $kinds] { format %7s $kind }] ""]]
foreach unit $units {
    set row [format %-20s $unit]
    foreach kind [dict keys $kinds] {
        if {[dict exists $unit_farthest $unit $kind]} {
            append row [format %7.2f [dict get $unit_farthest $unit $kind]]
        } else {
            append row [format %7s -]
        }
    }
    note $row
}
note ""
note "group  centre (um)          cells  used"
foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set xs [lmap inst $members { lindex [centre $inst] 0 }]
    set ys [lmap inst $members { lindex [centre $inst] 1 }]
    set in_use [llength [lmap spare $used { if {[regexp "^spare_${group}_" [lindex $spare 1]]} { set spare } else continue }]]
    note [format "%5d  (%8.2f %8.2f)  %5d  %4d" $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $members] $in_use]
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
if {$verdict ne "PASS"} { exit 1 }
