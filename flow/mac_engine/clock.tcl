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
# The tree builder puts the SRAMs on the tiles' tree, which clocked them 116 ps after the
# registers that take their read data. Each SRAM is moved to the leaf net of the register
# nearest to its clock pin, and the buffers that drove it alone are taken out.
set block_db [ord::get_db_block]
set srams [lmap inst [$block_db getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
foreach inst $srams {
    set pin [$inst findITerm clk]
    set old_net [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach other [$block_db getInsts] {
        set clock_pin [$other findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {![string match clknet_leaf_* [[$clock_pin getNet] getName]]} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set leaf [$clock_pin getNet]
        }
    }
    if {$nearest eq ""} { error "no register leaf found for [$inst getName]" }
    $pin disconnect
    $pin connect $leaf
    puts "[$inst getName]/clk moved from [$old_net getName] to [$leaf getName], [expr {$nearest / 1000.0}] um from its register"
    while {[llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set input_net [[$driver findITerm A] getNet]
        puts "removed [$driver getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }
}
