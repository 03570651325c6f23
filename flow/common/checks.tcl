source flow/common/settings.tcl

# DESIGN
read_db $build_dir/2_place.odb
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$block.func.sdc"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/checks.rpt"}]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the constraints is watched while they are read, and one that finds nothing
# is a fault, whatever the timer makes of the command around it.
set empty_queries {}
set watched {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $watched {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::watched_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
        return $found
    }]
}
read_sdc $sdc_file
foreach query $watched {
    rename ::$query {}
    rename ::watched_$query ::$query
}
foreach query $empty_queries {
    lappend faults "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS AND OTHER GAPS
# Only the timer's own findings count; notes on the blocks' models that come with them do not.
with_output_to_variable text { check_setup -verbose }
set gaps [regexp -all -inline -line {^Warning: There (?:is|are) .*$} $text]
if {[llength $gaps]} {
    lappend faults "check_setup reports gaps:\n$text"
}

# MACROS
set db_block [ord::get_db_block]
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not -exact [lmap inst [$db_block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name is turned ([$macro getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# PLACEMENT
set placement_report $build_dir/checks_placement.rpt
file delete $placement_report
if {[catch { check_placement -report_file_name $placement_report } message] || [file exists $placement_report]} {
    lappend faults "the placement is not legal: $message"
}

# SUPPLIES
# Every supply pin of every cell is on a net of its kind, and each supply net is one piece.
set open_supplies 0
foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 10} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
        }
    }
}
if {$open_supplies > 10} { lappend faults "[expr {$open_supplies - 10}] more supply pins are not on a supply net" }
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        lappend faults "supply net $net is not one piece: $message"
    }
}

# VERDICT
set channel [open $report w]
puts $channel "block $block, placed, constraints $sdc_file"
puts $channel "macros [llength $macros], faults [llength $faults]"
foreach fault $faults { puts $channel "FAULT: $fault" }
close $channel
foreach fault $faults { puts "FAULT: $fault" }
puts "checks: [llength $faults] faults in $block"
if {[llength $faults]} { exit 1 }
