# OUTPUT-TO-OUTPUT ARCS
# The model writer leaves out every path that runs from one output of a cell to another output of
# the same cell, such as CON to SN of the kit's full and half adders. For an input port with such a
# path, each point of its setup and hold tables is timed again here through those arcs alone, as the
# writer times a point: zero input delay, no clock uncertainty, the table's ramps on the port and on
# the clock port. A point takes the larger of that figure and the writer's. A clock-to-output arc
# with such a path stops the views, since nothing here times it again.
# Sourced by write_abstract.tcl after write_timing_model, with model_file, view_corner and view_dir set.

set output_arc_report $view_dir/[file rootname [file tail $model_file]].output_arcs.rpt

# PAIRS
# Cells of the kit have two outputs at most. The blocks' and the SRAM's models have many, and
# none of them has an arc between outputs, so they are skipped.
set output_pairs {}
set pairs_of_master {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {![dict exists $pairs_of_master $master]} {
        set outputs [lmap pin [get_pins -of_objects $instance] {
            expr {[get_property $pin direction] eq "output" ? [get_property $pin lib_pin_name] : [continue]}
        }]
        set pairs {}
        if {[llength $outputs] == 2 || [llength $outputs] == 3} {
            set name [get_full_name $instance]
            foreach from $outputs {
                foreach to $outputs {
                    if {$from ne $to && [llength [get_timing_edges -from [get_pins $name/$from] -to [get_pins $name/$to]]]} {
                        lappend pairs [list $from $to]
                    }
                }
            }
        }
        dict set pairs_of_master $master $pairs
    }
    foreach pair [dict get $pairs_of_master $master] {
        lassign $pair from to
        set name [get_full_name $instance]
        lappend output_pairs [list $name/$from $name/$to]
    }
}

# PORTS WITH SUCH A PATH
# A port with a path through both pins of some pair is tried pair by pair.
set affected_inputs {}
if {[llength $output_pairs]} {
    set from_pins [get_pins [lsort -unique [lmap pair $output_pairs { lindex $pair 0 }]]]
    set to_pins [get_pins [lsort -unique [lmap pair $output_pairs { lindex $pair 1 }]]]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $way $port -through $from_pins -through $to_pins -path_delay min_max]]} continue
        set crossed {}
        foreach pair $output_pairs {
            lassign $pair from to
            if {[llength [find_timing_paths $way $port -through [get_pins $from] -through [get_pins $to] -path_delay min_max]]} {
                lappend crossed $pair
            }
        }
        if {![llength $crossed]} continue
        if {$way eq "-to"} {
            error "output port $name has a path through an output-to-output arc, which its model arcs leave out"
        }
        dict set affected_inputs $name $crossed
    }
}

# MODEL TEXT
set channel [open $model_file]
set model_lines [split [read $channel] \n]
close $channel
if {![regexp {time_unit : "1ps"} [join [lrange $model_lines 0 40] \n]]} {
    error "the model $model_file is not in ps"
}

set templates {}
for {set line 0} {$line < [llength $model_lines]} {incr line} {
    if {[regexp {^\s*lu_table_template\((\w+)\)} [lindex $model_lines $line] -> template]} {
        set body [join [lrange $model_lines $line [expr {$line + 5}]] " "]
        regexp {variable_1 : (\w+);} $body -> first
        set second ""
        regexp {variable_2 : (\w+);} $body -> second
        regexp {index_1\("([^"]*)"\)} $body -> index_1
        set index_2 ""
        regexp {index_2\("([^"]*)"\)} $body -> index_2
        dict set templates $template [list $first $second [split $index_1 ,] [split $index_2 ,]]
    }
}

# TIMING
proc clock_of_port {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} { return $clock }
        }
    }
    error "no clock is defined on $port"
}

# The figure of the worst path through the pairs, or an empty one where none has this edge.
proc point_figure {port edge check clock pairs} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set figures {}
    foreach pair $pairs {
        lassign $pair from to
        set paths [find_timing_paths -${edge}_from [get_ports $port] -through [get_pins $from] -through [get_pins $to] \
            -to $clock -path_delay $delay -path_group [get_full_name $clock] -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        lappend figures [expr {$check eq "setup" ? [get_property $clock period] - $slack : -$slack}]
    }
    return [expr {[llength $figures] ? [tcl::mathfunc::max {*}$figures] : ""}]
}

