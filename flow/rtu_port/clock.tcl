# =============================================================================
# clock.tcl : port partition clock tree
# =============================================================================

# Clock wires are estimated on M5, which the tree uses, in place of the
# platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

# LVT buffers, 40 ps of skew inside the partition
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 40
