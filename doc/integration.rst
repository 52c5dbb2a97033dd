..
   ===========================================================================
   integration.rst : placing and connecting the unit in the chip
   ===========================================================================

###########################
Altais-RTU integration
###########################

1. Unit
=======

Altais-RTU is a hard block of about 488 x 276 um that serves eight ports of the
switch. It holds eight port partitions of one layout in two rows of four, and
the shared logic in a central channel between the rows. The chip carries eight
units, numbered 0 to 7, which are joined in a ring by their status ports. Unit
``u`` serves switch ports ``8u`` to ``8u + 7``.

The ports, formats, registers and their timing are specified in Altais-RTU
interface, and the floorplan, clocking and budgets of the block are derived in
Altais-RTU plan.

2. Hand-off views
=================

``make handoff`` collects the views of both levels into
``build/handoff/LEVEL/``, ``rtu_top`` for placement in the chip and
``rtu_port`` for analysis inside it, from the routed layouts and the level's
last whole sign-off run. It hands off release 2.0, the compact levels of
section 16, and ``make handoff RELEASE=1.1`` and ``make handoff RELEASE=1.0``
hand off the earlier releases. The views keep the names ``rtu_top`` and
``rtu_port`` in every release. It fails when a view is missing or empty, or when
that sign-off run did not read the very DEF and GDS handed off. None of these
files is committed; they are rebuilt from the repository.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - View
     - File
     - Contents and how it is made
   * - GDS
     - ``LEVEL.gds``
     - the routed layout with the kit's cell layouts, merged by KLayout; the
       top's holds the partition's own signed-off GDS eight times. The SRAM
       macros are empty cells of their LEF size, to be filled by the macro
       provider's layout.
   * - LEF
     - ``LEVEL.lef``
     - abstract with every signal pin, obstructions on every layer it uses,
       and the supply pins: ``rtu_port`` with its 912 signal pins on M5 and
       VDD and VSS on M6; ``rtu_top`` with its 3,229 signal pins on M4 to M7
       and VDD and VSS on M9
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing abstract of the ports in the ``func`` mode, from the routed
       layout and its extraction, the built clock tree (propagated clocks),
       and no port driver cell, so that no driver delay is counted into the
       arcs; one corner a session (SS 0.63 V 100 C, TT 0.70 V 25 C, FF
       0.77 V 0 C). The top's is written with its partitions' routed views.
   * - Netlist
     - ``LEVEL.v``
     - the final Verilog netlist after the ECO stage, scan chains stitched;
       the top's instantiates ``rtu_port``, whose netlist is
       ``rtu_port/rtu_port.v``
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - the extraction that the sign-off run timed (one set of RC rules serves
       both corners)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as delivered: clocks, port budgets, a
       ``BUFx4_ASAP7_75t_R`` driver on inputs and 10 fF on outputs, 5% on-chip
       variation, 10% on the typical-only SRAMs, every exception with its
       reason
   * - Vt report
     - ``LEVEL_vt.txt``
     - cells of the final netlist by threshold voltage, the RVT share, and no
       SLVT instance
   * - Spare list
     - ``LEVEL_spares.csv``
     - release 3.1: every spare cell and tie cell (instance, cell, threshold,
       placement origin in um, island, kind), from the routed DEF by
       ``scripts/spare_list.py``
   * - Sign-off
     - ``signoff_verdict.txt``
     - the verdict and figures of the sign-off run behind the views

The SRAM macros have typical views only, which sign-off derates by 10%. Timing
in the Liberty abstracts that passes through a macro rests on these views and
is an estimate.

3. Pins and budgets
===================

The interfaces are grouped by edge as below. The external delays are those of
the ``func`` mode, counted from the mean clock arrival at the unit's
port registers.

=================  =========================  ====================  ======  ========
Edge               Ports                      Partner               Pins    External
=================  =========================  ====================  ======  ========
South              ``hdr_*``, ``cred_*``,     link layers           1,440   500 ps
                   ``tx_*``
North              ``dec_*``, ``enq_*``       crossbar scheduler    704     550 ps
West               ``stat_w_in``,             unit ``u`` - 1        448     600 ps
                   ``stat_w_out``
East               ``stat_e_in``,             unit ``u`` + 1        448     600 ps
                   ``stat_e_out``
West               ``cfg_*``                  configuration source  35      450 ps
West               ``unit_id``                strap                 3       500 ps
West               ``scan_en``, ``scan_in``,  test controller       147     4.0 ns
                   ``scan_out``                                             (shift)
South-west corner  clocks and resets          clock spine, resets   4
=================  =========================  ====================  ======  ========

The 3,229 signal pins are on M4 to M7 at the edges named, and the LEF gives
each pin's place.

The external delay is the part of the cycle that belongs to the chip. For an
input, the chip's launching register and route must deliver the signal within
it. For an output, the chip's route and the setup of its capturing register
must fit within it. The minimum external delay is zero, so a chip path into
the unit must not change before the mean clock arrival at the port registers.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a load of
10 fF, and a weaker driver or a larger load must be checked against the
Liberty abstract.

``tx_ready`` and ``dec_ready`` act inside the unit in the cycle of the
transfer. They must be driven from a register near the edge, because the unit
needs the rest of the cycle after the external delay.

4. Clocks
=========

