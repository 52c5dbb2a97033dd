..
   ===========================================================================
   rtu_8k.rst : 8,192-LID table in 256x128 banks, release 5.0
   ===========================================================================

##########################################
8,192-LID table (release 5.0)
##########################################

1. Start
========

Release 5.0 doubles the forwarding table to 8,192 entries in four 256x128
banks a partition (``eco/rtl_8k.patch``, Altais-RTU plan, section 19) and
lays both levels out anew in outlines at the requirements' 52% start, with
spare cells, as ``rtu_port_8k`` and ``rtu_top_8k``. The partition is 103.68
x 170.64 um and the unit 473.04 x 401.76 um.

2. Runs before the review
=========================

S1, the synthesis of the patched RTL at 1.0 ns with release 4.0's partition
constraints, met the clock by the synthesis estimate at both levels: 13,476
cells in the partition with 4,608 registers and 2,355.3 um2 of cells, and
14,610 at the top. The partition's outline was derived from it (plan,
section 19.3). The release's synthesis with the partition's own constraints
(``constraints/rtu_port_8k_func.sdc``, from run N3 on) gives 13,492 cells
and 2,354.6 um2, a start of 52.07% in the same core.

Probes H1 to H8 rebuilt release 4.0's clock trunk on a copy of run R10's
placed top (``3_spares``), each with another trunk cell or spacing, and
read the partitions' clock pins at the clock stage's estimate. The probe
script loads the stage, sources the level's clock script and reports the
pins; the trunk cell and spacing became the settings ``trunk_cell`` and
``trunk_step``.

.. code-block:: text

   H1 BUFx12f_ASAP7_75t_L step 100  probe: u_port_0/core_clk 285.0 ps slew 27.4 ps
   H2 BUFx12f_ASAP7_75t_L step 200  probe: u_port_0/core_clk 245.3 ps slew 27.5 ps
   H5 BUFx24_ASAP7_75t_R  step 250  probe: u_port_0/core_clk 317.5 ps slew 26.3 ps
   H8 INVx13_ASAP7_75t_L  step 100  probe: u_port_0/core_clk 737.2 ps (inverted: 237.2)

The plan's table gives all eight. The section was then reviewed (findings
W1 to W6 of the design review) before any layout run.

3. Layout runs
==============

Runs N1 to N15 laid the levels out after the review. The table gives each
run's change and the figures that decided the next; setup is the flow's own
SS figure after its last repair, with the flow's margins where a level sets
them, and the overflow is the top's global route at its end.

.. table:: Layout runs of release 5.0

   ===== ========================================= ============= ============ ===========
   Run   Change                                    Partition     Top          Top global
                                                   setup (flow)  setup (flow) route over
   ===== ========================================= ============= ============ ===========
   N1    plan section 19 as reviewed               +5.1 ps       -126.2 ps    13
   N2    top: a tap per column, fed from the                     -47.2 ps     13
         branch nets
   N3    partition: own constraints (256x128       -11.8 ps
         derate, link inputs at least 30 ps)
   N4    partition: ready inputs 15 ps more        +7.3 ps       +1.1 ps      9
   N5    top: trees of BUFx12f and BUFx16f                       -8.6 ps      8
   N6    partition: header inputs timed 180 ps     -14.0 ps
         late
   N7    partition: up to four gate buffers        -4.1 ps
   N8    partition: gate floor at +10 ps           -6.8 ps       +7.6 ps      2
   N9    top: spare islands 4 um off the                         +8.9 ps      7
         partitions
   N10   top: plain channels 12.10 um                            +21.3 ps     2
   N11   top: plain channels 11.664 um                           +0.8 ps      7
   N12   top: crossbar inputs 15 ps more                         +3.6 ps      3
   N13   top: status pins in an 80 um band                       +10.6 ps     6
   N14   top: spare flops on taps of their own                   +19.7 ps     6
   N15   top: spare trees take one delay buffer                  +3.0 ps      9
   ===== ========================================= ============= ============ ===========