set report [open $output_arc_report.part w]
puts $report "[llength $output_pairs] output-to-output cell arcs; input ports with a path through one:\
[expr {[dict size $affected_inputs] ? [join [dict keys $affected_inputs] {, }] : {none}}]"
set changed 0
foreach port [dict keys $affected_inputs] {
    set start [lsearch -exact [lmap text $model_lines { string trim $text }] "pin(\"$port\") \{"]
    if {$start < 0} { error "the model has no pin $port" }
    set depth 0
    set related ""
    set check ""
    for {set line $start} {$line < [llength $model_lines]} {incr line} {
        set text [lindex $model_lines $line]
        regexp {related_pin : "(\w+)";} $text -> related
        if {[regexp {timing_type : (\w+);} $text -> type]} {
            switch -- $type {
                setup_rising { set check setup }
                hold_rising { set check hold }
                default { error "pin $port has a $type arc, which is not timed again here" }
            }
        }
        if {[regexp {^\s*(rise|fall)_constraint\((\w+)\) \{} $text -> edge template]} {
            lassign [dict get $templates $template] first second clock_ramps port_ramps
            if {$first ne "related_pin_transition" || $second ne "constrained_pin_transition"} {
                error "template $template of pin $port is indexed by $first and $second"
            }
            set values_start [expr {$line + 1}]
            set values_end $values_start
            while {![regexp {\);\s*$} [lindex $model_lines $values_end]]} { incr values_end }
            set old [lmap value [split [regsub -all {[^-0-9.,]} [join [lrange $model_lines $values_start $values_end] ""] ""] ,] {
                expr {$value eq "" ? [continue] : $value}
            }]
            set clock [clock_of_port $related]
            set_clock_uncertainty 0 $clock
            set_input_delay 0 -clock $clock [get_ports $port]
            if {[llength $old] != [llength $clock_ramps] * [llength $port_ramps]} {
                error "pin $port: a $check table of [llength $old] values, not [llength $clock_ramps] x [llength $port_ramps]"
            }
            set rows {}
            set timed {}
            set taken 0
            set raised 0.0
            set position 0
            foreach clock_ramp $clock_ramps {
                set_input_transition $clock_ramp [get_ports $related]
                set row {}
                foreach port_ramp $port_ramps {
                    set_input_transition $port_ramp [get_ports $port]
                    set written [lindex $old $position]
                    set figure [point_figure $port $edge $check $clock [dict get $affected_inputs $port]]
                    if {$figure ne ""} { lappend timed [expr {$figure - $written}] }
                    if {$figure ne "" && $figure > $written + 0.005} {
                        set raised [expr {max($raised, $figure - $written)}]
                        incr taken
                        lappend row [format %.2f $figure]
                    } else {
                        lappend row $written
                    }
                    incr position
                }
                lappend rows "\"[join $row ,]\""
            }
            if {[llength $timed]} {
                set span [format "timed less written %+.2f to %+.2f ps" [tcl::mathfunc::min {*}$timed] [tcl::mathfunc::max {*}$timed]]
            } else {
                set span "no path through the arcs"
            }
            puts $report [format "%s %s %s (%s): %d of %d points through the arcs, %s, %d points raised, by %.2f ps at most" \
                $port $check $edge $related [llength $timed] [llength $old] $span $taken $raised]
            if {$taken} { incr changed }
            set model_lines [lreplace $model_lines $values_start $values_end " values([join $rows ",\\\n "]);"]
            set line $values_start
        }
        incr depth [regexp -all {\{} $text]
        incr depth -[regexp -all {\}} $text]
        if {$depth == 0 && $line > $start} break
    }
}
close $report
file rename -force $output_arc_report.part $output_arc_report

if {$changed} {
    set channel [open $model_file.part w]
    puts -nonewline $channel [join $model_lines \n]
    close $channel
    file rename -force $model_file.part $model_file
}
puts "output-to-output arcs: [dict size $affected_inputs] input ports timed again, $changed tables raised"
