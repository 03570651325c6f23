# STEP
# The router holds one database at a time, so the check runs in two sessions. The top's
# session writes the arrival and slew at each tile's clock pin, the arrivals at the top's own
# registers, and the top registers that exchange data with the tiles. The tile's session adds
# the tile's own latency to each register for every copy and judges the spread. Both take
# late rising edges at the slow corner, with the functional constraints and their derates.
set step $::env(CLOCK_SKEW_STEP)
set out_dir $::env(CLOCK_SKEW_DIR)
set timing_corners slow
source flow/common/settings.tcl
set limit 100.0
set arrivals_file $out_dir/top_arrivals.tsv

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return $value
}

if {$step eq "top"} {
    # TOP
    read_db $build_dir/final/$block.odb
    set clock_tree_built 1
    read_sdc constraints/$block.func.sdc
    read_spef $build_dir/final/$block.spef
    if {[info exists ::env(CLOCK_SKEW_EDIT)] && $::env(CLOCK_SKEW_EDIT) ne ""} {
        source $::env(CLOCK_SKEW_EDIT)
    }

    set tiles [get_cells -filter "ref_name == mac_tile"]
    if {[llength $tiles] != 16} { error "[llength $tiles] tiles in $block, not 16" }
    set lines {}
    foreach tile $tiles {
        set pin [get_pins [get_full_name $tile]/clk]
        lappend lines [format "tile\t%s\t%.2f\t%.2f" [get_full_name $tile] [arrival $pin] \
            [get_property $pin slew_max_rise]]
    }

    # Registers of the top's own logic, without the tiles and SRAMs
    set own {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in {mac_tile fakeram7_64x256}} continue
        dict set own [get_full_name $pin] [arrival $pin]
    }
    if {![dict size $own]} { error "no registers of clk in $block" }
    dict for {pin value} $own { lappend lines [format "register\t%s\t%.2f" $pin $value] }

    # Top registers that launch into a tile pin or capture from one
    set pairs 0
    foreach tile $tiles {
        set name [get_full_name $tile]
        foreach pin [get_pins $name/* -filter "direction == input"] {
            if {[get_name $pin] eq "clk"} continue
            foreach start [get_fanin -to $pin -startpoints_only] {
                set start_name [get_full_name $start]
                if {![dict exists $own $start_name]} continue
                lappend lines "launch\t$start_name\t$name\t[get_name $pin]"
                incr pairs
            }
        }
        foreach pin [get_pins $name/* -filter "direction == output"] {
            foreach end [get_fanout -from $pin -endpoints_only] {
                foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
                    set end_name [get_full_name $clock_pin]
                    if {![dict exists $own $end_name]} continue
                    lappend lines "capture\t$end_name\t$name\t[get_name $pin]"
                    incr pairs
                }
            }
        }
    }
    if {!$pairs} { error "no top register exchanges data with a tile" }

    file mkdir $out_dir
    set channel [open $arrivals_file w]
    puts $channel [join $lines \n]
    close $channel
    puts "clock skew: [llength $tiles] tile pins, [dict size $own] top registers, $pairs edge pairs"
    exit 0
}

# TILE
# Each copy's latency follows the slew at its clock pin, so the tile is timed once for each.
if {![file exists $arrivals_file]} { error "$arrivals_file is missing; run the top's step first" }
read_db $build_dir/final/$block.odb
set block_views 1
set clock_tree_built 1
read_sdc constraints/$block.func.sdc
read_spef $build_dir/final/$block.spef

set tiles {}
set own {}
set pairs {}
set channel [open $arrivals_file]
foreach line [split [read -nonewline $channel] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        tile { dict set tiles [lindex $fields 1] [lrange $fields 2 3] }
        register { dict set own [lindex $fields 1] [lindex $fields 2] }
        launch - capture { lappend pairs $fields }
        default { error "unread line in $arrivals_file: $line" }
    }
}
close $channel
if {[dict size $tiles] != 16} { error "$arrivals_file holds [dict size $tiles] tiles, not 16" }

# Registers behind each port that the top's registers meet
set port_registers {}
foreach pair $pairs {
    lassign $pair kind top_pin tile port
    if {[dict exists $port_registers $port]} continue
    set found {}
    if {$kind eq "launch"} {
        foreach end [get_fanout -from [get_ports $port] -endpoints_only] {
            foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
                lappend found [get_full_name $clock_pin]
            }
        }
    } else {
        foreach start [get_fanin -to [get_ports $port] -startpoints_only] {
            if {[get_property $start is_register_clock]} { lappend found [get_full_name $start] }
        }
    }
    dict set port_registers $port [lsort -unique $found]
}

set clock_pins [all_registers -clock clk -clock_pins]
if {![llength $clock_pins]} { error "no registers of clk in $block" }
set lowest {}
set highest {}
set lines {}
set tile_arrivals {}
dict for {tile place} $tiles {
    lassign $place pin_arrival pin_slew
    set_input_transition $pin_slew [get_ports clk]
    set latency {}
    foreach pin $clock_pins { dict set latency [get_full_name $pin] [arrival $pin] }
    set values [lsort -real [dict values $latency]]
    set first [expr {$pin_arrival + [lindex $values 0]}]
    set last [expr {$pin_arrival + [lindex $values end]}]
    dict for {pin value} $latency {
        set total [expr {$pin_arrival + $value}]
        if {$lowest eq "" || $total < [lindex $lowest 0]} { set lowest [list $total $tile/$pin] }
        if {$highest eq "" || $total > [lindex $highest 0]} { set highest [list $total $tile/$pin] }
    }
    lappend tile_arrivals $pin_arrival
    lappend lines [format "%-12s pin %6.1f ps (slew %4.1f), registers %6.1f to %6.1f ps" \
        $tile $pin_arrival $pin_slew $first $last]
    dict set tile_latency $tile $latency
}

# Top registers against the tile registers they exchange data with
set offsets {launch {} capture {}}
foreach pair $pairs {
    lassign $pair kind top_pin tile port
    set registers [dict get $port_registers $port]
    if {![llength $registers]} continue
    set latency [dict get $tile_latency $tile]
    set pin_arrival [lindex [dict get $tiles $tile] 0]
    set sum 0.0
    foreach register $registers { set sum [expr {$sum + [dict get $latency $register]}] }
    set tile_mean [expr {$pin_arrival + $sum / [llength $registers]}]
    dict lappend offsets $kind [expr {$tile_mean - [dict get $own $top_pin]}]
}

# REPORT
proc spread_line {label values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [format "%-34s %6d  %7.1f %7.1f %7.1f  %6.1f" $label [llength $values] \
        [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
}
set spread [expr {[lindex $highest 0] - [lindex $lowest 0]}]
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
set report [list \
    "clock arrival at the registers of mac_engine and its 16 tiles" \
    "slow corner, functional constraints, extracted wires, late rising edges with the derates" \
    "" \
    [format "%-34s %6s  %7s %7s %7s  %6s" "" count min mean max spread] \
    [spread_line "tile clock pins (ps)" $tile_arrivals] \
    [spread_line "top registers (ps)" [dict values $own]] \
    [format "%-34s %6d  %7.1f %7s %7.1f  %6.1f" "tiles' registers (ps)" \
        [expr {16 * [llength $clock_pins]}] [lindex $lowest 0] "" [lindex $highest 0] $spread]]
dict for {kind values} $offsets {
    if {![llength $values]} { error "no tile registers found behind the $kind pairs" }
    lappend report [spread_line "tile minus top, top $kind pairs" $values]
}
lappend report "" "earliest tile register  [format %.1f [lindex $lowest 0]] ps  [lindex $lowest 1]" \
    "latest tile register    [format %.1f [lindex $highest 0]] ps  [lindex $highest 1]" "" {*}$lines "" \
    [format "spread across all tiles' registers %.1f ps, limit %.0f ps: %s" $spread $limit $verdict]
set channel [open $out_dir/clock_skew.rpt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {$verdict ne "PASS"} { exit 1 }