N1 laid both levels out as planned. The partition met its clock at
+5.1 ps; its tightest paths were the two ready inputs. The top's own
registers came out at 613 ps against the partitions' 516 ps, because its
one tree from the centre tap spans the die (360 ps below the tap), and the
header inputs, timed from the unit's mean clock arrival, missed by 126 ps.
The trunk itself reached the partitions' pins at 316 to 336 ps routed
against 270 ps at the clock stage, so the plan's 8.6% routing factor was
24% here; insertion still came to about 560 ps.

.. code-block:: text

   N1  registers: 4345 clock pins, latency 36.7 to 642.9 ps, mean 613.4 ps
   N1  macro: u_port_0/core_clk latency 333.3 ps
   N1  -126.2 slack (VIOLATED) hdr_data[796] to u_port_6

N2 gave each column a tap of its own, fed from its branch net a stage
ahead of the partitions' pins, with each register on the nearest tap
across; the top's registers came to 532 ps. N3 gave the partition its own
constraints: release 4.0's derate the 256x128 banks lacked, and the link
inputs at least 30 ps after the unit's pins, since the top's wires
climb at least 181 um from the die's south edge. That removed the hold
cells from the header inputs (HB3xp67 cells of 90 to 100 ps at SS on the
hash paths). N4 kept 15 ps more on the ready inputs in the partition's
flow, and N5 built the top's trees from BUFx12f and BUFx16f alone, where
the stock list had taken BUFx6f and BUFx8 on hops of 50 to 60 um.

N6 to N8 shortened the partition's side of the header paths and the ready
inputs' gates: the partition's flow times the header inputs 180 ps late,
so that its repair shortens their paths inside, and a ready-input gate
short of +10 ps at the clock stage takes up to four delay buffers. N8 put
both levels in the flow's margins, with flat timing at +4.4 ps, insertion
545.2 ps and skew 83.0 ps. Its partition passed every sign-off check but
shift hold (-8.1 ps on ``hdr_data[7]``), because the shift constraints
kept a zero minimum on the link inputs; they now keep the 30 ps too.

N9 kept the top's spare islands 4 um off the partitions' edges, after an
island at a pin-edge corner had no free track left (track use 1.00). N10
and N11 widened the plain channels against the overflow at the channel
mouths: at 12.10 um the floorplan check refused them, and at 11.664 um, the
widest multiple of the partitions' 0.432 um grid within 12 um, the overflow
came back (7 tracks), so the width alone does not clear it. N12 kept 15 ps
more on the crossbar inputs at the top.

N12's top sign-off failed on two counts: port registers up to 90 ps after
the registers' mean (50 ps allowed) and -29.3 ps of setup on a status
input into the west registers, behind 250 ps of hold cells at SS. Both came
from the status pins along the whole 402 um of the west and east edges,
which drew their registers to the far ends of the column trees. N13 keeps
the status pins in an 80 um band about the central channel, which put the
port registers within 50 ps, but the unit's skew came to 103.6 ps with the
top's spare flops latest (567.6 ps). N14 gave the spare flops trees of
their own below taps beside the registers' taps, which left them 15 ps
ahead of the partitions' earliest registers (skew 100.5 ps); in N15 the
spare trees take the first of the registers' delay buffers.

.. code-block:: text

   N12 fail port_skew/func/SS/core_clk: 0.089695 ns (at most 0.05), u_status.stat_w_out[39]$_SDFF_PP0_/CLK at 0.5618, mean 0.4721
   N12 fail setup/func/SS: -0.029265 ns (at least 0), stat_w_in[200] to u_status.west_q[200]$_SDFF_PP0_/D
   N13 FAIL clock SS skew       103.6 ps, earliest 464.0 ps at u_port_7/u_select.e5_static_port[3]$_DFF_P_/CLK (limit 100 ps)
   N15 PASS flat func  SS setup     20.5 ps  tns       0.0 ps
   N15 PASS clock SS insertion  551.8 ps at spare_i039_flop_r/CLK (limit 600 ps, 41777 flops)
   N15 PASS clock SS skew        91.7 ps, earliest 460.1 ps at u_port_7/u_select.e5_static_port[3]$_DFF_P_/CLK (limit 100 ps)

