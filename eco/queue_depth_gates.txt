# =============================================================================
# queue_depth_gates.txt : gate-level change of the rounded-up queue depth
# =============================================================================
# The depth is held_q[6:3] plus one when held_q[2:0] is not zero. The fix
# reads the count registers' inverted outputs, builds the sum from spare
# gates of one island, and feeds it to the reset gates ahead of the status
# registers in place of the count bits.

# -----------------------------------------------------------------------------
# Signals of the base
# -----------------------------------------------------------------------------
#       name          register pin
signal  count_n[0]    u_egress.held_q[0]$_SDFF_PP0_/QN
signal  count_n[1]    u_egress.held_q[1]$_SDFF_PP0_/QN
signal  count_n[2]    u_egress.held_q[2]$_SDFF_PP0_/QN
signal  count_n[3]    u_egress.held_q[3]$_SDFF_PP0_/QN
signal  count_n[4]    u_egress.held_q[4]$_SDFF_PP0_/QN
signal  count_n[5]    u_egress.held_q[5]$_SDFF_PP0_/QN
signal  count_n[6]    u_egress.held_q[6]$_SDFF_PP0_/QN

# -----------------------------------------------------------------------------
# Spare gates
# -----------------------------------------------------------------------------
# rest_zero is high when held_q[2:0] is zero; carry_n[k] is low when the
# round-up carries into depth bit k
#       output        kind   A             B
gate    pair_zero     and    count_n[1]    count_n[2]
gate    rest_zero     and    count_n[0]    pair_zero
gate    depth[0]      xor    count_n[3]    rest_zero
gate    carry_n[1]    or     count_n[3]    rest_zero
gate    depth[1]      xor    count_n[4]    carry_n[1]
gate    carry_n[2]    or     count_n[4]    carry_n[1]
gate    depth[2]      xor    count_n[5]    carry_n[2]
gate    carry[3]      nor    count_n[5]    carry_n[2]
gate    depth[3]      xnor   count_n[6]    carry[3]
gate    depth_n[3]    inv    depth[3]

# -----------------------------------------------------------------------------
# Status registers
# -----------------------------------------------------------------------------
# The reset gate ahead of each register's data input takes the new signal in
# place of the count bit, which reaches it through an inverter (AND2 gates)
# or directly (the NOR2 of bit 3)
#       register                             count bit     path       new
rewire  u_egress.stat_local[0]$_SDFF_PP0_    count_n[3]    inverter   depth[0]
rewire  u_egress.stat_local[1]$_SDFF_PP0_    count_n[4]    inverter   depth[1]
rewire  u_egress.stat_local[2]$_SDFF_PP0_    count_n[5]    inverter   depth[2]
rewire  u_egress.stat_local[3]$_SDFF_PP0_    count_n[6]    direct     depth_n[3]