``core_clk`` (900 MHz) and ``tick_clk`` (100 MHz) enter at the south-west
corner, where the chip's clock spine ends. ``tick_clk`` comes from the chip
reference and is asynchronous to ``core_clk``, so the two need no balancing. In
the ``shift`` mode both clocks run at 100 MHz.

The unit's tree runs from the ``core_clk`` pin at the south-west corner,
where the chip's spine is expected to end, along the central channel to the
eight partition clock pins, and on through each partition's own tree. The
insertion and skew below are measured flat over both levels' routed netlists
and extractions (``make clock-report``, run R1).

.. table:: Clock insertion of ``core_clk`` (run R1, flat)

   ===================================== ============ ============ ============
   Figure                                SS           FF           Budget
   ===================================== ============ ============ ============
   Root to the partition clock pins      315.3 ps     200.1 ps     330 ps
   Skew between partition clock pins     0.4 ps       1.5 ps       30 ps
   Insertion over all 36,343 flops       519.4 ps     313.4 ps     600 ps
   Skew over all 36,343 flops            48.7 ps      26.3 ps      100 ps
   Partition pin to its flops            166.6 ps     96.9 ps      220 ps
   ===================================== ============ ============ ============

The chip's tree must balance the registers of the link layers, the crossbar
scheduler and the neighbouring units against this insertion, because the port
budgets of section 3 are counted from the clock arrival at the unit's port
registers. The Liberty abstract gives that arrival. ``tick_clk`` has its own
small tree of three flops near the corner.

5. Resets
=========

``core_rst_n`` and ``tick_rst_n`` are asynchronous and active low. Each passes
a two-flop synchronizer inside the unit, and the flops are then reset
synchronously. The clock of a reset must therefore run while the reset is
asserted, and the reset must be held for at least 8 cycles of that clock. The
two resets can be asserted and released independently, in either order.

A core reset keeps the forwarding tables and group tables and returns the
configuration registers to their reset values, so the registers must be
written again after it (section 10). The ready outputs rise within 8 cycles
after the synchronized reset ends. A tick reset stops the time base and
nothing else. Both cases are specified in Altais-RTU interface, section 2.

While a unit is in core reset, its status outputs are zero. Its neighbours then
see a credit of zero for its own ports and for the units whose status it
forwards, and their adaptive choices prefer other candidates until the reset
ends.

6. Unit number
==============

``unit_id`` is a static 3-bit input that is tied at the chip to the unit's
number, 0 to 7. The number must follow the ring of section 7, with unit
``u`` + 1 (modulo 8) on the east side of unit ``u``. ``unit_id`` may change
only while the unit is in core reset.

7. Status ring
==============

The eight units exchange port status over a ring that carries status in both
directions. The buses are connected bit for bit, without logic between the
units, with unit numbers taken modulo 8.

===============================  ===============================  =======
From                             To                               Width
===============================  ===============================  =======
``stat_e_out`` of unit ``u``     ``stat_w_in`` of unit ``u`` + 1  256
``stat_w_out`` of unit ``u``     ``stat_e_in`` of unit ``u`` - 1  192
===============================  ===============================  =======

Unit 7's ``stat_e_out`` thus goes to unit 0's ``stat_w_in``, and unit 0's
``stat_w_out`` to unit 7's ``stat_e_in``. The contents of each bus are given in
Altais-RTU interface, section 8.1.

Both ends of a ring link are this unit, and each keeps 481 ps of the cycle for
its own path (1,111 ps less the 600 ps budget and the 30 ps uncertainty). The
wire between two neighbouring units therefore gets 1,111 - 30 - 481 - 481 =
119 ps, and any clock skew between the two units comes out of it. With direct
wiring, the status of a unit ``d`` hops away arrives about ``2d`` cycles late.
Each register added between units adds one cycle a hop.

8. Link layer
=============

The link layer of each port must meet the obligations below.

* Headers are offered on ``hdr_valid`` and ``hdr_data`` and taken when
  ``hdr_ready`` is high. ``hdr_ready`` is low for one cycle for each table word
  written to the port's partition.
* ``cred_level`` reports the link layer's credit level, which the unit passes
  to the other units in the port's status byte.
* ``cred_vl_ready`` is a permission with a skid of two packets. After a VL's
  bit falls, the unit may still offer two transmissions of that VL, and the
  link layer must take them. The bit must therefore fall while the link layer
  still has room for two packets of the VL.
* ``tx_ready`` must not wait for a VL's credit. Discards (``tx_drop`` high)
  need no credit, and their buffers are freed without a transmission.
* A core reset loses the descriptors in the egress queues and the headers
  inside the unit without a transfer. The buffer manager must release their
  buffers on the same reset.

The transmit rules are given in Altais-RTU interface, section 7.3.

9. Crossbar scheduler
=====================

The crossbar scheduler must meet the obligations below.

* A route decision is offered on ``dec_*`` and taken when ``dec_ready`` is
  high. Decisions of a port leave in the order of its headers. A decision with
  ``dec_drop`` set carries port zero, and its packet must be dropped and its
  buffer freed.
* Holding ``dec_ready`` low fills the port's decision FIFO, after which
  ``hdr_ready`` stays low.
* An enqueue is taken when ``enq_valid`` and the ``enq_ready`` bit of its VL
  are both high. An enqueue that has not been taken can be withdrawn or
  changed. With one entry left for a VL, its bit may fall for a cycle after
  each enqueue.
* Each descriptor that is taken leaves the unit once on ``tx_*``, as a
  transmission or a discard, unless a core reset intervenes.

