..
   ===========================================================================
   rtu_compact.rst : compact levels of release 2.0
   ===========================================================================

##############################
Compact levels (release 2.0)
##############################

1. Start
========

Release 2.0 lays release 1.1's function out anew in smaller outlines: the
partition on a 97.2 um square die (core 92.88 um) and the top on
444.8 x 254.88 um (Altais-RTU plan, section 14). Both levels start from a
fresh synthesis of the patched RTL. The partition's netlist has 12,367 cells
and 5,494 um2 and is the same netlist as release 1.1's ECO synthesis, since
synthesis is deterministic on the same sources. The runs below were judged at
global route and on the final layouts' reports, and the sign-off trials ran
on each run's own build folder.

2. Runs
=======

Slacks are the flow's figures at SS for setup and at FF for hold, where the
partition's flow sees its inputs with the extra hold margin of its settings.
Sign-off figures are marked.

.. table:: Compact runs

   ==== ==================================== ============ ========== ========== ============== =========
   Run  Change                               Level        Setup      Hold, FF   IR, worst rail Area
   ==== ==================================== ============ ========== ========== ============== =========
   C1   first compact partition: input       rtu_port     +7.0       +11.3      0.487% VDD     6,226
        hold margin 15 ps, last repair 3 ps               +6.4 s/o   +11.0 s/o  (sign-off)     (72%)
   C2   first compact top on C1, M8 and M9   rtu_top      +10.9      +12.5      2.60% VDD      --
        at 10.8 um as in release 1.1                                            (sign-off)
   C3   last repair 10 ps (review P2),       rtu_port     +5.0       +14.0      0.309% VDD     6,267
        SRAM clock buffers 4.32 um into                   +5.3 s/o   +13.8 s/o  (sign-off)     (73%)
        the core
   C4   top on C3, M8 and M9 at 5.4 um       rtu_top      -3.1       +12.6      estimate       --
                                                                                halved
   C5   input hold margin 5 ps               rtu_port     -22.2      +12.9      --             6,258
   C6   C5 with delay buffers on the clock   rtu_port     +11.5      +13.3      0.309% VDD     6,231
        of the egress gates                               +17.5 s/o             (sign-off)     (72%)
   C7   top on C6                            rtu_top      +16.0      +13.1      --             --
                                                          flat +16.6 flat +5.6
   C8   top gates choose their feed with     rtu_top      -2.6       +13.4      --             --
        distance at 0.1 ps a um
   C9   top registers balanced to the        rtu_top      +32.9      +12.3      1.72% VDD      --
        partitions' mean arrival                          flat +16.6 flat +6.9  (sign-off)
                                                          +46.9 s/o  +3.0 s/o
   C10  status and configuration inputs      rtu_top      +21.9      +13.1      --             --
        repaired at -8 ps minimum delay                   flat +16.6 flat +13.1
                                                          +46.1 s/o  +9.2 s/o
   C11  slew mended after the last hold      rtu_top      +21.9      +13.1      --             --
        repair (``eco_after_hold``)                       +46.1 s/o  +9.2 s/o
   ==== ==================================== ============ ========== ========== ============== =========

C1. The partition routed without a violation and passed every check of a
whole sign-off run but ``record`` (no row yet for the new level). Its worst
drop was 0.487% of the 0.5% share, at the buffer that feeds the group table's
clock, which stood beside the macro's corner:

.. code-block:: text

   drop/VDD 0.48657 % (at most 0.5), 3.41 mV at clock_buffer_u_lookup_u_group_u_mem_clk (11.988, 89.37)

The SRAM grid's halo cuts the core's M5 straps beside each macro, and the
nearest VDD strap to that buffer started 1.4 um above it. Release 1.1's worst
drop (0.37%) was at the same kind of buffer, beside forwarding-table bank 0.
From C3 on, each SRAM clock buffer stands one strap pitch (4.32 um) into the
core, and the worst drop fell to 0.309%, now at the egress array.

