# CLOCK WIRES
# The trunks cross the die on M6 and M7, whose resistance is well under the platform's
# clock estimate.
set_wire_rc -clock -layer M7

# TREES
# The tile views give the latency of each tile's own tree (max_clock_tree_path), and the tree
# builder counts it as the insertion delay of the tile's clock pin, so the tile pins are
# reached about one tile latency (230 ps) ahead of the top's registers. The skew is bounded
# at 50 ps. At 100 ps the tile pins spread over 60 ps, twice what the port budgets allow for
# the tree between tiles, and the tree came out longer. At 30 ps it was 25 levels deep.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 50

# SRAM CLOCKS
# The tree builder puts the SRAMs on the tiles' tree, which clocked them up to 120 ps after the
# registers that take their read data. Each SRAM is moved to the leaf net, within 60 um of its
# clock pin, whose registers are clocked closest to 40 ps ahead of the mean arrival at the
# registers that its read data reaches: the read paths are the long ones, and the paths into the
# SRAM had over 120 ps to spare. The buffers that drove an SRAM alone are taken out.
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
proc mean_arrival {pins} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set leaf_arrivals {}
foreach net [get_nets -quiet clknet_leaf_*] {
    set sinks [get_pins -quiet -of_objects $net -filter "direction == input && is_register_clock"]
    if {![llength $sinks]} continue
    set db_net [sta::sta_to_db_net $net]
    lassign [[lindex [$db_net getITerms] 0] getAvgXY] found x y
    dict set leaf_arrivals [get_full_name $net] [list [mean_arrival $sinks] $x $y]
}
set block_db [ord::get_db_block]
set srams [lmap inst [$block_db getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
foreach inst $srams {
    set pin [$inst findITerm clk]
    set old_net [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set outputs [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]
    set readers [get_fanout -from $outputs -endpoints_only -only_cells]
    set reader_clocks [get_pins -quiet -of_objects $readers -filter "is_register_clock"]
    set target [expr {[mean_arrival $reader_clocks] - 40.0}]
    set best ""
    dict for {name entry} $leaf_arrivals {
        lassign $entry arrival leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > 60000} continue
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < $best} { set best $miss; set leaf_name $name; set leaf_arrival $arrival }
    }
    if {$best eq ""} { error "no register leaf within 60 um of [$inst getName]" }
    set leaf [$block_db findNet $leaf_name]
    $pin disconnect
    $pin connect $leaf
    puts [format "%s/clk moved from %s to %s, leaf at %.1f ps against %.1f ps aimed for" \
        [$inst getName] [$old_net getName] $leaf_name $leaf_arrival $target]
    while {[llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set input_net [[$driver findITerm A] getNet]
        puts "removed [$driver getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }
}