The enqueue rules are given in Altais-RTU interface, section 7.2.

10. Configuration
=================

The tables and settings are written over the configuration stream, in packets
of a header word and data words. The registers can only be written, so the
chip must keep its own copy of what it wrote. A typical bring-up starts when
both resets have ended and ``cfg_ready`` is high, and is as follows, with the
header words built as in Altais-RTU interface, section 11.1.

====  ===================  ==============  ==============  ===================
Step  Target               Mask            Header word     Data words
====  ===================  ==============  ==============  ===================
1     LFT rows             0xFF            ``0x1FF00000``  2,048, two a row,
                                                           bits 31:0 first
2     group words          0xFF            ``0x2FF00000``  256
3     SL-to-VL map         0xFF            ``0x3FF00000``  16
4     head-of-queue limit  0xFF            ``0x4FF00000``  8, one a VL
5     lifetime limit       0xFF            ``0x5FF00000``  8, one a VL
6     ``threshold``        ignored         ``0x80000000``  1
7     ``decay_shift``      ignored         ``0x90000000``  1
8     ``penalty``          ignored         ``0xA0000000``  1
9     ``prescale``         ignored         ``0xB0000000``  1, only if not 7
====  ===================  ==============  ==============  ===================

The sequence holds about 2,350 words and takes at least that many cycles
(2.6 us) at one word a cycle. Headers accepted 32 cycles or more after the
last word use the new entries (Altais-RTU interface, section 11.3). Ports can
be given their own SL-to-VL map or limits by writing them with a mask of one
bit.

After a core reset the tables are kept, and steps 3 to 9 are repeated. After
a scan test every step is repeated (Altais-RTU interface, section 13). A table
word written during traffic takes one lookup slot in each partition of its
mask, and a lookup sees either the whole old or the whole new entry.

11. Power
=========

The unit has one supply pair, VDD and VSS. The top's M8 and M9 mesh carries
power to the whole block and feeds the partitions' grids at their M6 pins.
The chip must place VDD and VSS bumps over the unit on a regular grid, each
supply 50 um apart, and the unit's IR analysis feeds the mesh at source
points spread over each bump's 16 um pad on the M9 straps (360 VDD and 280 VSS
points, ``signoff/rtu_top.toml``).

The static IR-drop limit of the unit is 3% per rail below the bumps, shared
between the levels as below. The drop above the bumps belongs to the chip.

.. table:: Supply pins and static IR drop (run R1)

   ============ ============== ========= ============ ============ ==========
   Level        Supply pins    Share     VDD drop     VSS drop     Power
   ============ ============== ========= ============ ============ ==========
   ``rtu_top``  M9 straps      2.5%      2.29%        2.34%        305.4 mW
   ``rtu_port`` M6, 20 shapes  0.5%      0.37%        0.36%        37.0 mW
   Unit                        3.0%      2.66%        2.70%
   ============ ============== ========= ============ ============ ==========

The unit's drop is the sum of the two levels' figures, an upper bound, since
the partitions' worst points need not lie under the top's.
Power is that of the testbench's workload at TT. Most of it (296 mW at the top,
including the partitions) is the SRAM macros' power from their typical views,
so both power and drop are estimates. The forwarding-table strips along the
north and south edges run at about twice the unit's average power density.

12. Scan
========

The unit has 73 scan chains on ``scan_in[72:0]`` and ``scan_out[72:0]``:
eight for each partition, eight for the top's ``core_clk`` logic and one for
its ``tick_clk`` logic. No chain mixes clocks, and none ends on a
synchronizer's first stage. The bit assignment is given in Altais-RTU
interface, section 13. The lengths below are those that ``make scan-sim``
finds by shifting through the final netlists and checks against the flops and
inverters traced in them.

==============================  ============  ========  =======  ==========
Chains                          Clock         Count     Length   Inverts
==============================  ============  ========  =======  ==========
``8p`` (partition ``p``, 0)     ``core_clk``  8         503      yes
``8p + 1`` to ``8p + 7``        ``core_clk``  56        504      no
64 (top)                        ``core_clk``  1         511      yes
65 to 71 (top)                  ``core_clk``  7         512      no
72 (top)                        ``tick_clk``  1         3        yes
==============================  ============  ========  =======  ==========

Every scan flop is an ``SDFH`` cell, whose output inverts, so a chain with an
odd number of flops inverts. ``scan_en`` is high only in the ``shift`` mode,
and is also the test enable of the clock gates. In shift both clocks run at
100 MHz, and every scan port has an external delay of 4.0 ns. The longest
chain holds 512 flops and loads in 5.12 us.

13. Macros
==========

Each partition holds six SRAM macros of the platform, 48 in the unit. The
design relies on the behaviour below, which the project's own models give
(``macros/``) and which every simulation uses. The models are pessimistic
where a macro leaves its output undefined, so that no simulation passes on
behaviour the macro does not promise.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Macro
     - Count
     - Use
     - Behaviour relied on
   * - ``fakeram_256x64``
     - 4 a partition
     - forwarding-table banks, one read or one write a cycle
     - a read returns the word on the next edge's output; a write stores the
       whole word. The read data is unknown after an edge with ``ce_in`` low
       or with ``we_in`` high; no testbench run consumes it then
       (``make bench-sim``, four states).
   * - ``fakeram7_256x32``
     - 1 a partition
     - group table
     - as above, 32 bits wide
   * - ``fakeregfile_128x64``
     - 1 a partition
     - egress descriptor array, one read and one write port on
       ``core_clk``
     - a write stores the bits that ``wmask_in`` selects; a read returns the
       word on the next edge. The read data is unknown after an edge with
       ``ren_in`` low and after a read of the address written at the same
       edge; no testbench run consumes it then (``make bench-sim``, four
       states).
   * - all
     -
     - timing
     - typical views only, derated by 10% at every corner: figures through
       the macros are estimates, to be confirmed on the macro provider's
       views