C2. The first top routed cleanly, but sign-off's drop was over the share at
both rails:

.. code-block:: text

   fail drop/VDD: 2.5984 % (at most 2.5), 18.2 mV at u_port_6 (276.696, 195.123)
   fail drop/VSS: 2.5621 % (at most 2.5), 17.9 mV at u_port_1 (168.264, 59.373)

The worst points are partitions whose centres lie 15 to 25 um from the
nearest bump of their net, so the drop is the lateral path through the M9
and M8 mesh. The largest currents of release 1.1's analysis (up to 7 mA in
one segment) were on the M9 straps next to the feed points. C4 puts M8 and
M9 at 5.4 um, twice as dense, which also puts two to three straps of each net
under every bump. The flow's own estimate at placement (``make
rtu_top_compact-ir``) fell from 0.94% and 1.00% to 0.45% and 0.50%, so about
1.3% is expected at sign-off.

C3 and C4. With the last repair at 10 ps as well, the header inputs kept
25 ps of hold at FF through hold cells that cost them about 2.5 times as much
at SS. The top then missed setup into the north row, whose header routes are
the unit's longest (146.9 um, three buffers, 104 ps):

.. code-block:: text

   Startpoint: hdr_data[910] (input port clocked by core_clk)
   Endpoint: u_port_7 (rising edge-triggered flip-flop clocked by core_clk)
        1    7.3   13.1   28.5 1086.0 v rebuffer15690/Y (BUFx12f_ASAP7_75t_L)
                              -256.4 1085.7   library setup time
                              -3.1   slack (VIOLATED)

Release 1.1 saw the same trade in its run E6 (``rtu_eco.rst``). From C5 on,
the inputs take 5 ps over the stages' 10 ps.

C5. The partition then missed setup from ``tx_ready`` into the enables of
the egress clock gates. The tree had placed each gate about 115 ps ahead of
the registers' mean arrival, and after the tree the enables were 45 to 67 ps
short before their LVT swap:

.. code-block:: text

   Startpoint: tx_ready (input port clocked by core_clk)
   Endpoint: u_egress.g_vl[3].u_vl.u_next_gate.u_icg
                       68.3 1179.3   clock network delay (propagated)
                              -22.2   slack (VIOLATED)

C6. Each gate whose enable is still 15 ps short after the coming LVT swap gets
one or two BUFx4f buffers on its clock input (``flow/rtu_port_compact/
clock.tcl``), which moves the gate and its registers later by about 15 ps a
buffer. Sixteen gates took 27 buffers. The clock stage ended at -3.9 ps in
place of -40.6 ps, global route at +2.6 ps, and the final layout at +11.5 ps
with its hold at +13.3 ps. The registers' clock arrivals spread from 176.2 to
220.4 ps, against 169.4 to 195.8 ps in C3.

C6 passed every check of a whole sign-off run but ``record``, with +17.5 ps
of setup and a drop of 0.309%.

C7. The top met timing, but the clock report failed its skew:

.. code-block:: text

   PASS clock SS insertion  580.8 ps at u_cfg_decoder.cfg_wr_addr[6]$_DFF_P_/CLK (limit 600 ps, 36343 flops)
   FAIL clock SS skew       118.9 ps, earliest 461.9 ps at u_port_6/u_egress.echo_desc_q[31]$_DFF_P_/CLK (limit 100 ps)

143 registers of the configuration decoder arrived 80 ps after the top's
others. Their four clock gates stand at the west end of the channel, and
each took the nearest tree net, which arrived 30 to 60 ps later than the
gate wanted, because distance cost 0.5 ps a um in the choice. From C8 on it
costs 0.1 ps a um, and the gates took nets within 20 ps of what they wanted.

C8. The header inputs into the north row then missed setup by 2.6 ps at the
top. Flat timing of C8 showed why: the top's registers had a mean arrival of
503.7 ps and the partitions' registers 483.2 ps at SS, so every top input
into a partition started 20 ps late. The top balances its registers to the
partition's view, whose clock-tree path is the partition's latest register;
C6's gate delays put that 26 ps after the mean (176.2 to 220.4 ps, mean
194.4 ps). C9 takes that spread, from the partition's own report, off the
target.

