..
   ===========================================================================
   trial_netlist.rst : first synthesis and placement of both levels
   ===========================================================================

###############################
Trial netlist and first layouts
###############################

1. First synthesis (runs S1 and S2)
===================================

The full RTL of both levels was synthesized at the slow corner with
``CANDIDATES`` = 4, the largest accepted value. The counts leave out buffers
and ties, as sign-off counts logic cells.

.. table:: First synthesized counts

   ============ =========== =========== ===================== ===================
   Level        Logic cells Registers   Planned (estimate)    Locked ceiling
   ============ =========== =========== ===================== ===================
   ``rtu_port`` 12,535      4,031       22,000 cells          44,000
   ``rtu_top``  14,335      4,098       12,000 cells          24,000
   ============ =========== =========== ===================== ===================

The partition falls short of its estimate at the largest ``CANDIDATES``, so
the value stays at 4 and the planned size is corrected to the synthesized one
(plan, section 11). Nothing was added to reach the estimate. The partition's
outline was then set from its synthesized area at 52%: a core of 103.68 um
square and a die of 108 um.

2. First placement of the partition (runs P1 and P2)
====================================================

Run P1 placed the partition at -85.1 ps of worst slack and -352.3 ps of total
negative slack at SS, with scan flops, clock gates, 5% OCV and 30 ps of
uncertainty, against a target of no worse than -55 ps. Every failing path ran
from ``tx_ready`` to the lifetime flag of a VL's head, as in this report line:

.. code-block:: text

   Startpoint: tx_ready (input port clocked by core_clk)
   Endpoint: u_egress.g_vl[7].u_vl.life_expired$_SDFF_PP0_
                         781.0  781.0 ^ input external delay
                               1135.4   data arrival time
                               1050.2   data required time
                                -85.1   slack (VIOLATED)

``tx_ready`` arrives 781 ps into the cycle, which leaves the partition about
300 ps for the transmit stage. On this path 14 gates stood between the pin and
the flag, because the flag of the next head was computed from the entry that
``tx_ready`` selected. The rest of the partition was -19 ps or better.

The fix (run P2) computes the lifetime flags for both outcomes ahead of the
edge, one for a head that stays and one for the entry that replaces it, so
that ``tx_ready`` only selects between two finished values at the flag
register. A cycle-by-cycle comparison of the old and new egress units over
20 million random cycles (10 seeds) found no difference in any output.

.. table:: Partition placement before and after

   ============================================ ========== ==========
   Figure                                       P1         P2
   ============================================ ========== ==========
   Worst slack (ps)                             -85.1      +33.5
   Total negative slack (ps)                    -352.3     0.0
   Worst ``tx_ready`` path (ps)                 -85.1      +37.1
   Worst path after the fix                     --         ``dec_ready`` to the decision head, +33.5
   ============================================ ========== ==========

3. First placement of the top (run P3)
======================================

The top was placed on the placed partition's views with +18.2 ps of worst
slack. Its worst paths ran from the partitions' scan outputs to the top's
``scan_out`` ports on the west edge. With the partition's scan port budgets
first set at 600 ps these missed by 22 ps, so the partition's scan ports were
given 800 ps, which leaves the top most of the cycle for its 400 um of wire.
The same change put the top's ``tick_clk`` chain ports on ``tick_clk``, which
removed a false miss of 565 ps.

4. Not checked in these runs
============================

The clocks were ideal and the SRAM timing rests on typical views. The top's
figure depends on views of a placed, not routed, partition.
