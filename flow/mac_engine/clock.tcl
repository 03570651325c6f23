# CLOCK WIRES
# The trunks cross the die on M6 and M7, whose resistance is well under the platform's
# clock estimate.
set_wire_rc -clock -layer M7

# TREES
# The tiles' clock pins carry the latency of the tiles' own trees, which the tree builder
# balances against the top's registers. The skew is bounded at a tenth of the period: a
# tighter bound made the tree much deeper for that balance, and its derates cost more than
# the skew gained.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 100
report_clock_skew