C9. The top's setup rose to +32.9 ps, and every flat check and the clock
report passed:

.. code-block:: text

   PASS flat func  SS setup     16.6 ps  tns       0.0 ps
   PASS flat func  FF hold       6.9 ps  tns       0.0 ps
   PASS clock SS insertion  512.6 ps at u_port_1/u_egress.g_vl[5].u_vl.head_desc_q[31]$_DFF_P_/CLK (limit 600 ps, 36343 flops)
   PASS clock SS skew        65.2 ps, earliest 447.5 ps at u_status.east_q[148]$_SDFF_PP0_/CLK (limit 100 ps)

The flat setup figure is a path inside the partitions (``enq_vl_q`` to
``enq_ready``), and the flat hold figure a top input of the status ring
(``stat_w_in[229]``). Sign-off's ``ir`` and ``slack`` of C9, run with the
partition's whole sign-off run of C6 in place, gave 1.72% (VDD, at
``u_port_7``) and 1.48% (VSS) of drop, setup +46.9 ps and hold +3.0 ps at FF
on that same status input:

.. code-block:: text

   drop/VDD 1.7199 % (at most 2.5), 12 mV at u_port_7 (385.128, 195.123)
   hold/func/FF 0.003048 ns (at least 0), stat_w_in[229] to u_status.west_q[229]$_SDFF_PP0_/D

C10. The status ring, configuration and unit-number inputs end in the top's
own registers at the die edges, where the last repair's 3 ps was all their
hold. The top's flow now repairs them against a minimum delay of -8 ps
(``flow_margins`` in ``flow/rtu_top_compact/setup.tcl``). The header and
crossbar inputs keep zero, because they end in the partitions and hold cells
there cost the unit's tightest setup paths. Flat hold at FF rose to +13.1 ps,
and sign-off's hold at FF to +9.2 ps, now on a scan input.

C11. The first whole sign-off run of C10's top, in the first attempt at run
R3 (``release.rst``, section 10), failed ``electrical`` alone:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst hold21655/Y 0.3387 ns (at most 0.32), hold21654/Y 0.3235 ns (at most 0.32)

Both are delay cells (HB1xp67) that the hold repair on the global routes had
put in front of the status outputs ``stat_e_out[26]`` and ``[18]``, where
they drive the port's 10 fF alone. The repair of slew runs before the hold
repair in that stage, so nothing mended them, and the flow's own report
showed three such pins over the limit (328 to 346 ps) at every later stage.
The level now defines ``eco_after_hold``, which the last repair
(``flow/lib/eco.tcl``) calls after its hold repair: ``repair_design`` with a
10% margin on slew and capacitance. It resized the three cells to BUFx2 and
routed 14 nets again. The flow's slack did not move (+21.9 ps, +13.1 ps at
FF), the flow's report lists no pin over the limit, and sign-off's
``electrical`` and ``slack`` (``--only``) passed 13 of 13 and 36 of 36 items,
with setup +46.1 ps and hold at FF +9.2 ps as before. The partition, which
does not define the procedure, rebuilt to a byte-identical DEF.

3. Traps
========

* A top's sign-off run takes each partition's power from the partition's own
  whole sign-off run. A run of the top's ``ir`` alone after the partition
  had been laid out again, with no whole run of it since, gave every
  partition 0 mW and a drop of 0.28%, which judges nothing.
* A stage's own electrical report is no gate: the flow goes on past a pin
  over its slew limit. Read ``reports/*_electrical.txt`` of the last stage
  before a whole sign-off run, or run sign-off's ``electrical`` with
  ``--only``, as C10 did not.
* Changing a level's settings file reruns the level from its floorplan, so
  a change that only the clock stage needs is better kept in the level's
  clock script.
