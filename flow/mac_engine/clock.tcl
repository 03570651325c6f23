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

# The skew to the tiles counts their own trees too; without them the tile pins read as skew.
report_clock_skew -include_internal_latency
