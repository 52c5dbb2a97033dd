..
   ===========================================================================
   rtu_eco.rst : flow-hash ECO of release 1.1 on the routed release 1.0
   ===========================================================================

##################################
Flow-hash ECO (release 1.1)
##################################

1. Change
=========

Release 1.1 starts the tie-break at ``g = h[1:0] ^ h[3:2] ^ h[5:4] ^ h[7:6]``
in place of ``h[1:0]`` (Altais-RTU interface, section 6.3). The RTL change
(``eco/rtl_flow_hash.patch``) folds each hashed byte to two bits ahead of the
E0 hash registers ``e0_hash_bits[19:0]``, which keep their names, so the only
new logic lies between the header inputs and those 20 registers. Every later
stage of the hash is unchanged.

In the released layout these registers were fed straight from bits 1:0 of
each byte through the hold buffers of the input paths, with 225.6 ps of setup
slack or more at SS and 18.5 ps of hold slack or more at FF (ECO stage,
reports ``7_eco_*_hash_*.txt``). The inputs leave room for two gate levels,
so the fold goes ahead of the registers, as the RTL has it, and no register
is added.

The partition's ECO stage (``flow/rtu_port/eco_flow_hash.tcl``) reads the
routed release database ``build/rtu_port/final.odb`` and its extraction, and
makes the change by hand in the database, since no tool computes a functional
patch. The old data net of each hash register already carries bit ``b`` of its
byte, in the register's own polarity, so XOR gates with bits ``b + 2``,
``b + 4`` and ``b + 6`` give the fold. The equivalence checks of sign-off
(``equiv`` against the synthesized patched RTL, ``rtl`` against the patched
RTL) prove the result. The 56 header bits that the release left unread each
get a buffer at the pin.

2. Runs
=======

The runs were judged on the partition's ECO timing and on flat timing of the
top with the ECO partition inside (``scripts/flat_timing.tcl``), at SS for
setup.

.. table:: ECO runs

   ==== ================================= ============ ============ ============ =======
   Run  Change                            Hash regs    Flat func    Hold, FF     Cells
                                          setup (SS)   setup (SS)   (partition)  added
   ==== ================================= ============ ============ ============ =======
   E1   three XOR2 levels (RVT) per bit,  +148.2 ps    -63.3 ps     +11.6 ps     123
        buffers halfway to the register
   E2   balanced tree of two levels,      +124.8 ps    +0.6 ps      +11.0 ps     123
        LVT gates
   E3   E2 with BUFx4 at the pins         +128.5 ps    -1.1 ps      +11.0 ps     120
   E4   E3 with BUFx2, hold margin 8 ps   --           --           +11.6 ps     750
   E5   E3 with BUFx2, hold margin 3 ps,  +131.6 ps    +20.4 ps     +7.4 ps      120 + 2
        and the top round
   E6   E5 with hold margin 8 ps on the   +121.4 ps    +1.4 ps      +14.1 ps     115 + 7
        new paths alone (release nets
        untouchable)
   ==== ================================= ============ ============ ============ =======

Run E1 met timing in the partition but missed by 63.3 ps flat. The worst path
is a header bit that the released partition left unread:

.. code-block:: text

   500.0  986.6 ^ input external delay
     2.8  989.4 ^ hdr_data[667] (in)
    72.4 1061.8 ^ rebuffer2141/Y (BUFx2_ASAP7_75t_R)
    92.3 1154.1 ^ rebuffer2142/Y (BUFx2_ASAP7_75t_R)
   125.5 1279.6 ^ rebuffer14829/Y (BUFx2_ASAP7_75t_R)
   123.3 1402.9 ^ u_port_5/eco_hdr_buffer_27/Y (BUFx2_ASAP7_75t_R)
    52.0 1454.9 ^ u_port_5/eco_fold_15_low/Y (XOR2x1_ASAP7_75t_R)
    43.8 1498.7 ^ u_port_5/eco_fold_15_high/Y (XOR2x1_ASAP7_75t_R)
    38.0 1536.7 ^ u_port_5/eco_fold_15_out/Y (XOR2x1_ASAP7_75t_R)
                 -63.3   slack (VIOLATED)

