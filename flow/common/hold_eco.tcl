# LAST ECO ON THE ROUTED DESIGN
# Detailed routing can leave a few setup misses, such as 13 ps on a long wire from the south
# capture to the check scheduler, which one more setup repair on the extracted wires mends. Hold
# repair can leave endpoints that miss (RSZ-0064) although they have setup to spare, such as
# the result registers behind res_ready at the top. Each such endpoint gets a delay cell in front
# of its data pin, sized to what it misses at the fast corner and what its setup slack allows at
# the slow one, and only the changed nets are routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
source flow/common/modes.tcl
set_routing_layers {*}$routing_layers
global_route -start_incremental
repair_timing -setup -setup_margin 5

# Delay of each cell at the fast and the slow corner, in ps, as the routed top showed them
set delay_cells {
    HB1xp67_ASAP7_75t_R 12 30
    HB2xp67_ASAP7_75t_R 24 62
    HB3xp67_ASAP7_75t_R 34 86
    HB4xp67_ASAP7_75t_R 42 110
}
if {![info exists hold_eco_margin]} { set hold_eco_margin 3 }
if {![info exists hold_eco_port_margin]} { set hold_eco_port_margin $hold_eco_margin }

# PORT PATHS' SETUP
# A block may hold the setup of its port paths a margin clear (setup_eco_port_margin). On such
# a path that has less, delay cells come out, one at a time from the start, while every
# endpoint behind the cell keeps its hold margin without it, as the table's fast delay counts.
if {![info exists setup_eco_port_margin]} { set setup_eco_port_margin none }
proc worst_hold_behind {pin} {
    set worst 1e9
    foreach endpoint [get_fanout -from $pin -endpoints_only] {
        foreach path [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
set removed 0
if {$setup_eco_port_margin ne "none"} {
    set port_hold_margin [expr {max($hold_eco_margin, $hold_eco_port_margin)}]
    set port_endpoints {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_eco_port_margin -group_path_count 2000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        set startpoint [get_property $path startpoint]
        if {[$endpoint is_top_level_port] || [$startpoint is_top_level_port]} { lappend port_endpoints $endpoint }
    }
    foreach endpoint $port_endpoints {
        while 1 {
            set path [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
            set setup [get_property $path slack]
            if {$setup >= $setup_eco_port_margin} break
            set found ""
            foreach point [get_property $path points] {
                set point_pin [get_property $point pin]
                if {[get_property $point_pin direction] ne "output" || [$point_pin is_top_level_port]} continue
                set cell [get_cells -of_objects $point_pin]
                set master [get_property $cell ref_name]
                set index [lsearch -exact $delay_cells $master]
                if {$index < 0 || $index % 3} continue
                # A port's own buffer, which hold repair may have resized to a delay cell, stays.
                set cell_inputs [get_pins -of_objects $cell -filter "direction == input"]
                if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $cell_inputs]]]} continue
                set fast [lindex $delay_cells [expr {$index + 1}]]
                set hold [worst_hold_behind $point_pin]
                if {$hold - $fast < $port_hold_margin} continue
                set found [list [get_full_name $cell] $master $hold]
                break
            }
            if {$found eq ""} break
            lassign $found name master hold
            remove_buffers [list $name]
            incr removed
            puts "setup eco: removed $master $name on a port path to [get_full_name $endpoint], setup [format %.1f $setup] ps, hold behind it [format %.1f $hold] ps"
        }
    }
}
puts "setup eco: $removed delay cells removed"

# OUTPUT PORTS WITHOUT THE COMMON-PATH CREDIT
# An output port's hold counts from the reference register of the port delays, and the credit
# for the clock path that the launching register shares with it depends on which register lies
# nearest the mean arrival. On one layout that credit was 27.1 ps with the reference that the
# route stage chose, 10.5 ps with the final stage's and 6.8 ps in flat timing, where res_data
# then missed hold by 3.1 ps behind 23.6 ps at the route stage. A block that sets
# hold_eco_output_margin has its output ports' hold held that far clear without the credit.
set output_paths {}
if {[info exists hold_eco_output_margin]} {
    set output_paths [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 2000 -endpoint_path_count 1]
}
set general_paths [find_timing_paths -path_delay min -slack_max [expr {max($hold_eco_margin, $hold_eco_port_margin)}] \
    -group_path_count 2000 -endpoint_path_count 1]

set repairs {}
set seen {}
foreach path [concat $output_paths $general_paths] {
    set endpoint [get_property $path endpoint]
    set pin $endpoint
    set startpoint [get_property $path startpoint]
    set at_port [expr {[$endpoint is_top_level_port] || [$startpoint is_top_level_port]}]
    set margin [expr {$at_port ? $hold_eco_port_margin : $hold_eco_margin}]
    set hold [get_property $path slack]
    if {[info exists hold_eco_output_margin] && [$endpoint is_top_level_port]} {
        if {$path ni $output_paths} continue
        set margin $hold_eco_output_margin
        set hold [expr {$hold - abs([sta::time_sta_ui [$path crpr]])}]
    }
    if {$hold >= $margin} continue
    # An output port's delay cell goes in front of its port buffer, since the net between them
    # is kept.
    if {[$endpoint is_top_level_port]} {
        set port_net [get_nets -of_objects $endpoint]
        set driver [get_pins -of_objects $port_net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $pin] != 1} continue
    }
    set name [get_full_name $pin]
    if {$name in $seen} continue
    lappend seen $name
    set setup 1e9
    foreach setup_path [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] {
        set setup [expr {min($setup, [get_property $setup_path slack])}]
    }
    set chosen ""
    foreach {cell fast slow} $delay_cells {
        if {$setup - 1.2 * $slow < ($at_port && $setup_eco_port_margin ne "none" ? max(10, $setup_eco_port_margin) : 10)} break
        set chosen $cell
        if {$hold + $fast >= $margin} break
    }
    if {$chosen eq ""} {
        puts "hold eco: $name misses by [format %.1f $hold] ps with [format %.1f $setup] ps of setup, left"
        continue
    }
    lappend repairs $name $chosen $hold $setup
}

set index 0
foreach {name cell hold setup} $repairs {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    puts "hold eco: $cell before $name, hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
    incr index
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/5_route_drc.rpt
puts "hold eco: $index delay cells"