The top's global route ended 2 to 13 tracks over in every run, one track
on each gcell edge where a plain channel meets the central channel's pin
band, in gcells that a partition's edge cuts. The partitions' pins kept
4 um clear of the pin edge's corners from N1 on, as the plan set. Channel
width (N10, N11) and the islands' distance (N9) did not clear it, and it
stays open (``signoff/pending``); detailed routing ended with no violation
in every run.

4. Function checks
==================

The table tests of ``eco/tb_8k.patch`` were written from the interface by
another author than the RTL's. They run inside the ``tables`` run
(``lid_range``, ``lid_corners``, ``row_cuts``, ``row_rewrite``) and both
``backpressure`` runs (``cfg_rate``), so the bench keeps its 12 runs; the 12
runs pass on release 5.0's RTL. On release 4.0's RTL each new test fails on
its own verdict (``make lid8k-case``), and ``make lid8k-mutants`` catches
all eleven mutants of the new lines (range drop, read and data bank, entry
select, row address, row end, cut count, first half's code and enable, half
order, group word's place). The ``cfg_ready`` bound of ``cfg_rate`` had
never been seen to fail, since neither release holds ``cfg_ready`` low for
rows; ``make lid8k-bound-case`` runs it on a partition that drops
``cfg_wr_ready`` while any table write waits, and it fails on its bound:

.. code-block:: text

   ERROR edge 2898: cfg_rate: cfg_ready low for 947 cycles over 320 rows and 0 group words, at most 0 allowed

The SRAM gate checks take the 256x128 wrapper (``TABLE_BITS``) and the
bank select ``dlid[12:11]`` below 8,192 (``SRAM_GATE_LIDS``) with
``RELEASE=5.0``: the wrapper bench and both bound runs pass, and eleven
gate mutants, six of them new, are each caught.

5. Run R11
==========

Run R11, ``make signoff RECORD=1`` on a clean checkout of ``27c98da`` with
an empty build folder, laid both levels out as N8's partition and N15's
top (the final DEFs equal byte for byte), and ended in SIGNOFF PASS at both
(``release.rst``, section 29). The figures against release 4.0 are in the
plan, section 19.11.

6. Earlier releases
===================

Release 5.0 changed stages that earlier releases use, each by settings that
only the 8k levels set: the top's clock and floorplan scripts of release
2.0, release 4.0's partition clock script and the platform's macro list.
With the scripts of ``50c61a8``, release 3.1's first rebuild stopped at the
top's clock stage: the spare flops' step paired the one registers' tap with
no spare tap. With that step under a guard, ``make spare-layout`` on a
clean checkout rebuilt release 3.1's final DEFs at both levels byte-identical
to run R7's (the releases 2.0 and 3.0 tops take the same path through the
two scripts). Release 4.0's rebuild is in ``release.rst``, section 31.

7. What was not checked
=======================

The trunk probes read the clock stage's estimate, and the routed trunk came
out 24% slower than it, against R10's 8.6%. The top's global route ends 9
tracks over (``signoff/pending``). The partition's register spread, 71.3 ps
by sign-off's measure, is over the plan's 50 ps budget because of the
ready-input gates' delay buffers, and the link array's clock pins land 54
ps ahead of the registers' mean, past the plan's 45 ps; neither is a
specification target, and the unit's skew is 91.7 ps. The top's setup at
sign-off is +1.1 ps, on ``dec_ready`` into the south row's partitions.
