# CLOCK WIRES
# The tree runs on M4 and M5, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# TREE
# The skew is held to 30 ps, so that the registers on the tile's port paths stay near the mean
# arrival from which the port budgets count.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 30
report_clock_skew
