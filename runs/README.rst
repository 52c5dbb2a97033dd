..
   ===========================================================================
   README.rst : table of the decisive runs
   ===========================================================================

####################
Altais-RTU run table
####################

1. Runs
=======

Each run below decided something, and each has its record in this folder.
Slacks are at SS for setup and at FF for hold unless marked. WNS, TNS and hold
are in ps, and area is the design area (cells, taps and macros or partitions,
without fill) in um2. A dash marks a figure that the stage does not give.

.. table:: Decisive runs

   ==== ============================== ================== ============== ======= ======== ======= ========= ======= ==============
   Run  Change                         Level              Stage          WNS     TNS      Hold    Overflow  Router  Area
                                                                                                            markers
   ==== ============================== ================== ============== ======= ======== ======= ========= ======= ==============
   S1   first synthesis of the full    rtu_port           synthesis      --      --       --      --        --      5,484 cells
        RTL, CANDIDATES = 4                                                                                         12,535 logic
   S2   first synthesis                rtu_top            synthesis      --      --       --      --        --      14,335 logic
   P1   first placement                rtu_port           placement      -85.1   -352.3   --      --        --      --
   P2   egress ``tx_ready`` selects    rtu_port           placement      +33.5   0.0      --      --        --      5,970 (56%)
        between ready-made flags
   P3   top on the placed partition's  rtu_top            placement      +18.2   0.0      --      --        --      --
        views
   B7   partition tree, routing, ECO   rtu_port           ECO            +18.3   0.0      +11.6   0         0       6,187 (58%)
   T5   top trunk, routing, ECO        rtu_top            ECO            +40.3   0.0      +11.8   4         0       97,029 (74%)
   T6   M7 straps over the partitions  rtu_top            ECO            +66.3   0.0      +12.5   --        0       --
        at 5.4 um (IR 2.57% to 2.28%)
   R1   ``make signoff``, clean        rtu_port           sign-off       +19.5   0.0      +9.1    --        0       6,187 (58%)
        checkout of ``0b7caff``
   R1   the same run                   rtu_top            sign-off       +84.4   0.0      +11.3   --        0       97,072 (74%)
        SIGNOFF PASS at both levels
   REL  release runs at ``d301169``    rtu_port           sign-off       +19.5   0.0      +9.1    --        0       6,187 (58%)
        (``--release``), hand-off
   REL  the same runs                  rtu_top            sign-off       +84.4   0.0      +11.3   --        0       97,072 (74%)
        SIGNOFF PASS at both levels
   E1   flow-hash ECO, three XOR       rtu_port           ECO            -63.3   -849.1   +11.6   --        --      123 added
        levels per bit                                    (flat top)
   E5   two LVT levels, pin buffers,   rtu_port,          ECO            +20.4   0.0      +11.6   --        --      120 + 2 added
        top round on header wires      rtu_top            (flat top)
   R2   ``make signoff`` of the ECO    rtu_port           sign-off       +18.1   0.0      +2.4    --        0       120 added,
        levels, clean checkout of                                                                                   0 moved
        ``de11fa8``
   R2   the same run                   rtu_top            sign-off       +24.5   0.0      +11.3   --        0       2 added,
        SIGNOFF PASS at both levels                                                                                 0 moved
   C1   first compact partition, 97.2  rtu_port_compact   ECO            +7.0    0.0      +11.3   --        0       6,226 (72%)
        um die
   C2   first compact top, M8 and M9   rtu_top_compact    ECO            +10.9   0.0      +12.5   --        0       --
        at 10.8 um (IR 2.60%)
   C6   delay buffers on the egress    rtu_port_compact   ECO            +11.5   0.0      +13.3   --        0       6,231 (72%)
        gates' clocks
   C9   top registers balanced to the  rtu_top_compact    ECO            +32.9   0.0      +12.3   --        0       --
        partitions' mean (IR 1.72%)
   C10  status and configuration       rtu_top_compact    ECO            +21.9   0.0      +13.1   --        0       --
        inputs at -8 ps minimum delay
   C11  slew mended after the last     rtu_top_compact    ECO            +21.9   0.0      +13.1   --        0       79,309 (72%)
        hold repair
   R3   ``make signoff``, clean        rtu_port_compact   sign-off       +17.5   0.0      +12.8   --        0       6,231 (72%)
        checkout of ``c7ec7a8``
   R3   the same run, SIGNOFF PASS at  rtu_top_compact    sign-off       +46.1   0.0      +9.2    --        0       79,309 (72%)
        both compact levels
   R4   ``make signoff-1.1``, clean    rtu_port_eco       sign-off       +18.1   0.0      +2.4    --        0       R2's DEFs
        checkout of ``9e5e76b``
   R4   the same run, SIGNOFF PASS at  rtu_top_eco        sign-off       +24.5   0.0      +11.3   --        0       R2's DEFs
        both ECO levels
   REL2 release runs at ``e0b5082``    rtu_port_compact   sign-off       +17.5   0.0      +12.8   --        0       6,231 (72%)
        (``--release``), hand-off
   REL2 the same runs, SIGNOFF PASS    rtu_top_compact    sign-off       +46.1   0.0      +9.2    --        0       79,309 (72%)
        at both compact levels
   G1   release 2.0 timed at 1.0 ns    rtu_port_1ghz      R3's ECO       -94.4   --       --      --        --      --
        (R3's databases)               rtu_top_1ghz                      -48.3
   G2   synthesis at 1.0 ns, release   rtu_port_1ghz      ECO            +11.6   0.0      +12.2   0         0       6,250 (72%)
        2.0's settings
   G3   top on G2, release 2.0's       rtu_top_1ghz       ECO            +16.3   0.0      +11.3   6         0       --
        settings
   G5   top placement density 0.45     rtu_top_1ghz       ECO            +9.0    0.0      +10.2   2         0       --
   G7   G5, last repair's setup        rtu_top_1ghz       ECO            +15.8   0.0      +10.2   2         0       79,476 (72%)
        margin 15 ps (flat +9.7)
   G8   G7 without rows in the plain   rtu_top_1ghz       global route   -9.2    -15.1    --      5         --      --
        channels (not taken)
   R5   ``make signoff``, clean        rtu_port_1ghz      sign-off       +16.4   0.0      +12.7   0         0       6,250 (72%)
        checkout of ``38749a0``
   R5   the same run, SIGNOFF PASS at  rtu_top_1ghz       sign-off       +20.0   0.0      +12.3   2         0       79,476 (72%)
        both 1 GHz levels
   REL3 release runs at ``37d25ea``    rtu_port_1ghz      sign-off       +16.4   0.0      +12.7   0         0       6,250 (72%)
        (``--release``), hand-off
   REL3 the same runs, SIGNOFF PASS    rtu_top_1ghz       sign-off       +20.0   0.0      +12.3   2         0       79,476 (72%)
        at both 1 GHz levels
   K1   first spare islands            rtu_port_spare     sign-off       +12.1   0.0      +12.6   0         0       --
   K2   mix of the flow-hash fix,      rtu_top_spare      ECO            +26.1   0.0      +12.3   6         0       --
        greedy cover
   K3   partition pins on M3 and M5    rtu_top_spare      ECO            -0.4    -0.4     +12.5   5 after   0       --
        (not taken)
   K4   release 3.0's pins, track      rtu_top_spare      ECO            +22.3   0.0      +13.0   3         0       --
        limit 90% (flat -2.4)
   K5   soft bands before the pin      rtu_top_spare      global route   -25.1   --       --      3         --      --
        edges (not taken)
   K6   islands 6 um off the pin       rtu_top_spare      global route   -46.2   -749.6   --      7         --      --
        edges (not taken)
   K7   islands over every free        rtu_top_spare      ECO            +15.6   0.0      +13.3   2 after   0       --
        place, header margin
   K9   review's mix, track use over   rtu_top_spare      ECO            +19.7   0.0      +12.4   4         0       79,874 (72%)
        the island (flat +12.9)
   R6   ``make signoff``, clean        rtu_port_spare     sign-off       +13.6   0.0      +12.8   0         0       6,349 (74%)
        checkout of ``d2a1036``
   R6   the same run, SIGNOFF PASS at  rtu_top_spare      sign-off       +25.1   0.0      +12.3   4         0       79,874 (72%)
        both spare levels
   REL4 release runs at ``37ef34c``    rtu_port_spare     sign-off       +13.6   0.0      +12.8   0         0       6,349 (74%)
        (``--release``), hand-off
   REL4 the same runs, SIGNOFF PASS    rtu_top_spare      sign-off       +25.1   0.0      +12.3   4         0       79,874 (72%)
        at both spare levels
   X1   router probes on release 3.1's rtu_port_metal     route in       --      --       --      --        0       (scratch
   -X6  partition (not taken but X6)                      memory                                                    copies)
   D0   planning run of the fix, in    rtu_port_metal     global route   +534.2  --       +58.6   --        --      0 added
        memory (changed paths)                                           (fix)            (fix)
   D1   the fix stage as reviewed      rtu_port_metal     sign-off       +13.6   0.0      +12.8   0         0       0 added,
        (flat +11.4)                                                                                                0 moved
   D1   the same run, top kept,        rtu_top_metal      sign-off       +25.1   0.0      +12.3   --        0       0 added,
        timed with the fixed views                                                                                  0 moved
   R7   ``make signoff``, clean        rtu_port_metal     sign-off       +13.6   0.0      +12.8   0         0       6,349 (74%)
        checkout of ``686a12a``
   R7   the same run, SIGNOFF PASS     rtu_top_metal      sign-off       +25.1   0.0      +12.3   --        0       79,874 (72%)
        and SIGNOFF OPEN (top)
   REL5 release runs at ``c2e9a66``    rtu_port_metal     sign-off       +13.6   0.0      +12.8   0         0       6,349 (74%)
        (``--release``), hand-off
   REL5 the same runs, SIGNOFF PASS    rtu_top_metal      sign-off       +25.1   0.0      +12.3   --        0       79,874 (72%)
        and FAIL (top: tool rows)
   R7a  ``make signoff-3.2``, clean    rtu_port_metal     sign-off       +13.6   0.0      +12.8   0         0       R7's DEFs
        checkout of ``bcc1894``
   R7a  the same run, SIGNOFF PASS     rtu_top_metal      sign-off       +25.1   0.0      +12.3   --        0       R7's DEFs
        and SIGNOFF OPEN (top)
   L1   SRAM gates fed for 55 ps       rtu_port_lowpower  ECO            +15.3   0.0      +12.3   0         0       6,353 (74%)
        (25.61 mW)
   L1   the same run                   rtu_top_lowpower   ECO            +21.8   0.0      +8.9    5         0       79,852 (72%)
   L2   SRAM gates fed for 70 ps       rtu_port_lowpower  ECO            +12.8   0.0      +12.5   0         0       6,354 (74%)
   L2   the same run                   rtu_top_lowpower   ECO            +12.3   0.0      +8.7    3         0       --
   L3   ``make signoff`` in the work   rtu_top_lowpower   sign-off       +10.1   0.0      +11.1   --        0       --
        checkout; final spare reach
        missed by two repeaters
   L4   islands over the die margin's  rtu_top_lowpower   ECO            +16.0   0.0      +9.1    2         0       79,815 (72%)
        ring (189 islands)
   R8   superseded: pins moved by      rtu_port_lowpower  sign-off       +13.1   0.0      +11.8   0         0       6,354 (74%)
        the pin placer
   R8   the same run, SIGNOFF PASS     rtu_top_lowpower   sign-off       +14.7   0.0      +11.1   2         0       79,815 (72%)
   REL6 release runs at ``a599c9e``    rtu_port_lowpower  sign-off       +13.1   0.0      +11.8   0         0       6,354 (74%)
        on R8, not released
   REL6 the same runs, SIGNOFF PASS    rtu_top_lowpower   sign-off       +14.7   0.0      +11.1   2         0       79,815 (72%)
   L5   release 3.2's pins             rtu_port_lowpower  ECO            +14.6   0.0      +11.9   0         0       --
   L5   the same run                   rtu_top_lowpower   ECO            +8.4    0.0      +12.1   1         0       --
   R9   ``make signoff``, clean        rtu_port_lowpower  sign-off       +18.0   0.0      +11.5   0         0       6,360 (74%)
        checkout of ``9fdbabf``
   R9   the same run, SIGNOFF FAIL     rtu_top_lowpower   sign-off       -5.0    -9.8     +12.3   1         0       --
        on two header inputs
   L6   last repair at 25 ps           rtu_top_lowpower   ECO            +8.2    0.0      +12.2   1         0       --
   L7   link inputs 15 ps more         rtu_top_lowpower   sign-off       +16.1   0.0      +12.1   1         0       --
        (flat -2.4)
   L8   both (flat +6.8)               rtu_top_lowpower   sign-off       +24.6   0.0      +12.1   1         0       79,849 (72%)
   R10  ``make signoff``, clean        rtu_port_lowpower  sign-off       +18.0   0.0      +11.5   0         0       6,360 (74%)
        checkout of ``3c13a07``
   R10  the same run, SIGNOFF PASS     rtu_top_lowpower   sign-off       +24.6   0.0      +12.1   1         0       79,849 (72%)
        at both low-power levels
   REL7 release runs at ``811ac6a``    rtu_port_lowpower  sign-off       +18.0   0.0      +11.5   0         0       6,360 (74%)
        (``--release``), hand-off
   REL7 the same runs, SIGNOFF PASS    rtu_top_lowpower   sign-off       +24.6   0.0      +12.1   1         0       79,849 (72%)
        at both low-power levels
   S1   synthesis of release 5.0's     rtu_port_8k        synthesis      --      --       --      --        --      13,476 cells
        RTL, outline derived from it
   N1   plan section 19 as reviewed    rtu_port_8k        ECO            +5.1    0.0      +13.7   0         0       --
   N1   the same run, top's registers  rtu_top_8k         ECO            -126.2  -48,194  +11.4   13        0       --
        97 ps after the partitions'
   N8   partition's constraints and    rtu_port_8k        ECO            -6.8    -136.3   +13.1   0         0       9,613 (58%)
        margins (flow margins in WNS)
   N12  top taps per column, channels  rtu_top_8k         sign-off       -29.3   --       +12.3   3         0       --
        11.664 um (port skew 89.7 ps)
   N15  status pins in a band, spare   rtu_top_8k         ECO            +3.0    0.0      +10.5   9         0       146,500 (79%)
        flops on taps of their own
   R11  ``make signoff``, clean        rtu_port_8k        sign-off       +12.6   0.0      +12.3   0         0       9,613 (58%)
        checkout of ``27c98da``
   R11  the same run, SIGNOFF PASS     rtu_top_8k         sign-off       +1.1    0.0      +11.1   9         0       146,500 (79%)
        at both 8k levels
   REL9 release runs at ``b75221a``    rtu_port_8k        sign-off       +12.6   0.0      +12.3   0         0       9,613 (58%)
        (``--release``), hand-off
   REL9 the same runs, SIGNOFF PASS    rtu_top_8k         sign-off       +1.1    0.0      +11.1   9         0       146,500 (79%)
        at both 8k levels
   R10a ``make signoff-4.0`` at        rtu_port_lowpower  sign-off       +18.0   0.0      +11.5   0         0       6,360 (74%)
        ``a806ade``, DEFs as R10's
   R10a the same run, SIGNOFF PASS     rtu_top_lowpower   sign-off       +24.6   0.0      +12.1   1         0       79,849 (72%)
   ==== ============================== ================== ============== ======= ======== ======= ========= ======= ==============