14. Known weaknesses
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Weakness
     - Effect and status
   * - Flow hash tie-break of release 1.0 (review F5)
     - Release 1.0 starts the tie-break at ``h[1:0]``, so only bits 1:0 of
       each hashed byte reach it, and flows whose ``dest_qp`` differ only in
       bits 2 to 7 of a byte always take the same candidate in a tie.
       Release 1.1 folds every bit into the index (section 15).
   * - Header timing of release 1.1
     - The header bits that release 1.0 left unread are timed from release
       1.1 on. Flat timing gives them 20.4 ps of setup slack at SS, the least
       margin of the unit's functional paths after the ECO.
   * - SRAM figures on typical views
     - Setup and hold through the 48 macros, and their share of power and IR
       drop, rest on typical-only views with a 10% derate; these figures are
       estimates.
   * - Surviving mutants
     - Four mutants of the sign-off mutation run survive at the top: two
       that load the egress next-entry register more often, and two that
       enable an SRAM on cycles whose read is never used. Each changes only
       a macro's pins while its result is unused, so no test at the ports
       sees it, and the equivalence checker, which compares macros at their
       pins, cannot prove it. A lockstep run of the testbench found no
       output difference. The partition's survivor (``e3_valid`` without
       its reset) is proved equal from reset (``make mutant-proofs``).

15. Release 1.1
===============

Release 1.1 changes the flow hash's tie-break index to
``g = h[1:0] ^ h[3:2] ^ h[5:4] ^ h[7:6]`` (Altais-RTU interface, section
6.3), so that every flow-field bit reaches it. It was made as an ECO on the
routed layouts of release 1.0, and its changes for the chip are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change from release 1.0
   * - Function
     - adaptive decisions in a tie follow the new index; every other rule of
       the interface is unchanged
   * - Partition layout
     - 120 cells added: 56 buffers at the header pins that release 1.0 left
       unread, 56 fold gates and 8 hold buffers. No cell of release 1.0 moved
       or changed, and pins, pin order, outline and clock tree are those of
       release 1.0.
   * - Top layout
     - 2 cells added: a buffer and a hold buffer on header wires that release
       1.0 never timed. Pins, outline, clock tree and every other cell are
       those of release 1.0.
   * - Hand-off views
     - new GDS, netlist, SPEF and Liberty of both levels; the LEFs keep their
       pins and outline
   * - Pins, clocks, power
     - unchanged: the tables of sections 3 to 12 hold for both releases

16. Release 2.0
===============

