# CLOCK WIRES
# The trunks, the clock nets that reach no register or macro clock pin, are routed on M6 and M7
# (clock_trunk_layers in the setup), and the estimates price them on the layers they are routed
# on. The leaf nets are routed mostly on M2 to M4 (at global route M3 5.4 mm, M4 4.0 mm, M2
# 2.6 mm, M5 to M7 1.5 mm of 13.4 mm), so the leaves are estimated with M3 and M4. With the
# trunks free to take any layer and the leaves estimated on M7, the tree that the builder
# balanced to 10 ps at the registers spread over 72 ps at global route (5% to 95%): two trunks
# towards the captures and the result output ran on M2 to M4 and came out 20 ps slower each,
# and hold repair then put 8,644 delay cells into the routed top (9.88% of its cell area).
set_wire_rc -clock -layers {M3 M4}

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
# registers that take their read data. Each SRAM gets a clock buffer of its own beside the
# driver of a register leaf within 60 um of its clock pin: the leaf whose registers are clocked
# closest to 40 ps ahead of the mean arrival at the registers that its read data reaches. The
# read paths are the long ones, and the paths into the SRAM had over 120 ps to spare. The new
# buffer shares the leaf buffer's input, so the leaf keeps its load: an SRAM hung on the leaf
# net itself once put its 25 fF clock pin and 37 um of wire behind one BUFx4 with a spare flop,
# whose clock slew then read 84.6 ps at TT against 60 and whose arrival moved 62 ps from the
# mean. The buffers that drove an SRAM alone are taken out.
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
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set srams [lmap inst [$block_db getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
set sram_index 0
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
    set leaf_driver [[[$block_db findNet $leaf_name] getFirstOutput] getInst]
    set parent_net [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block_db $sram_buffer_master clkbuf_sram_$sram_index]
    lassign [$leaf_driver getLocation] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block_db clknet_sram_$sram_index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $sram_net
    $pin disconnect
    $pin connect $sram_net
    puts [format "%s/clk moved from %s to %s, beside %s, whose leaf is at %.1f ps against %.1f ps aimed for" \
        [$inst getName] [$old_net getName] [$sram_net getName] [$leaf_driver getName] $leaf_arrival $target]
    incr sram_index
    while {[llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set input_net [[$driver findITerm A] getNet]
        puts "removed [$driver getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }
}
estimate_parasitics -placement
foreach inst $srams {
    set clock_pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == clk"]
    puts [format "%s/clk arrives at %.1f ps" [$inst getName] [get_property $clock_pin arrival_max_rise]]
}