Runs S1 to P3 are recorded in ``trial_netlist.rst``. Runs B1 to B7 of the
partition are in ``rtu_port_backend.rst`` and runs T1 to T6 of the top in
``rtu_top_backend.rst``. Run R1, the whole sign-off of both levels from a
clean checkout, and the release runs (REL) are in ``release.rst``. The
flow-hash ECO runs E1 to E6 are in ``rtu_eco.rst``, and run R2, the whole
sign-off of the ECO levels from a clean checkout (release 1.1), in
``release.rst``. The compact runs C1 to C11 of release 2.0 are in
``rtu_compact.rst``, and run R3, the whole sign-off of the compact levels
from a clean checkout, with its release runs (REL2), in ``release.rst``, as
is run R4, which rebuilt and signed off release 1.1 from the release 2.0
checkout. The 1 GHz runs G1 to G8 of release 3.0 are in ``rtu_1ghz.rst``,
and run R5, the whole sign-off of the 1 GHz levels from a clean checkout,
with its release runs (REL3), in ``release.rst``. The spare runs K1 to K9 of
release 3.1 are in ``rtu_spare.rst`` (K8 is K9 with the track use taken at
the worst gcell), and run R6, the whole sign-off of the spare levels from a
clean checkout, with its release runs (REL4), in ``release.rst``. The router probes X1 to
X6, the planning run D0 and the fix run D1 of release 3.2 are in
``rtu_metal.rst``, and run R7, the whole sign-off of the metal-fix levels
from a clean checkout, with its release runs (REL5), in ``release.rst``.
The changed paths of D0 are the planning run's estimates. The compact, 1 GHz and spare runs' area
is the design area after the final ECO. The compact runs' global-route
overflow is not tabulated: in R3 the partition's global route ended with no
overflow and the top's 4 tracks over, which detailed routing cleared with no
violation (an earlier version of this table gave 4 tracks for both). The
1 GHz and spare runs' overflow is the global route's final count before
repair on the routes, or after it where marked (R6: 4 before, 13 after).
The answers to the surviving mutants are in ``mutant_survivors.rst``. The
sign-off figures of runs R1, R2, R3, R5, R6, R7 and R10 are in ``signoff.csv``.
The SRAM gate checks, the function checks F1 and F2, the top probes P1 to
P14 on release 3.1 and the layout runs L1 to L4 of release 4.0 are in
``rtu_lowpower.rst``, and runs R8 to R10, the whole sign-offs of the
low-power levels from clean checkouts, with the release runs (REL6 on R8,
not released, and REL7 on R10), in ``release.rst``; run R7a, release 3.2 rebuilt from a checkout of release
4.0's work, is in ``rtu_lowpower.rst``, section 6. L3's top overflow was not
kept (its build was laid out again as L4). Synthesis S1, the trunk probes H1
to H8 and the layout runs N1 to N15 of release 5.0 are in ``rtu_8k.rst``
(N8's WNS is counted with the partition's flow margins), and run R11, the
whole sign-off of the 8k levels from a clean checkout, with its release runs
(REL9) and run R10a, release 4.0 rebuilt from release 5.0's checkout, in
``release.rst``, sections 29 to 31. The sign-off figures of R11 are in
``signoff.csv``. Run R7b, the frozen check of release 3.2's top tried again,
is in ``release.rst``, section 32, and the link-array proof runs J1 to J9
of top survivors 0 and 24 in ``mutant_survivors.rst``, section 12.