Release 2.0 has release 1.1's function, ports, registers and port budgets,
laid out anew in smaller outlines (Altais-RTU plan, section 14). Sections 3
to 13 hold for it except where the table below says otherwise. The figures
are those of run R3 (runs/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.1
     - Release 2.0
   * - Unit outline
     - 488 x 276 um (134,688 um2)
     - 444.8 x 254.88 um (113,370.6 um2)
   * - Unit pins
     - 3,229 signal pins on the edges of section 3, M4 to M7
     - the same pins on the same edges and layers, closer together on the
       shorter edges; the LEF gives each pin's place
   * - Partition abstract
     - 108 x 108 um
     - 97.2 x 97.2 um
   * - Partition pins
     - 912 signal pins on the north edge, M5, 96 nm apart, from 2.0 to
       105.9 um; ``stat_copy`` from 28.0 to 80.0 um
     - the same pins and pitch from 2.0 to 95.1 um; ``stat_copy`` from
       22.7 to 74.5 um, the clock at 48.6 um
   * - Partition supply pins
     - VDD and VSS on M6
     - VDD and VSS on M6, 19 shapes each
   * - Supply bumps
     - each net 50 um apart, VDD from (19, 13) um, 60 VDD and 45 VSS bumps
     - each net 50 um apart, VDD from (10, 10) um and VSS from (35, 35) um,
       45 bumps each, 540 VDD and 520 VSS feed points
   * - Top mesh
     - M8 and M9 at 10.8 um
     - M8 and M9 at 5.4 um, M7 over the partitions at 4.32 um
   * - Port budgets
     - section 3
     - unchanged
   * - Hand-off views
     - ``make handoff RELEASE=1.1``
     - ``make handoff``, with the same file names

The clock enters at the same corner. Its insertion and skew at the partition
pins and over every ``core_clk`` flop are given below (``make clock-report``,
run R3).

.. table:: Clock insertion of ``core_clk`` in release 2.0 (run R3, flat)

   ===================================== ============ ============ ============
   Figure                                SS           FF           Budget
   ===================================== ============ ============ ============
   Root to the latest partition pin      297.5 ps     186.4 ps     330 ps
   Skew between partition clock pins     3.3 ps       2.3 ps       30 ps
   Insertion over all 36,343 flops       505.5 ps     307.8 ps     600 ps
   Skew over all 36,343 flops            61.1 ps      41.8 ps      100 ps
   ===================================== ============ ============ ============

Behind its clock pin, the partition's registers are clocked 176.3 ps later
on the mean at SS (127.5 ps at TT, 100.4 ps at FF), and spread over 41.9 ps
at SS (sign-off ``clocks``, run R3), against 166.8 ps and 24.4 ps in release
1.1. They spread further because the egress clock gates whose enables come
from ``tx_ready`` get delay buffers on their clocks. The Liberty abstract's
clock-tree path gives the latest of them, and the top balances its own
registers to the partitions' mean; an integrator who times the partition
from its abstract alone sees the latest arrival, not the mean.

The static drop of each level, with the same shares as before, is given
below (sign-off ``ir``, run R3).

.. table:: Static IR drop in release 2.0 (run R3)

   ============ ============== ========= ============ ============ ==========
   Level        Supply pins    Share     VDD drop     VSS drop     Power
   ============ ============== ========= ============ ============ ==========
   ``rtu_top``  M9 straps      2.5%      1.72%        1.48%        306.6 mW
   ``rtu_port`` M6, 19 shapes  0.5%      0.31%        0.30%        37.2 mW
   ============ ============== ========= ============ ============ ==========

The top's drop is at the partitions ``u_port_7`` (VDD) and ``u_port_1``
(VSS), with each partition at the 37.15 mW of its own sign-off run, fed from
the 540 VDD and 520 VSS points under the bumps; the partition's is at the
egress link array. Release 1.1 dropped 2.29% and 2.35% at the top and 0.37%
and 0.36% in the partition. The two add up to at most 2.03%, inside the 3%
of the unit.

17. Release 3.0
===============

Release 3.0 is release 2.0 at 1 GHz: the same function, ports, registers,
outlines, pins and cycle behaviour, with ``core_clk`` at 1.0 ns (Altais-RTU
plan, section 15). Sections 3 to 13 and 16 hold for it except where this
section says otherwise. The figures are those of run R5 (runs/README.rst).

The unit's ports are constrained as in section 3, with the external delays
at the same share of the cycle. The table gives what is left for the unit.

.. table:: Port budgets of release 3.0 (``func``, SS)

   ================  ============  ==========  ==========  =================
   Group             Edge          External    Left        Release 2.0 left
   ================  ============  ==========  ==========  =================
   Link layer        south         450 ps      520 ps      581 ps
   Crossbar          north         495 ps      475 ps      531 ps
   Status ring       west, east    540 ps      430 ps      481 ps
   Configuration     west          405 ps      565 ps      631 ps
   Unit number,      west          450 ps      520 ps      581 ps
   scan (func)
   Every port        all, shift    4.0 ns      5.97 ns     5.97 ns
   ================  ============  ==========  ==========  =================

The minimum external delay stays zero, inputs are still driven by a
``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF. ``tick_clk`` and scan shift
run at 100 MHz as before, and the resets and the tick crossing keep their
1 ns bounds, now one ``core_clk`` cycle.

The partition's own budgets follow the top's (plan, section 15.3), and its
timing views (``make handoff``) are written from them.

.. table:: Partition budgets of release 3.0

   ==================================================  ==========  ===========
   Partition ports                                     Delay       Left
   ==================================================  ==========  ===========
   Link layer, registered                              550 ps      420 ps
   Crossbar, registered                                595 ps      375 ps
   Status, choice, time base, write bus, reset         540 ps      430 ps
   Scan inputs and outputs                             720 ps      250 ps
   ``tx_ready``, ``dec_ready``                         670 ps      300 ps
   ==================================================  ==========  ===========

The ready inputs keep 300 ps inside the partition, so the top's route from
its port to the partition pin must stay within 220 ps (``tx_ready``) and
175 ps (``dec_ready``). R5's routes take at most 132.5 ps and 88.0 ps. A
partition placed in another unit gets the same budgets only with routes of
that length.

The clock tree is release 2.0's. Its figures at 1.0 ns are given below
(``make clock-report``, run R5).

.. table:: Clock insertion of ``core_clk`` in release 3.0 (run R5, flat)

   ===================================== ============ ============ ============
   Figure                                SS           FF           Budget
   ===================================== ============ ============ ============
   Root to the latest partition pin      295.9 ps     186.2 ps     330 ps
   Skew between partition clock pins     2.8 ps       2.4 ps       30 ps
   Insertion over all 36,343 flops       503.7 ps     307.7 ps     600 ps
   Skew over all 36,343 flops            63.8 ps      43.9 ps      100 ps
   ===================================== ============ ============ ============

Behind its clock pin the partition's registers are clocked 169.3 ps later on
the mean at SS (97.7 ps at FF) and spread over 43.5 ps (sign-off
``clocks``), against 176.3 ps and 41.9 ps in release 2.0.

Power and drop rise with the clock, and leakage a little with the LVT cells
(sign-off ``power`` and ``ir``, run R5).

.. table:: Power and static IR drop in release 3.0 (run R5, workload at TT)

   ============ ========= ============ ============ ============ ============
   Level        Share     VDD drop     VSS drop     Power        Leakage
   ============ ========= ============ ============ ============ ============
   ``rtu_top``  2.5%      1.91%        1.64%        340.2 mW     6.25 mW
   ``rtu_port`` 0.5%      0.34%        0.34%        41.18 mW     0.78 mW
   ============ ========= ============ ============ ============ ============

The unit's power includes its eight partitions. Their leakage is almost all
the SRAMs' (typical views, 0.77 mW a partition): the logic leaks about
5 uW a partition at TT, and about 7 times that at SS. The two drops add up
to at most 2.25%, inside the 3% of the unit. The supply bumps, feed points
and meshes are release 2.0's.

The Vt mix of the final netlists is given below (``make vt-report-final``).
No SLVT cell is used.

.. table:: Cells by threshold voltage in release 3.0 (run R5)

   ============ ============ ============ ============ ==================
   Level        RVT          LVT          RVT share    Release 2.0
   ============ ============ ============ ============ ==================
   ``rtu_port`` 14,607       2,177        87.0%        91.1%
   ``rtu_top``  18,057       9,170        66.3%        69.6%
   ============ ============ ============ ============ ==================

Hold at FF is +12.7 ps in the partition, +12.3 ps at the top and +12.7 ps in
flat timing (release 2.0: +12.8, +9.2 and +13.1 ps). The worst hold paths
of both levels run between registers, in the decision FIFO of the partition
and in the configuration decoder of the top, and the inputs are repaired
against a minimum external delay of zero with a margin of their own (plan,
sections 14.4 and 15.6). An integrator who adds delay before a partition pin
or a top input gains hold and loses setup one for one.

``make handoff`` builds release 3.0's views with the file names of section
2, the functional constraints among them being the 1.0 ns ones
(``constraints/rtu_port_1ghz_func.sdc`` and ``rtu_top_1ghz_func.sdc``) under
the names ``rtu_port_func.sdc`` and ``rtu_top_func.sdc``; ``make handoff
RELEASE=2.0`` builds release 2.0's.

18. Release 3.1
===============

Release 3.1 is release 3.0 laid out again with spare cells at both levels
(Altais-RTU plan, section 16), so that a later functional fix can be made in
metal alone. Function, ports, registers, outlines, pins, constraints, port
budgets and cycle behaviour are release 3.0's, and sections 3 to 13, 16 and
17 hold for it except where this section says otherwise. The figures are
those of run R6 (runs/README.rst).

The partition's abstract is unchanged: the same 97.2 um square with its 912
signal pins on M5 in release 3.0's places and order, and its supplies on M6.
The top's abstract keeps its 3,229 signal pins. Only the contents change.

.. table:: Spare cells of release 3.1 (run R6)

   ============ ========= ========= ======== ======== ========= ==============
   Level        Islands   Spares    Flops    Tie      Share of  Farthest from
                                             cells    cells     a logic cell
   ============ ========= ========= ======== ======== ========= ==============
   ``rtu_port`` 29        696       29       29       3.9%      16.4 um (gate),
                                                                15.7 um (flop)
   ``rtu_top``  217       4,123     217      217      12.9%     16.6 um (gate),
                                                                15.5 um (flop)
   ============ ========= ========= ======== ======== ========= ==============

Each spare gate has its inputs on its island's tie-low net and its output
open, and each spare flop its data input tied low, its scan enable on
``scan_en``, its clock on an ungated leaf of ``core_clk`` and its scan input
and output in a chain. In function mode the spares hold constant values and
drive nothing, so the unit's behaviour at its ports is release 3.0's, and
both netlists are proved equal to the RTL with them in. In shift mode the
chains are longer: the partition's eight chains hold 505 to 510 flops
(4,060 in all, 29 of them spares), and the top's eight ``core_clk`` chains
521 to 578 (the top's ``tick_clk`` chain is unchanged). A test program must
take the new lengths from the hand-off netlist. ``make handoff`` writes a
spare list of each level (``LEVEL_spares.csv``: instance, cell, threshold,
placement origin in um, island and kind) for the next fix; a fix on the
partition lands in all eight instances.

The spare flops add 29 clock sinks to each partition and 217 to the top,
36,792 in all. The clock figures at 1.0 ns are given below (``make
clock-report``, run R6).

.. table:: Clock insertion of ``core_clk`` in release 3.1 (run R6, flat)

   ===================================== ============ ============ ============
   Figure                                SS           FF           Budget
   ===================================== ============ ============ ============
   Root to the latest partition pin      306.6 ps     192.5 ps     330 ps
   Skew between partition clock pins     3.5 ps       3.2 ps       30 ps
   Insertion over all 36,792 flops       514.6 ps     313.1 ps     600 ps
   Skew over all 36,792 flops            60.8 ps      41.9 ps      100 ps
   ===================================== ============ ============ ============

Behind its clock pin the partition's registers are clocked 171.7 ps later on
the mean at SS and spread over 47.2 ps (sign-off ``clocks``), against
169.3 ps and 43.5 ps in release 3.0.

The spares' inputs are constant, so they cost only leakage and the spare
flops' clock pins. Power and drop are release 3.0's within the report's
precision (sign-off ``power`` and ``ir``, run R6).

.. table:: Power and static IR drop in release 3.1 (run R6, workload at TT)

   ============ ========= ============ ============ ============ ============
   Level        Share     VDD drop     VSS drop     Power        Leakage
   ============ ========= ============ ============ ============ ============
   ``rtu_top``  2.5%      1.91%        1.64%        341.8 mW     6.25 mW
   ``rtu_port`` 0.5%      0.34%        0.34%        41.28 mW     0.78 mW
   ============ ========= ============ ============ ============ ============

The unit's figures include its eight partitions (release 3.0: 340.2 mW and
41.18 mW).

Setup at SS is +13.6 ps in the partition, +25.1 ps at the top and +12.9 ps
in flat timing, and hold at FF +12.8 ps, +12.3 ps and +12.4 ps. The
partition's header inputs keep 20 ps more inside the partition than its
budget asks (plan, section 16.6), because flat timing reads them about
40 ps worse than the partition alone; a partition placed in another unit
gets that margin too. The threshold voltages are given below (``make
vt-report-final``).

.. table:: Cells by threshold voltage in release 3.1 (run R6)

   ============ ============ ============ ============ ==================
   Level        RVT          LVT          RVT share    Release 3.0 share
   ============ ============ ============ ============ ==================
   ``rtu_port`` 15,568       2,190        87.7%        87.0%
   ``rtu_top``  21,343       10,610       66.8%        66.3%
   ============ ============ ============ ============ ==================

``make handoff`` builds release 3.1's views with the file names of section
2, the 1.0 ns constraints of release 3.0 among them, and the spare lists;
``make handoff RELEASE=3.0`` builds release 3.0's.

19. Release 3.2
===============

Release 3.2 changes the queue depth in bits 3:0 of each port's status byte:
it is the number of stored descriptors divided by 8 and rounded up (section
7.6 of the Altais-RTU interface), where releases 1.0 to 3.1 round it down.
Everything else at the ports is release 3.1's, and section 18 holds for it
except where this section says otherwise. The figures are those of run R7
(runs/README.rst).

At the ports the change shows in the status bytes that the unit sends on
``stat_e_out`` and ``stat_w_out`` (bits 63:0 carry this unit's eight ports)
and in the route decisions. A port with 1 to 7 stored descriptors reports
depth 1 instead of 0, so among candidates of equal credit an idle port now
wins against it for every flow; in release 3.1 the tie-break index ``g``
chose. Units of release 3.2 and earlier releases can share a ring, because
the byte's format is unchanged, but a unit of an earlier release still
reports the rounded-down depth of its own ports, and decisions between its
ports and others then weigh their depths on different scales.

The fix was made in metal alone on release 3.1's routed databases. For chip
integration:

.. table:: What changes for chip integration in release 3.2

   ================================  ==============================================
   Item                              Release 3.2 against release 3.1
   ================================  ==============================================
   Masks to be made again            M1, V1, M2, V2, M3, V3 and M4, inside each
                                     partition (``doc/metal_masks.txt``); the base
                                     layers and M5 to M9 are unchanged
   Partition LEF, pins, outline      unchanged: the LEF is byte-identical
   Top LEF, pins, outline, netlist   unchanged: the top's own layout and netlist
                                     are release 3.1's byte for byte
   Partition Liberty views           regenerated; arcs within 1.6 ps of release
                                     3.1's, from the extraction beside the fix
   Constraints, clocks, budgets      unchanged (1.0 ns)
   Scan chains                       unchanged: no spare flop is used
   Cells                             0 added, removed, resized or moved at either
                                     level; 10 spares of the partition used
   ================================  ==============================================

The fix takes ten spare gates of the partition's island 25 (two AND2, two
OR2, three XOR2, an XNOR2, a NOR2 and an inverter, six RVT and four LVT)
and leaves 686 spares in 29 islands for the next fix. ``make handoff``
marks them in the spare list (``rtu_port_spares.csv``, column ``use``) and
writes each level's masks (``LEVEL_masks.txt``).

.. table:: Timing, clock, power and drop in release 3.2 (run R7)

   =====================================  ==============  ==============  ==============
   Figure                                 ``rtu_port``    ``rtu_top``     Flat
   =====================================  ==============  ==============  ==============
   Setup slack, func, SS                  +13.6 ps        +25.1 ps        +11.4 ps
   Hold slack, func, FF                   +12.8 ps        +12.3 ps        +12.4 ps
   Worst setup slack on the changed       516.1 ps
   paths, SS
   Clock insertion and skew, SS, all                                      514.6 ps,
   36,792 flops                                                           60.8 ps
   IR drop, VDD and VSS                   0.34%, 0.34%    1.91%, 1.64%
   Power at TT, workload                  41.29 mW        342.0 mW
   =====================================  ==============  ==============  ==============

The unit's power includes its eight partitions. ``make handoff`` builds
release 3.2's views; ``make handoff RELEASE=3.1`` builds release 3.1's.

20. Release 4.0
===============

Release 4.0 is release 3.2's function with each SRAM's clock stopped on
cycles without an access. Every SRAM wrapper holds an LVT ICGx4 clock gate,
enabled by its own chip enable and held open by ``scan_en``, so the
partition has seven (four forwarding-table banks, the group table and the
link array's read and write ports) and the unit 56. Both levels are laid
out anew in release 3.1's outlines with release 3.2's pins, shape for shape,
and with spare cells.

For chip integration:

.. table:: What changes for chip integration in release 4.0

   ================================  ==============================================
   Item                              Release 4.0 against release 3.2
   ================================  ==============================================
   Function, registers, interface    unchanged; the same locked testbench passes
   Outline, pins, pin order          unchanged at both levels; the partition's and
                                     the top's LEF pins and sizes are release
                                     3.2's (``make pins-check``)
   Layout, GDS, netlist              new at both levels; every mask layer changes
   Liberty views                     regenerated from the new layouts, each corner
                                     in a session of its own
   Constraints, clocks, budgets      unchanged (1.0 ns); the SRAM gates are clock
                                     tree nodes inside the partition, checked at
                                     SS for their enables' setup
   Scan chains                       same count and ports; the gates pass the clock
                                     with ``scan_en`` high, so shift is unchanged
   Power for the chip's budget       216.7 mW for the unit in the workload at TT
                                     (342.0 mW in release 3.2), 25.7 mW a partition
   Spares                            696 in each partition (29 islands), 3,610 at
                                     the top (190 islands), for a later fix in
                                     metal alone
   ================================  ==============================================

The unit's power holds the specification's macro power for IR analysis
(17.82 mW a partition), which does not move with the design. The rest
follows the workload: a load that reads every forwarding-table bank, the
group table and both link-array ports in every cycle would clock all seven
SRAM ports, about 33.2 mW a partition by the clock pins alone (plan,
section 18.8), so a chip budget that covers full load should allow for more
than the workload's figure.

.. table:: Timing, clock, power and drop in release 4.0 (run R10)

   =====================================  ==============  ==============  ==============
   Figure                                 ``rtu_port``    ``rtu_top``     Flat
   =====================================  ==============  ==============  ==============
   Setup slack, func, SS                  +18.0 ps        +24.6 ps        +6.8 ps
   Hold slack, func, FF                   +11.5 ps        +12.1 ps        +12.0 ps
   Clock insertion and skew, SS, all                                      524.3 ps,
   36,765 flops                                                           71.4 ps
   SRAM clock pins' latency, SS           154.1 to
                                          158.9 ps
   IR drop, VDD and VSS                   0.22%, 0.23%    1.19%, 1.03%
   Power at TT, workload                  25.68 mW        216.7 mW
   =====================================  ==============  ==============  ==============

The unit's power includes its eight partitions. ``make handoff`` builds
release 4.0's views; ``make handoff RELEASE=3.2`` builds release 3.2's.
Power, IR drop and timing through the SRAMs rest on their typical-only
views and are estimates.

21. Release 5.0
===============

Release 5.0 is release 4.0's function with a forwarding table of 8,192
entries in four 256x128 SRAM banks a partition. The unit keeps its 48
macros, its ports and its SRAM clock gates. Both levels are laid out anew
in outlines at the requirements' 52% start, with new pin places and spare
cells.

For chip integration:

.. table:: What changes for chip integration in release 5.0

   ================================  ==============================================
   Item                              Release 5.0 against release 4.0
   ================================  ==============================================
   LID range                         ``dlid`` 0 to 8,191 routed, 8,192 and above
                                     dropped (from 4,096 in release 4.0)
   Configuration stream              an LFT row is 128 bits in four words, bits
                                     31:0 first; a header before the fourth word
                                     drops the part row (Altais-RTU interface,
                                     section 11.1)
   Partition write bus               unchanged pins; a row crosses as two writes,
                                     target code 5 (bits 63:0) then code 0 (bits
                                     127:64); ``cfg_wr_ready`` counts the writes
                                     that wait for a slot (section 11.4)
   Partition outline and pins        103.68 x 170.64 um (17,692.0 um2, release
                                     4.0: 97.2 um square); the 912 signal pins on
                                     the north edge, placed anew, 4 um clear of
                                     the corners, the status copy centred on the
                                     clock pin
   Unit outline and pins             473.04 x 401.76 um (190,048.6 um2, release
                                     4.0: 444.8 x 254.88 um); every port on its
                                     release 4.0 edge, the west and east status
                                     pins within 80 um of the central channel's
                                     middle, new pin places
   Layout, GDS, netlist, views       new at both levels
   Constraints, clocks, budgets      1.0 ns; the partition's link inputs start at
                                     least 30 ps after the unit's pins
                                     (``constraints/rtu_port_8k_func.sdc``),
                                     which the unit's wires of at least 181 um
                                     give
   Power for the chip's budget       328.5 mW for the unit in the workload at TT
                                     (216.7 mW in release 4.0), 39.24 mW a
                                     partition
   Spares                            1,584 in each partition (66 islands), 5,491
                                     at the top (289 islands)
   ================================  ==============================================

The unit's power holds the specification's macro power for IR analysis,
31.14 mW a partition in release 5.0 (17.82 mW in release 4.0), since each
256x128 bank counts 6.67 mW; the rest follows the workload as in release
4.0 (section 20).

.. table:: Timing, clock, power and drop in release 5.0 (run R11)

   =====================================  ==============  ==============  ==============
   Figure                                 ``rtu_port``    ``rtu_top``     Flat
   =====================================  ==============  ==============  ==============
   Setup slack, func, SS                  +12.6 ps        +1.1 ps         +20.5 ps
   Hold slack, func, FF                   +12.3 ps        +11.1 ps        +11.4 ps
   Clock insertion and skew, SS, all                                      551.8 ps,
   41,777 flops                                                           91.7 ps
   IR drop, VDD and VSS                   0.18%, 0.20%    1.13%, 1.04%
   Power at TT, workload                  39.24 mW        328.5 mW
   =====================================  ==============  ==============  ==============

The unit's power includes its eight partitions. ``make handoff`` builds
release 5.0's views; ``make handoff RELEASE=4.0`` builds release 4.0's.
Power, IR drop and timing through the SRAMs rest on their typical-only
views and are estimates. The top's setup figure is the ``dec_ready`` input
into the south row's partitions, whose 300 ps inside the partition and
long climb from the die's north edge leave little; the top's flow keeps
15 ps more on the crossbar inputs for it.