These top wires had no endpoint in the release, because the partition's views
had no arc from the pins, so the top's repair only mended their slew. They
deliver the bit about 190 ps after the 600 ps that the partition's budget
allows. Run E2 took the new bits through two gate levels in place of three and
used LVT gates, which brought the flat slack to +0.6 ps. Run E3 placed the
port buffers at the pins so that the top's wire ends there. The larger buffer
loaded the top's driver more, and hold repair turned one buffer into a delay
cell (``HB1xp67``, 172 ps at SS), so the slack fell to -1.1 ps. Run E4 raised
the hold margin to 8 ps for the new inputs, which padded 638 paths of the
release as well, and was dropped.

The partition cannot close these paths alone, since their lateness lies in the
top's wiring. The top therefore gets an ECO round of its own
(``flow/rtu_top/eco_flow_hash.tcl``): with the ECO partition's views, the
wires that miss a setup margin of 28 ps are buffered, with every cell of the
release untouchable and locked. The margin is the release's 3 ps and 25 ps for
the difference between the views and flat timing, which was about 12 ps on
these paths. Two wires were under it at the start of the round, and one
``BUFx12f`` buffer and one hold buffer were added (run E5):

.. code-block:: text

   7_eco        SS header pins: setup 10.6 ps
   8_flow_hash  SS header pins: setup 23.3 ps
   PASS flat func  SS setup     20.4 ps  tns       0.0 ps

Run E6 came after a whole sign-off of the partition of E5, which passed with
hold slack of +2.4 ps at FF on a new input path (the flow read +7.4 ps). It
held the release's nets untouchable, so that hold repair padded the new paths
alone to 8 ps. Hold repair then sized 23 new gates down and added 3 buffers,
and the top's round started at -0.7 ps and ended at +5.0 ps, for +1.4 ps flat.
Hold at the partition's pins counts from a minimum external delay of zero,
while in the unit the top's wires come first: flat hold at FF stays +11.6 ps
with E5, on a path of the release, so no new path is below that. The setup
margin of E5 was therefore kept and E6 was dropped.

3. ECO stages
=============

Both ECO stages share ``flow/lib/eco_round.tcl``. The released database is
read with its extraction, the fill is removed, global routing is opened
incrementally, and the edit is made. Repair then runs with every cell of the
release marked untouchable, so that it can only add buffers and size new
cells, and cannot change the clock tree. Setup repair runs only when a path
misses its margin, and hold repair uses the delay cells, freed for it alone.
Detailed placement runs with every cell of the release locked, so only new
cells move. The wires of every net at a new cell and at the 20 hash registers
are destroyed and routed again, and fill is placed again around the new
cells.

The hash paths of the partition before and after the ECO are given below
(reports ``7_eco_*_hash_*.txt`` and ``8_flow_hash_*_hash_*.txt``).

.. table:: Paths into the hash registers

   ================================ ============ ============
   Figure                           Release 1.0  ECO (E5)
   ================================ ============ ============
   Worst setup, SS                  +225.6 ps    +131.6 ps
   Worst hold, FF                   +18.5 ps     +7.4 ps
   Logic levels from a header pin   0            2 (and a
                                                 buffer)
   ================================ ============ ============

The worst setup path after the change starts at a bit that the release read
(``hdr_data[0]``), whose hold buffers now precede two gates. The worst hold
path is a new input with a buffer and one gate.

4. Cell ceilings
================

The frozen figures are goals of the ECO configurations. The partition's edit
adds 56 port buffers and 56 fold gates (two for the 4-bit byte of
``flow_label[19:16]``, three for each of the 18 other register bits), and
hold repair adds at most one buffer to each of the 56 new input paths, so the
ceiling is 168. The top's round started with two wires under its margin, each
with at most a setup and a hold buffer, so its ceiling is 4. Neither level
may move a cell of the release.

5. Sign-off
===========

Run R2 (``release.rst``, section 6) rebuilt release 1.0 and both ECO stages
from a clean checkout and signed off ``rtu_port_eco`` and ``rtu_top_eco``.
Its ECO layouts are identical to run E5's. The ``frozen`` figures of R2 are
given below against the ceilings of section 4.

.. table:: Frozen figures of run R2

   ================= ========= ======= ======= ======= ========
   Level             Added     Removed Resized Moved   Nets
                     (ceiling)                         rerouted
   ================= ========= ======= ======= ======= ========
   ``rtu_port_eco``  120 (168) 0       0       0       240
   ``rtu_top_eco``   2 (4)     0       0       0       4
   ================= ========= ======= ======= ======= ========
