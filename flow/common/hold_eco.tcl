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
set_routing_layers -signal $signal_layers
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

set repairs {}
set seen {}
set slack_limit [expr {max($hold_eco_margin, $hold_eco_port_margin)}]
foreach path [find_timing_paths -path_delay min -slack_max $slack_limit -group_path_count 2000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set pin $endpoint
    set startpoint [get_property $path startpoint]
    set at_port [expr {[$endpoint is_top_level_port] || [$startpoint is_top_level_port]}]
    set margin [expr {$at_port ? $hold_eco_port_margin : $hold_eco_margin}]
    if {[get_property $path slack] >= $margin} continue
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
    set hold [get_property $path slack]
    set setup 1e9
    foreach setup_path [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] {
        set setup [expr {min($setup, [get_property $setup_path slack])}]
    }
    set chosen ""
    foreach {cell fast slow} $delay_cells {
        if {$setup - 1.2 * $slow < 10} break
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
