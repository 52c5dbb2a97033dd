..
   ===========================================================================
   plan.rst : design, clocking, floorplan and budgets of the unit
   ===========================================================================

###########################
Altais-RTU plan
###########################

1. Design
=========

Altais-RTU is the unicast routing unit of a 64-port HPC switch. The switch
carries eight units, and each unit serves eight ports. For each parsed packet
header it looks up the destination in a forwarding table, chooses an output
port among adaptive candidates from the status of all 64 ports, and returns a
route decision to the crossbar scheduler. It also keeps the egress queues of
its ports and discards packets that wait too long at a queue head. The unit
runs at 900 MHz on ASAP7 without the SLVT mask, with about 188,000 placed cells
and 48 SRAM macros.

Each port is served by a partition, ``rtu_port``, which is hardened once and
placed eight times as ``u_port_0`` to ``u_port_7`` (port index ``p``). The top,
``rtu_top``, holds the logic that the ports share: the status exchange with the
seven other units, the port-choice limiter, the time base, the configuration
decoder and the reset synchronizers. Ports, formats, registers and their
timing are specified in Altais-RTU interface.

The names below are used by the specification's limits, the testbench and the
flow, and are fixed.

==========================  ==============================================
Item                        Name
==========================  ==============================================
Levels                      ``rtu_port``, ``rtu_top``
Partition instances         ``u_port_0`` to ``u_port_7``
Clocks                      ``core_clk`` (1.111 ns), ``tick_clk`` (10 ns)
Resets                      ``core_rst_n``, ``tick_rst_n``, active low
Modes                       ``func``, ``shift``
Test ports                  ``scan_en``, ``scan_in``, ``scan_out``
Sizing parameter            ``CANDIDATES`` in ``rtu_pkg``
==========================  ==============================================

1.1 Targets
-----------

The unit is signed off at both levels against the targets below. Figures that
depend on the SRAM macros rest on typical-only models and are estimates.

=============================================  ==============================
Target                                         Limit
=============================================  ==============================
Setup, ``func`` and ``shift``                  closed at SS
Hold, ``func`` and ``shift``                   closed at SS and FF
Static IR drop, each rail                      3% (section 8)
Clock insertion at ``core_clk`` flops          600 ps at most
Clock skew at ``core_clk`` flops, hierarchy    100 ps at most
Header accepted to route decision              8 cycles at most
Port choice in every status copy               6 cycles at most
Lookups per port in 1,000 cycles               1,000 at least
SLVT instances, any netlist, ECOs included     none
RVT share of cells, each level                 30% at least
=============================================  ==============================

2. Port partition
=================

2.1 Lookup pipeline
-------------------

A partition accepts one header in every cycle, and its lookup pipeline never
stalls. The stages are counted from the clock edge that accepts the header
(E0), and each entry below names what is registered at that edge.

=====  ==================  ==================================================
Edge   Stage               Work
=====  ==================  ==================================================
E0     accept              header register (128 bits), SL-to-VL map and flow
                           hash start
E1     LFT read            bank ``dlid[11:10]`` and row ``dlid[9:2]`` at one
                           256x64 bank
E2     LFT entry           bank and entry ``dlid[1:0]`` selected, 16-bit entry
E3     group read          group number at the 256x32 group table
E4     candidates          up to four candidate ports
E5     candidate status    four 64-to-1 selections of the status copy, 8 bits
                           each
E6     decision            best candidate written to the decision FIFO
=====  ==================  ==================================================

The decision is offered on ``dec_*`` right after E6. The latency from header
acceptance to decision is therefore 6 cycles against the limit of 8. The two
spare cycles are kept in reserve for timing. The decision rules and the flow
hash are given in Altais-RTU interface, sections 6.2 and 6.3.

The two SRAM reads are separated by the E2 register. Without it, one cycle
would have to hold the bank's clock-to-output of 240 ps (218 ps in the typical
view, derated by 10%), the selection of the bank and of the entry, the route
from the banks on the far edge of the partition to the group table on its side
edge, the hold buffers on the group table's address and the group table's
setup of 55 ps, all at SS. The macro figures come from a typical-only model,
and no SLVT cell is available to recover a miss late in the flow. The register
makes each macro path start or end at a flop at the cost of one cycle of the
eight allowed.

Because nothing stalls, the SRAM outputs need no hold registers.
``hdr_ready`` is a registered credit on the decision FIFO. It counts each
header in the pipeline and the one that may be captured at the edge at which
it is updated. The FIFO must cover the credit round trip, which is the pipeline
latency plus three cycles: 9 entries at 6 stages and 11 with both reserve
stages used. The FIFO is planned at 12 entries. A configuration write to the
forwarding table or the group table takes the slot of one lookup, and
``hdr_ready`` is low for that cycle.

``dec_ready`` drives the FIFO's pop and the output register's load enable
directly from the pin, because a sampled ready either loses a decision or
halves the throughput. Its timing is given in section 6.

2.2 Egress queues
-----------------

The partition keeps its port's egress queues as linked lists in the 128x64
two-port array. An entry holds the next pointer (7 bits), the arrival time
(16 bits) and the 32-bit descriptor, which leaves 9 spare bits. Each of the
eight VLs has head and tail pointers. The crossbar enqueues on ``enq_*`` and
the link layer takes packets on ``tx_*``. An enqueue costs one array write and
a dequeue one array read. One of each can be done in a cycle, also on a
single VL.

The heads of the eight queues are held in registers, so that the transmit
arbiter and the lifetime checks see all eight heads in the same cycle. When a
head is refilled from the entry that is written in the same cycle, it takes the
write data, because the array returns the old word for that read. A 128-bit
free map allocates entries.

``enq_ready`` has one registered bit for each VL. A bit counts the enqueues
that were accepted and not yet allocated, including the one that may be
accepted at its own edge. No accepted descriptor can then find the map empty.
One entry stays reserved for each empty VL, so that a VL whose credits have
stopped cannot take the entries of the others.

Each VL has a head-of-queue limit and a lifetime limit, and a zero turns
either off. A head that exceeds a limit is discarded. It leaves on ``tx_*``
with ``tx_drop`` set, ahead of transmissions, so that the buffer manager frees
its buffer. The transmit arbiter serves, in round-robin order, the VLs whose
head is valid and whose ``cred_vl_ready`` bit is set. ``tx_ready`` drives the
dequeue directly from the pin, for the same reason as ``dec_ready``.

The port's status byte ``stat_local`` holds the link layer's credit level and
the queue depth in entries divided by 8, rounded down (rounded up from
release 3.2, section 17) and saturated at 15. The rules of the
queues are given in Altais-RTU interface, section 7.

2.3 Partition modules
---------------------

The partition is built from the modules below.

==========================  =================================================
Module                      Function
==========================  =================================================
``rtu_port``                partition top, port registers
``rtu_lookup``              header register, SL-to-VL map, hash, table reads
``rtu_select``              status copy register, candidate selection, compare
``rtu_decision``            decision FIFO, output register, header credit
``rtu_egress``              egress queues of the port
``rtu_egress_vl``           head, next entry and tail of one VL
``rtu_egress_free``         free map and entry allocation
``rtu_egress_age``          lifetime limit compare
``rtu_egress_arbiter``      discard-first round-robin VL arbiter
``rtu_port_cfg``            SL-to-VL map, lifetime limits, table write slots
``rtu_sram_256x64``         forwarding table bank wrapper
``rtu_sram_256x32``         group table wrapper
``rtu_rf_128x64``           egress link array wrapper
``rtu_clock_gate``          clock gate wrapper, shared with the top
``rtu_sync``                two-flop synchronizer wrapper, shared with the top
==========================  =================================================

3. Top
======

3.1 Status exchange
-------------------

The status vector holds one byte for each of the 64 ports of the switch, with
the credit level in bits 7:4 and the queue depth in bits 3:0. The eight units
form a ring, and each unit learns its number from the static input ``unit_id``.
Status travels both ways around the ring, nearest unit first, and is registered
again in each unit. A unit receives four units from the west and three from the
east, which with its own eight bytes fills all 64 slots. A unit ``d`` hops away
is seen about ``2d`` cycles late, and the oldest status, four hops away, is
about 8 cycles old.

The unit's own bytes come straight from its partitions (``stat_local``). The
status copy and the limiter's counters are kept in slot order relative to the
unit (slot ``s`` holds unit ``unit_id`` + ``s``, modulo 8), so that no 512-bit
rotation is needed. A candidate's port is turned into a slot by subtracting
``unit_id`` from its upper three bits.

The merged status is registered in four column copies in the central channel,
one for each pair of partitions above and below it, so that each copy drives
two partitions over a short distance. The ring ports and the status copy are
specified in Altais-RTU interface, section 8.

3.2 Limiter loop
----------------

The limiter keeps a saturating choice counter for each of the 64 ports. Each
partition reports the port of each decision without ``dec_drop`` when the
decision is written at E6. In each cycle a counter advances by the number of
partitions that chose its port (0 to 8) and decays at a configured rate. While
its counter is above a configured threshold, a port is damped, and its credit
is reduced by a configured penalty in the status copies.

The loop is pipelined as shown below.

=====  ================  ====================================================
Edge   Where             Registered
=====  ================  ====================================================
C0     partition         choice, at E6 of the decision
C1     top, centre       choices of the eight partitions
C2     top, centre       per-port counts, a popcount of eight one-hot decodes
C3     top, centre       updated counters and damp bits
C4     top, column       merged status (external status and damp)
C5     partition         status copy holding the effect of the choice
=====  ================  ====================================================

The loop takes 5 cycles against the limit of 6, with one in reserve. The count
is registered at C2 so that the update at C3 is one add, one saturation and
one compare for each counter. The arithmetic is given in Altais-RTU interface,
section 9.

3.3 Time base
-------------

A toggle flop in the ``tick_clk`` domain changes at each ``tick_clk`` edge.
It is synchronized into ``core_clk`` by ``rtu_sync``, and each change advances
a prescaler, which advances the 16-bit time base ``now`` every ``2**prescale``
ticks. At the reset value of 7, ``now`` advances every 1.28 us and wraps after
83.9 ms. ``now`` is broadcast to the partitions. The toggle is the only signal
that crosses between the two clocks.

3.4 Configuration
-----------------

The configuration stream (``cfg_valid``, ``cfg_sop``, ``cfg_data``, with
``cfg_ready`` back) carries packets of a header word and data words. The
decoder writes the partitions' tables, SL-to-VL maps and lifetime limits over a
write bus that the eight partitions share, and it writes the limiter's settings
and the prescaler at the top. A packet header names a mask of partitions, so
that one table row can be written to all eight copies at once. ``cfg_ready`` is
registered. It is low while the decoder is in reset and while table writes
back up. The configuration registers can only be written. The packet format,
the targets and the write bus are specified in Altais-RTU interface,
section 11.

3.5 Resets
----------

Each reset input passes a two-flop synchronizer in its own clock domain, and
the flops are then reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. The partitions take the synchronized core reset on
``rst_n``, one register stage later than the top's own logic.

A ``core_rst_n`` reset alone empties the queues, clears the limiter and the
time base and returns the configuration registers to their reset values. The
SRAM contents are kept. While the core logic is in reset, no port accepts a
transfer, and the status outputs are zero. A ``tick_rst_n`` reset alone stops
the toggle, so the time base loses at most the ticks of the reset period and
never runs backward. Both cases are specified in Altais-RTU interface,
section 2.

3.6 Top modules
---------------

The top is built from the modules below.

==========================  =================================================
Module                      Function
==========================  =================================================
``rtu_top``                 unit top, eight ``rtu_port`` instances, port
                            buffers
``rtu_status``              status input registers, column copies with merge,
                            output registers
``rtu_limiter``             choice registers, counts, counters, damp bits
``rtu_timebase``            tick toggle, synchronizer, prescaler, ``now``
``rtu_cfg_decoder``         configuration packets, partition write bus, top
                            registers
``rtu_reset``               reset synchronizers for both clocks
==========================  =================================================

4. Clocks and modes
===================

The unit has two clocks and two modes. In ``shift`` both clocks run at
100 MHz with ``scan_en`` high.

============  =======  ===========  =========  ===============================
Clock         Mode     Period       Frequency  Notes
============  =======  ===========  =========  ===============================
``core_clk``  func     1.111 ns     900 MHz    all logic but the toggle
``tick_clk``  func     10.0 ns      100 MHz    asynchronous to ``core_clk``
both          shift    10.0 ns      100 MHz    ``scan_en`` high
============  =======  ===========  =========  ===============================

Every clock carries 30 ps of setup uncertainty and 8 ps of hold uncertainty in
both modes. Setup and hold are closed at SS (0.63 V, 100 C), and hold also at
FF, with 5% on-chip variation on cells and wires. The three SRAM macros have a
typical view only, which is used at all corners. Their delays are derated by
10% instead.

The two clocks are declared asynchronous to each other. The exception is safe
because the only signal between them is the tick toggle, which passes the
two-flop synchronizer.

5. Clock tree
=============

The chip's clock spine enters at the south-west corner of the unit, far from
most of its flops, so the clock tree is planned as a budget. The top builds a
balanced trunk of LVT buffers on double-width, double-spaced wires. It runs
from the corner to the centre of the central channel, and then along the
channel to the eight partition clock pins, which sit at the middle of each
partition's channel-side edge. With the outline of section 7, each partition
pin lies about 580 um of trunk from the root: 382 um from the corner to the
centre, 181 um along the channel and 20 um to the partition edge. The top's own
flops hang on a branch that is balanced to the partitions' flops.

The insertion and skew budgets are as follows.

=============================================  ========  ========  ========
Budget                                         Plan      Limit     Margin
=============================================  ========  ========  ========
Insertion, root to partition clock pin         330 ps
Insertion, partition clock pin to flops        220 ps
Insertion, total                               550 ps    600 ps    50 ps
Skew inside a partition                        40 ps
Skew between partition clock pins              30 ps
Skew, top's branch against partition flops     10 ps
Skew across the hierarchy                      80 ps     100 ps    20 ps
=============================================  ========  ========  ========

The skew across the hierarchy is the sum of the three skew budgets above it.
Because the trunk is balanced, the 330 ps cover the full 580 um to each pin.
Inside a partition the tree reaches at most about 165 um, from the pin at the
middle of one edge to a far corner, and is budgeted at 220 ps.

6. Port timing
==============

The top's ports are constrained in ``func`` by external delays, counted from
the mean clock arrival at the port registers. What is left for the unit is the
period of 1,111 ps less the external delay and the 30 ps setup uncertainty.

================  ======================  ==========  ========  ==========
Group             Ports                   Edge        External  Left
================  ======================  ==========  ========  ==========
Link layer        ``hdr_*``, ``cred_*``,  south       500 ps    581 ps
                  ``tx_*``
Crossbar          ``dec_*``, ``enq_*``    north       550 ps    531 ps
Status ring       ``stat_*``              west, east  600 ps    481 ps
Configuration     ``cfg_*``               west        450 ps    631 ps
Unit number       ``unit_id``             west        500 ps    581 ps
Every port        all, ``shift``          all         4.0 ns    5.97 ns
================  ======================  ==========  ========  ==========

The minimum external delay is zero on all ports. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF.

The partition inputs are registered at the pins, except ``tx_ready`` and
``dec_ready``. These act in the cycle of the transfer and keep about 300 ps of
logic inside the partition, which leaves the rest to the top's port buffer and
the route across the partition row.

==============  ========  ===============  ==================
Input           Left      Top, pin to pin  Partition, logic
==============  ========  ===============  ==================
``tx_ready``    581 ps    281 ps           300 ps
``dec_ready``   531 ps    231 ps           300 ps
==============  ========  ===============  ==================

The partition is constrained from these figures. Its registered link-layer
and crossbar ports carry the top's budget plus 100 ps for the top's port buffer
and route, and its ports towards the top's own logic carry 600 ps.

==================================================  ==========  ===========
Partition ports                                     Delay       Left
==================================================  ==========  ===========
Link layer, registered                              600 ps      481 ps
Crossbar, registered                                650 ps      431 ps
Status, choice, time base, write bus, reset, scan   600 ps      481 ps
``tx_ready``, ``dec_ready``                         781 ps      300 ps
==================================================  ==========  ===========

7. Floorplan
============

7.1 Partition
-------------

The partition's first outline is set from the estimated areas at 52%
utilization, as derived below.

=======================  ======  ============  ==========  ==========
Item                     Count   Size (um)     Each (um2)  Area (um2)
=======================  ======  ============  ==========  ==========
``fakeram_256x64``       4       16.72 x 42.0  702.2       2,809.0
``fakeram7_256x32``      1       8.36 x 42.0   351.1       351.1
``fakeregfile_128x64``   1       8.36 x 33.6   280.9       280.9
Macros                   6                                 3,441.0
Standard cells           22,000                            2,800
Total                                                      6,241
Core at 52%                                                12,002
=======================  ======  ============  ==========  ==========

A square core of 12,002 um2 has a side of 109.6 um. The estimate put the side
at 110.16 um, a multiple of 2.16 um (the common step of rows and M4 tracks),
with a margin of 2.16 um on each side. The outline was set again from the
first synthesized netlist and frozen at RTL freeze, as derived below.

=============================================  ==============================
Item                                           Frozen outline
=============================================  ==============================
Synthesized cells and macros                   about 5,558 um2, of which
                                               3,441 um2 macros
Core side at 52%, sqrt(5,558 / 0.52)           103.4 um
Core side, rounded up to 48 x 2.16 um          103.68 um (10,749.5 um2)
Margin on each side                            2.16 um
Die                                            108 x 108 um (11,664 um2)
=============================================  ==============================

The synthesized area is that of the netlist at RTL freeze, which the
floorplan check reports as 51.7% of the frozen core.

The utilization of the core (cells and macros over 10,749.5 um2) at each
stage is given below, from the area reports of run R1 (``make signoff`` from a
clean checkout, runs/README.rst), tap cells included. The floorplan check
holds the placed design, tap cells left out (55.1%), under 62%.

==========================  ==================  ===========
Stage                       Cells and macros    Utilization
==========================  ==================  ===========
Synthesized netlist         about 5,558 um2     51.7%
Placed and repaired         5,970 um2           55.5%
Clock tree                  6,138 um2           57.1%
Global route and repair     6,184 um2           57.5%
Final, after the ECO        6,187 um2           57.6%
==========================  ==================  ===========

The partition is placed in two orientations (section 7.2), and is described
here as placed in the south row, with its pins on the north edge.

* The four forwarding-table banks stand along the south edge as two pairs,
  MY and R0, with each pair's pins facing a shared logic channel. The pairs
  stand back to back in the middle. On the frozen core each pair's channel
  is 18.27 um wide (floorplan check), above the 14 um that a channel needs
  for tap cells and for the hold buffers on the SRAM inputs.
* The group table stands on the west edge (MY) and the egress array on the
  east edge (R0), both above the banks and with their pins facing the core.
* The status copy registers and the candidate selection sit next to the pin
  edge, and the lookup registers between the macros and the selection.

All signal pins lie on the north edge, which faces the central channel. The
clock pin is at the middle, and the 512 ``stat_copy`` pins take a span of
52 um centred on it. The 912 pins need about 88 um of the edge at two M5
tracks (96 nm) apart.

7.2 Top
-------

The partitions stand in two rows of four, with a central horizontal channel
between the rows. The south row is placed R0 and the north row MX, so that the
pins of all partitions face the central channel. The channel holds the top's
logic and its status distribution. The vertical channels between partitions and
the margins at the die edges are plain channels no wider than 12 um. The five
gaps across the width (three channels and two margins) are 6 um each.

The top's outline followed from the estimated partition outline
(114.48 um), with five gaps of 6 um across the width, to about 488 x 276 um.
It was frozen at that size at RTL freeze, with the partitions at their frozen
108 um, so the gaps and the central channel are those below (partition
origins from the final DEF).

===========  ===============================================  ===========
Dimension    Sum                                              Result
===========  ===============================================  ===========
Width        11.232 um margin + 4 x 108 um partitions +        488 um
             3 x 11.232 um channels + 11.072 um margin
Height       10.8 um margin + 108 um south row + 38.88 um      276 um
             central channel + 108 um north row + 10.32 um
             margin
===========  ===============================================  ===========

The plain channels and margins are thus about 11.2 um wide, within the
12 um that the plan allows (floorplan check: widest 11.23 um), and the
central channel is 38.88 um (floorplan check).

The central channel carries at least 640 horizontal signals at its middle
(the 512 status bits and 64 damp bits on their way to the column copies, and
the partition write bus). Its 38.88 um width holds about 810 M4 tracks
(48 nm) and 600 M6 tracks (64 nm), and these signals take less than half of
them. The top's own cells take 3,560 um2 of the 38,065 um2 outside the
partitions at placement (9.4%, floorplan check).

The utilization of the top's core (131,377 um2, partitions included) at each
stage is given below, from the area reports of run R1. The top's own cells are
the total less the eight partitions (93,312 um2).

==========================  ===========  ==============  ===========
Stage                       Total        Top's own       Utilization
==========================  ===========  ==============  ===========
Placed and repaired         97,176 um2   3,864 um2       74.0%
Clock trunk and tree        96,911 um2   3,599 um2       73.8%
Global route and repair     97,071 um2   3,759 um2       73.9%
Final, after the ECO        97,072 um2   3,760 um2       73.9%
==========================  ===========  ==============  ===========

The floorplan check counts the top's own cells without tap and tie cells
(3,560 um2 at placement), so its figure is a little lower than the area
report's.

Headers and link-layer signals cross the south row on M7, and decisions and
crossbar signals cross the north row on M7. A port has 180 link-layer signals
and 88 crossbar signals. The south row carries 1,440 signals and the north
row 704, against about 6,900 M7 tracks above each row. The status and
configuration pins on the west and east edges are placed at the ends of the
central channel.

7.3 Routing layers
------------------

The routing layers are split between the levels as follows.

============  ==========  ==============================================
Level         Signals     Power
============  ==========  ==============================================
``rtu_port``  M1 to M6    M1 and M2 rails, M5 and M6 straps, pins on M6
``rtu_top``   M1 to M7    M8 and M9 mesh down to the partitions' M6 pins
============  ==========  ==============================================

8. Power grid and IR drop
=========================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top's mesh carries the whole current of the unit from the
bumps and holds the larger share.

=============  ==========
Level          IR share
=============  ==========
``rtu_port``   0.5%
``rtu_top``    2.5%
Unit           3.0%
=============  ==========

The IR analysis uses the macro power below.

=======================  =====  ==========  =============  ========
Macro                    Count  Power each  Per partition  Unit
=======================  =====  ==========  =============  ========
``fakeram_256x64``       4      3 mW        12 mW          96 mW
``fakeram7_256x32``      1      2 mW        2 mW           16 mW
``fakeregfile_128x64``   1      2 mW        2 mW           16 mW
Total                    6                  16 mW          128 mW
=======================  =====  ==========  =============  ========

The 32 forwarding-table banks lie in two strips along the north and south die
edges. Each strip holds 16 banks (48 mW) over about 440 x 42 um, which is
2.6 W/mm2 from the macros alone and about 3 W/mm2 with the logic between
them, against a die average of about 1.5 W/mm2 (about 200 mW over 0.135 mm2,
an estimate). The M8 and M9 straps over the strips are widened for this.

In the partition, the M5 straps over the SRAMs are denser than elsewhere,
because the SRAM supplies are M4 bars across each macro. The supply bumps lie
on a regular grid, VDD and VSS each 50 um apart, and the analysis feeds the
top at source points spread over each bump's 16 um pad on the M9 straps. The
top's drop is run at the floorplan, with the macros' power, before the outline
is frozen.

9. Scan
=======

All flops are scan flops, and each clock gate is an ICG cell whose test
enable is ``scan_en``. The flops are swapped to scan flops after the floorplan,
and the chains are stitched by location after placement. No chain mixes
clocks, and the partitions' chains are brought to top-level scan ports.

The chains are listed below, with their lengths from the estimated flop
counts.

===============  ============  ========  ========================
Level            Clock         Chains    Flops a chain (estimate)
===============  ============  ========  ========================
``rtu_port``     ``core_clk``  8         400
``rtu_top``      ``core_clk``  8         450
``rtu_top``      ``tick_clk``  1         toggle and synchronizer
Unit                           73
===============  ============  ========  ========================

The bit assignment of the chains on ``scan_in`` and ``scan_out`` is given in
Altais-RTU interface, section 13.

10. Threshold voltages
======================

No SLVT cell is used at either level. Technology setup removes every SLVT cell
from the libraries, clock cells included, before synthesis, so none can reach
a netlist or an ECO. RVT and LVT remain at the SS, TT and FF corners. RVT must
make up at least 30% of the cells at each level. The clock trunk uses LVT
buffers, and the RVT share is reported for each level in its Vt usage report.

11. Sizes
=========

The sizes below are estimates. The specification's setting ``cells`` is
twice these, because synthesis settings alone move the count by half. The
sign-off size check allows 1.5 times that setting, so the limit as the check
applies it is three times the estimate.

================  ==========  ==========  ========  ===========  ============
Level             Cells       Flops       Macros    ``cells``    Size check
================  ==========  ==========  ========  ===========  ============
``rtu_port``      22,000      3,200       6         44,000       66,000
``rtu_top`` own   12,000      3,600       0         24,000       36,000
Unit              188,000     29,200      48
================  ==========  ==========  ========  ===========  ============

The unit is eight partitions and the top's own logic: 8 x 22,000 + 12,000
cells and 8 x 3,200 + 3,600 flops.

``CANDIDATES`` sets the number of candidate selections in each partition and
moves its size most. It is set at the first synthesis, within 2 to 4 (planned
4), to the value whose synthesized logic cells, buffers and ties left out, come
nearest to 22,000. If all values fall short, it stays at 4 and the planned
size is corrected, not padded. The planned sizes are tracked by the project's
own cell count.

The first synthesis at ``CANDIDATES`` = 4 gave the counts below, which every
smaller value can only lower. ``CANDIDATES`` therefore stays at 4, and the
corrected planned sizes are those counts. The locked cell limits are unchanged.

================  ===============  ==========  ===============================
Level             Logic cells      Flops       Estimate it replaces
================  ===============  ==========  ===============================
``rtu_port``      12,535           4,031       22,000 cells, 3,200 flops
``rtu_top`` own   14,335           4,098       12,000 cells, 3,600 flops
Unit              114,615          36,346      188,000 cells, 29,200 flops
================  ===============  ==========  ===============================

The partition is smaller than estimated because its wide state sits in the
six SRAMs and the candidate multiplexers are four 64-to-1 selections of one
byte each. It holds more flops than estimated because every input is
registered at the pins (594 flops) and the table-write queue holds eight
64-bit writes. The top is larger than estimated because the merged status is
kept in four column copies of 512 bits each.

12. Risks
=========

The known risks of the design and the answer of the plan to each are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Risk
     - Answer
   * - The clock root is in one corner, so the far row of partitions spends
       most of the insertion budget, on LVT buffers alone.
     - A balanced trunk to the centre of the central channel on
       double-width, double-spaced wires. The budget is 550 ps against 600 ps
       (section 5).
   * - The 512-bit status vector fans out to all eight partitions, and each
       copy feeds four 64-to-1 selections and a compare.
     - Four column copies, each driving two partitions over a short distance.
       The copy is registered at the partition pins, and the selection (E5) and
       compare (E6) have a stage each.
   * - The limiter must update 64 counters from eight partitions in each
       cycle.
     - The counts are registered before the update (C2), which leaves one add,
       saturation and compare for the update. The loop takes 5 cycles of 6.
   * - Both loop latencies are fixed by the adaptive-routing stability
       analysis.
     - The lookup keeps two stages in reserve and the limiter loop one. Both
       latencies are measured by the testbench (section 13).
   * - The lookup chains two SRAM reads ahead of selection, without a
       fast-cell escape.
     - The reads are separated by a register (section 2.1).
   * - The two ready inputs must act in the cycle of the transfer.
     - 300 ps of logic in the partition and a budget for the top's route
       (section 6). Both paths are checked in placed timing.
   * - The forwarding-table strips draw about twice the average power
       density.
     - Wider M8 and M9 straps over the strips, sources spread over each bump's
       pad, and a top IR run at the floorplan.
   * - Narrow channels between macros get no tap cells and no room for hold
       buffers.
     - Two facing pairs of banks with 21.6 um channels, and the other two
       macros on the side edges.

13. Verification
================

The specification and a reference model come before the RTL. The
self-checking testbench is written from the specification by someone other
than the RTL's author. It drives ``rtu_top`` and tests the partitions where
they stand, on the RTL and on the netlists.

The workload run holds all ``hdr_valid`` and ``dec_ready`` high with no
configuration writes, gives the activity for power analysis and prints the
figures below.

=================================  ================================  =======
Line                               Meaning                           Limit
=================================  ================================  =======
``FIGURE lookups_per_kcycle N``    least, over the eight ports, of   >= 1000
                                   decisions per 1,000 cycles in
                                   the steady state
``FIGURE route_latency_cycles N``  most cycles from header           <= 8
                                   acceptance to ``dec_valid``
``FIGURE choice_loop_cycles N``    cycles from a decision to its     <= 6
                                   effect on every partition's
                                   status copy, measured at the
                                   ports
=================================  ================================  =======

The testbench runs are selected by name.

================  ==========================================================
Run               Covers
================  ==========================================================
``workload``      sustained lookups, the three figures, the choice loop with
                  one port's ``dec_ready`` held low
``tables``        table writes and their lookup slots, out-of-range and
                  invalid entries
``select``        selector ties and hash, slot order for several ``unit_id``
                  values against a model of the ring neighbours
``limiter``       counters, decay, threshold, penalty, dropped decisions
``aging``         both lifetime limits, zero and maximum, time base wrapping
``queues``        full and empty with one VL stopped, enqueue and dequeue on
                  a one-packet queue in one cycle, the credit skid
``resets``        each reset alone in mid-traffic, with an access in the
                  first cycle after it ends
``backpressure``  back-pressure on all interfaces at once, each decision
                  and descriptor counted once
================  ==========================================================

Short scripts of the project cover the rest: a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, flat timing across the hierarchy, the clock insertion and skew at
``core_clk`` flops, the Vt usage of each netlist, and a check of the placed
design against the floorplan and scan plan (utilization, keep-outs, pin sides,
macro orientation, chains and routing layers).

14. Release 2.0: compact floorplan
==================================

Release 2.0 is an area-recovery derivative: release 1.1's function exactly
(release 1.0's RTL with the flow-hash change of Altais-RTU interface,
section 6.3), laid out anew from synthesis in smaller outlines. The levels are
``rtu_port_compact`` and ``rtu_top_compact``; their limits are those of
``rtu_port`` and ``rtu_top`` with the die area as a goal: at most 9,450 um2
for the partition and 114,700 um2 for the top. The figures of release 1.1
below are those of run R2 (runs/README.rst).

14.1 Partition outline
----------------------

The outline is derived from release 1.1's cells and macros at the end of the
flow, at about 72% of the core.

=============================================  ==============================
Item                                           Compact outline
=============================================  ==============================
Synthesized netlist of the 1.1 RTL             12,367 cells, 5,494 um2, of
                                               which 3,441 um2 macros
Cells and macros at the end of the flow (R2)   6,201 um2 (57.7% of 10,749.5)
Core at 72%, 6,201 / 0.72                      8,612.5 um2, side 92.80 um
Core side, rounded up to 43 x 2.16 um          92.88 um (8,626.7 um2)
Margin on each side                            2.16 um
Die                                            97.2 x 97.2 um (9,447.8 um2)
Die area goal                                  9,450 um2
=============================================  ==============================

The core side stays a multiple of 2.16 um (rows and M4 tracks), so that the
macros keep their pins on track. The next step, 44 x 2.16 um, gives a die of
99.36 um (9,872 um2), over the goal, so the square core of 92.88 um is the only
square outline of the release. At R2's end-of-flow area it is 71.9% utilized,
and 63.7% at the synthesized area.

The requirements start a partition at 52% utilization, which was release
1.0's start. Release 2.0 recovers that area by its own die-area goal, which
cannot hold at a 52% start: even a die of exactly 9,450 um2 with no margin
would start at 5,494 / 9,450 = 58.1%. The compact partition therefore starts
at 63.7%, and the floorplan check holds it to a start of at most 66%, to 72%
at placement and to 75% at the end of the flow.

A non-square outline was considered and not taken. The pin edge (below) fits
on 97.2 um, and every um of partition width costs four um of top width,
while every um of height costs two um of top height. A 108 x 87.5 um
partition, which keeps release 1.1's pin edge, would give a top of
488 x 235.48 um (114,914 um2), over its goal.

14.2 Partition pins
-------------------

The partition has 912 signal pins, the clock among them, besides its two
supply pins. They all stay on the channel-side (north) edge, on M5 at a
pitch of two M5 tracks (96 nm), with 2 um kept free at each corner.

==============================================  =============  ============
Pins                                            Count          Edge (um)
==============================================  =============  ============
``stat_copy`` span, centred on the clock        512            49.2 of 52
Other signals, on both sides of the span        399            38.3 of 41.2
Clock, at the middle                            1
Available edge, 97.2 um less 2 x 2 um corners                  93.2
All signal pins at 96 nm                        912            87.6
==============================================  =============  ============

The edge is 94% used, against 84% in release 1.1 (104 um less the same
corners). The pitch stays at two M5 tracks: one track would leave no M5 track
between pins for their escape, and M3 on the same edge would put two pin
layers under the status span. The floorplan stage stops if a pin does not fit
(place_pins fails).

The core's M5 straps (section 14.4) run on 7.2% of the M5 tracks under the
pin edge, so about 66 of the pins stand on a strap's track and cannot leave
the edge on M5. They leave on M4 or M6 instead, which the router does
without violations (run C1, runs/rtu_compact.rst).

14.3 Partition macros and logic
-------------------------------

The arrangement of release 1.0 (section 7.1) is kept, on the smaller core.

* The four forwarding-table banks (16.72 x 42 um) stand along the south edge
  as two pairs, MY and R0, each pair's pins facing a shared channel. The banks
  take 66.88 um of the 92.88 um core, which leaves 26 um, and each channel is
  about 13 um wide after the 0.432 um placement grid (floorplan check).
* A channel needs room for a tap column (the taps stand 25 um apart in each
  row, so a 13 um channel holds one tap a row) and for the hold buffers on
  the SRAM inputs. A bank has about 75 inputs; at up to five buffers an input
  of about 0.07 um2 each, a channel's two banks take about 55 um2 of its
  546 um2 (13 x 42 um), 10%. The floorplan stage stops below 12 um.
* The group table (8.36 x 42 um) stands on the west edge (MY) and the egress
  array (8.36 x 33.6 um) on the east edge (R0), in the 50.9 um band above the
  banks, both with their pins facing the core.
* The logic takes the rest: 8,626.7 um2 less the 3,441 um2 of macros leaves
  5,186 um2, of which R2's 2,760 um2 of cells at the end fill 53% (38% in
  release 1.1). Global placement runs at a target density of 0.66 (0.62 in
  release 1.1).

The status copy registers and the candidate selection sit next to the pin
edge, and the lookup registers between the macros and the selection, as in
release 1.1.

14.4 Partition timing, power and hold margin
--------------------------------------------

The partition's port budgets (section 6) are kept, so its constraints are
release 1.1's. They assume 100 ps for the top's port buffer and the route
from the die edge to the partition pins. Every such route is shorter in the
compact top than in release 1.1 (section 14.8), so the budgets hold with more
room than before.

Release 1.1 left the partition's hold at FF at +2.4 ps (R2), on a header
input that release 1.0 had left unread. That input was timed against a
minimum external delay of zero, which the flow repaired with a margin of only
3 ps in the ECO. The compact flow plans the margin at the ports instead:

* every layout stage that repairs timing sees each input (the clock and
  ``scan_en`` aside) with a minimum external delay of -5 ps, in place of
  the constraints' zero (``flow_margins`` in the level's settings);
* the stages repair hold with their own margin on top (10 ps from the clock
  tree on, in the final ECO too), so each input path keeps at least 15 ps
  at sign-off;
* every other path keeps the stages' 10 ps, which covers the 4 to 6 ps by
  which hold inside a block reads worse in the top's flat timing than in the
  block alone (release 1.1 kept 3 ps in its final ECO).

The input margin is not larger because hold cells on an input path cost its
setup about 2.5 times their FF delay at SS. The header inputs are the
unit's tightest setup paths in flat timing, and with 15 ps at the inputs
(25 ps in all) the top missed setup into the north row by 3.1 ps (run C4,
runs/rtu_compact.rst).

The views for the top are written from the unchanged constraints.

The power density of the logic rises by 41% (21 mW of R2's 37.05 mW outside
the SRAMs, over 5,186 um2 in place of 7,308.5 um2 of logic area), while the
SRAMs keep theirs. R2's drop was 0.37% (VDD) and 0.36% (VSS) against the
0.5% share. The rails' drop between two M5 straps grows with the current
density and with the square of the strap pitch, so the core's M5 straps move
from 5.4 um to 4.32 um: (4.32 / 5.4)^2 x 1.41 = 0.90 of release 1.1's rail
drop. The M6 straps and supply pins keep their 5.4 um pitch, and
the current that each carries changes little, because both the area and the
strap length shrink with the side. The expected drop is therefore at or below
0.37%, with the share's 0.5% as the limit. The denser M5 straps take 7.2% of
the M5 tracks, against 5.8%.

14.5 Top outline and channels
-----------------------------

The top keeps two rows of four partitions facing a central channel, south row
R0 and north row MX.

===========  ===============================================  ===========
Dimension    Sum                                              Result
===========  ===============================================  ===========
Width        5 gaps of 11.2 um (3 channels, 2 margins) +      444.8 um
             4 x 97.2 um partitions
Height       10.8 um margin + 97.2 um south row + 38.88 um    254.88 um
             central channel + 97.2 um north row + 10.8 um
             margin
Area         444.8 x 254.88 um                                113,370 um2
Area goal                                                     114,700 um2
===========  ===============================================  ===========

The plain channels and margins are about 11.2 um wide (the partitions go on a
0.432 um grid), within 12 um. The top's die is 15.8% smaller than release
1.1's 134,688 um2.

The central channel keeps its 38.88 um (18 x 2.16 um), derived from its
tracks and the top's own cells:

* At its middle it carries at least 640 horizontal signals (the 512 status
  bits and 64 damp bits on their way to the column copies, and the partition
  write bus). 38.88 um holds about 810 M4 tracks (48 nm) and 607 M6 tracks
  (64 nm), so the signals take less than half of them, as in release 1.1.
  The channel is also where each row's 914 pins per partition are reached
  from, and where the clock trunk runs.
* The top's own cells took 3,560 um2 at placement in release 1.1, 9.4% of
  the 38,065 um2 of its core outside the partitions. The compact top has
  34,785 um2 there (a core of 440.48 x 250.56 um less 8 x 9,447.8 um2), so
  the same cells take 10.2%. The channel's length shrinks with the die by 9%,
  and its cells' density rises by about the same.
* A narrower channel would save 444.8 um2 per 1 um of width, but it would
  crowd the status distribution that sets the top's setup slack, and the
  area goal is met without it.

Headers and link-layer signals still cross the south row on M7, and decisions
and crossbar signals the north row: 1,440 and 704 signals, as in release 1.1.
The four partitions of a row span 388.8 um, about 6,075 M7 tracks (64 nm),
of which the M7 straps over the partitions (section 14.6) take 28%, which
leaves about 4,370 tracks for the 1,440 signals.

14.6 Top power grid and IR drop
-------------------------------

The supply bumps keep their 50 um grid and 16 um pads, VSS offset by half a
pitch from VDD. On the smaller die the grid's origin is chosen so that each
net keeps as many bumps as the die holds.

==========  =====================  ============  ============  ==========
Release     Die                    VDD bumps     VSS bumps     Drop (R2)
==========  =====================  ============  ============  ==========
1.1         488 x 276 um           10 x 6 = 60   9 x 5 = 45    2.29% VDD,
                                                               2.35% VSS
2.0         444.8 x 254.88 um      9 x 5 = 45    9 x 5 = 45
==========  =====================  ============  ============  ==========

The origin moves from (19, 13) um to (10, 10) um. The unit draws the same
current (R2: 305.9 mW at TT), so each VSS bump carries what it did in
release 1.1, and each VDD bump a third more. Release 1.1's two rails dropped
nearly alike with 60 and 45 bumps, so the bumps' count is not the largest
term of the drop. The steepest part in release 1.0 was the vias down to each
partition's M6 supply pins, whose M7 straps were therefore made twice as
dense over the partitions as over the channels. Each partition draws the same current over a
fifth less area, so the M7 straps over the partitions move from 5.4 um to
4.32 um, which gives each partition as many M7 to M6 vias a mW as before.
The M8 and M9 mesh keeps its widths and pitch, and its straps are 9% shorter
across and 8% shorter up the die.

The expected drop is therefore that of release 1.1, about 2.35%, against
the 2.5% share. It is checked by the IR estimate at placement (``make
rtu_top_compact-ir``), before routing, and at sign-off. The partition's own
drop (section 14.4) comes on top of it within the unit's 3%.

14.7 Clock trunk and insertion
------------------------------

The root stays at the south-west corner, and the trunk keeps its shape: up
the west edge to the middle of the central channel, east to the centre,
then back out to the middle of each half and to each column, where one
buffer drives the pins of the two partitions north and south of it.

==========================================  ==========  ==========
Trunk run                                   1.1 (um)    2.0 (um)
==========================================  ==========  ==========
Corner to the central channel's centre      382         350
Along the channel to each column            181         163
Column to a partition clock pin             20          19
Total, root to each partition pin           about 580   about 532
==========================================  ==========  ==========

The compact figures follow from the outline of section 14.5: the channel's
middle is 127.4 um up and the centre 222.4 um across, and the columns stand
at about 59.8, 168.0, 276.8 and 385.0 um.

The trunk is about 8% shorter, and inside a partition the tree reaches at
most 48.6 + 97.2 = 146 um from its pin at the middle of the north edge, in
place of 162 um. R2 measured 519.4 ps of insertion and 48.6 ps of skew over
every ``core_clk`` flop across the hierarchy, so the budgets of section 5
(600 ps and 100 ps) hold with more margin. The top's trunk script derives
every position from the placed partitions, so it is unchanged.

14.8 Port budgets across the boundary
-------------------------------------

The top's port budgets are the specification's and do not change. The
partition's budgets (section 6) add 100 ps to the top's for its port buffer
and the route to the partition pin, and keep 300 ps inside the partition for
``tx_ready`` and ``dec_ready``. With the compact outlines every route that
these budgets cover is shorter:

==========================================  ==========  ==========
Route                                       1.1 (um)    2.0 (um)
==========================================  ==========  ==========
South die edge to a south-row pin           118.8       108.0
North die edge to a north-row pin           118.8       108.0
South die edge to a north-row pin, across   157.7       146.9
the south row and the central channel
North die edge to a south-row pin, across   157.7       146.9
the north row and the central channel
==========================================  ==========  ==========

The longest routes are the north row's headers and the south row's
decisions and ready inputs, which cross the other row and the channel.

The partition therefore keeps release 1.1's budgets. Flat timing of the top
with its eight partitions checks them on the final netlists and extractions.


14.9 Results against release 1.1
--------------------------------

The table compares release 1.1 (run R2) with release 2.0 (run R3), from each
run's sign-off reports and own checks. Utilization is the design area
(cells, taps and macros or partitions, without fill) over the core, from the
flow's area reports after placement and at the end of the flow. Release
1.1's cell counts by Vt are from ``make RELEASE=1.1 vt-report-final`` on its
levels rebuilt at ``c7ec7a8``, whose DEFs are those of R2 (runs/release.rst,
section 9). The SRAMs' share of timing, power and drop rests on their
typical views.

.. list-table:: Release 1.1 (run R2) against release 2.0 (run R3)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (R2)
     - Release 2.0 (R3)
   * - Die, unit
     - 488 x 276 um, 134,688 um2
     - 444.8 x 254.88 um, 113,370.6 um2 (-15.8%)
   * - Die, partition
     - 108 x 108 um, 11,664 um2
     - 97.2 x 97.2 um, 9,447.8 um2 (-19.0%)
   * - Partition core
     - 103.68 um square, 10,749.5 um2
     - 92.88 um square, 8,626.7 um2
   * - Partition utilization, placement and end
     - 55.5% and 57.7% (5,970 and 6,201 um2)
     - 69.2% and 72.2% (5,966 and 6,231 um2)
   * - Top utilization with the partitions, placement and end
     - 74.0% and 73.9% (97,176 and 97,072 um2)
     - 72.0% and 71.9% (79,482 and 79,309 um2)
   * - Setup slack, func, SS: partition, top, flat
     - +18.1, +24.5, +20.4 ps
     - +17.5, +46.1, +16.6 ps
   * - Hold slack, func, SS: partition, top, flat
     - +15.5, +43.3, +35.9 ps
     - +38.3, +37.4, +38.4 ps
   * - Hold slack, func, FF: partition, top, flat
     - +2.4, +11.3, +11.6 ps
     - +12.8, +9.2, +13.1 ps
   * - IR drop, partition, VDD and VSS (share 0.5%)
     - 0.37%, 0.36%
     - 0.31%, 0.30%
   * - IR drop, top, VDD and VSS (share 2.5%)
     - 2.29%, 2.35%
     - 1.72%, 1.48%
   * - Clock insertion and skew over all core_clk flops, SS, flat
     - 519.4 ps, 48.6 ps
     - 505.5 ps, 61.1 ps
   * - Clock inside the partition, mean insertion and skew, SS
     - 166.8 ps, 24.4 ps
     - 176.3 ps, 41.9 ps
   * - Wire length, partition and top
     - 112,039 um, 967,155 um
     - 107,839 um, 895,358 um
   * - Power, workload at TT, partition and unit
     - 37.05 mW, 305.9 mW
     - 37.15 mW, 306.6 mW
   * - Cells by Vt, partition: RVT, LVT, SLVT
     - 14,290 (89.9%), 1,600, 0
     - 14,923 (91.1%), 1,466, 0
   * - Cells by Vt, top: RVT, LVT, SLVT
     - 18,018 (68.4%), 8,308, 0
     - 18,212 (69.6%), 7,945, 0

The partition gave up 19% of its die and the unit 16%, for the same function,
synthesized cells and Vt mix within two points. Timing, drop, insertion and
skew stay inside their limits. The partition's utilization at the end rose
from 57.7% to 72.2%, the 72% that section 14.1 set out from. The top's drop
fell, because its denser M8 and M9 mesh more than makes up for the smaller
die, and the wire length fell with the outlines.

One plan budget is exceeded. The skew among the partition's own registers is
41.9 ps at SS, against the 40 ps of section 5, because the delay buffers on
the clocks of 16 egress clock gates (run C6, runs/rtu_compact.rst) move those gates'
registers later by 15 to 30 ps on purpose, to give their enables time. The
skew across the hierarchy, which the limit bounds, is 61.1 ps, inside both
the plan's 80 ps and the limit's 100 ps.


15. Release 3.0: 1 GHz speed grade
==================================

Release 3.0 is a faster speed grade of release 2.0: the same function, the
same outlines and the same cycle behaviour at every port, with ``core_clk`` at
1.0 ns at SS, 0.63 V, 100 C. The levels are ``rtu_port_1ghz`` and
``rtu_top_1ghz``. Their limits are release 2.0's with these changes:
``core_clk`` at 1.0 ns, the top's external delays at the share of the cycle
that they have at 900 MHz (450 ps for the link layers and the unit number,
540 ps for status, 405 ps for configuration and 495 ps for the crossbar), and
the macros' power for IR analysis scaled with the clock (3.34, 2.23 and
2.23 mW). ``tick_clk``, scan shift, the uncertainties, the 5% OCV, the die
goals and the ban on SLVT stay. The figures of release 2.0 below are those of
run R3 (runs/README.rst), and the G runs are recorded in runs/rtu_1ghz.rst.

15.1 Release 2.0 at 1.0 ns
--------------------------

Release 2.0's synthesized netlists and R3's routed databases were timed at
1.0 ns, with the budgets of section 15.3 and without a new layout (run G1,
``scripts/timing_classes.tcl``). Each endpoint below 0 ps is counted once, in
the class of its worst path. The routed figures use R3's extraction and
propagated clocks, the synthesized ones ideal clocks and no wires.

.. table:: Failing setup endpoints of release 2.0 at 1.0 ns, SS

   ======================================  ===========  =========  ==========
   Class                                   Endpoints    Worst      Source
   ======================================  ===========  =========  ==========
   Partition, registers of ``u_egress``    24           -94.4 ps   R3 routed
   Partition, registers of ``u_select``    8            -49.0 ps   R3 routed
   Partition, into the egress array        1            -35.6 ps   R3 routed
   Partition, inputs and outputs           0            +3.8 ps    R3 routed
   Partition, ready inputs, gate enables   0            +15.7 ps   R3 routed
   included
   Partition, other clock-gate enables     0            +299.8 ps  R3 routed
   Partition, out of the SRAMs             0            +549.1 ps  R3 routed
   Top, scan outputs                       11           -48.3 ps   R3 routed
   Top, crossbar outputs                   7            -20.3 ps   R3 routed
   Top, link-layer inputs                  7            -12.7 ps   R3 routed
   Top, link-layer outputs                 2            -10.0 ps   R3 routed
   Top, registers and other ports          0            +30.0 ps   R3 routed
   Flat, partition to top                  12           -41.9 ps   R3 routed
   Flat, top to partition                  14           -23.4 ps   R3 routed
   Flat, inside the partitions             8 x 33       -94.4 ps   R3 routed
   Partition, ``dec_ready`` and            57           -29.6 ps   synthesized
   ``tx_ready``
   Partition, registers of ``u_egress``    5            -13.5 ps   synthesized
   Top, registers of ``u_timebase``        5            -144.5 ps  synthesized
   ======================================  ===========  =========  ==========

The ready inputs keep 300 ps inside the partition at 1.0 ns as at 900 MHz,
so they do not fail in the routed partition. Their failures in the
synthesized netlist, like the time base's, are fanout that synthesis leaves
to layout: the ``now`` bus drives 128 partition pins with no buffer.

15.2 Sources of the missing time
--------------------------------

Each failing class was traced to its worst paths in R3. The table gives, for
each class, what the path is made of and how much each means is expected to
give. The estimates use the SS libraries: an LVT cell is 20 to 30% faster
than its RVT twin at 0.63 V, and a full adder (``FAx1``) driving a fanout of
six takes 151 ps in RVT.

.. list-table:: Expected gain by source, ps at SS
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class (worst)
     - Vt
     - Sizing and buffering
     - Placement
     - Clock
     - RTL
     - Floorplan
   * - ``u_egress`` accept count to ``enq_ready`` (-94.4): 22 cells, 9 of
       them RVT with 422 ps, three full adders in a row
     - 84 to 127
     - 40 to 60
     - 0
     - 0
     - fallback
     - 0
   * - ``u_select`` candidate compare (-49.0): 16 cells, 12 RVT with 740 ps
     - 148 to 222
     - 30
     - 0
     - 0
     - 0
     - 0
   * - ``pending_q`` to the array's read enable (-35.6): two inverters
       driving 45 and 40 loads at 140 ps slew
     - 20
     - 50
     - 0
     - 0
     - 0
     - 0
   * - Top scan outputs (-48.3) and flat partition to top (-41.9, the same
       scan routes): partition scan out to the west edge, up to 400 um
     - 20
     - 40 to 60
     - 10
     - 0
     - 0
     - 0
   * - Top crossbar and link ports (-20.3 to -10.0): routes across a row
       on M7 and their port buffers
     - 10
     - 20 to 30
     - 10
     - 0
     - 0
     - 0
   * - Flat top to partition (-23.4): header inputs into the flow hash, the
       top's route and the partition's hash logic
     - 10 to 20
     - 20 to 30
     - 10
     - 0
     - 0
     - 0

Resynthesis at 1.0 ns carries most of the Vt and structure gain: release 2.0
was synthesized against 1,111 ps, where these paths met with room, so
synthesis kept them small and RVT. Timing repair after placement, after the
tree and on the routes does the sizing and buffering, and may take the LVT
twin of any cell. The Vt figures take the LVT twin as 20 to 30% faster on the
path's RVT delay.

The smallest expected gain of each class exceeds its miss. The margin is
least on the flat header inputs (40 ps against 23.4 ps) and on the crossbar
outputs (40 ps against 20.3 ps), because flat timing reads the boundary
paths about 11 ps worse than the top's own timing against the partition's
views (R3: -23.4 ps flat against -12.7 ps at the top). The top's last repair
therefore keeps a setup margin of 15 ps in place of 3 ps, so that it works
on those paths before flat timing sees them. No class plans useful skew,
because the partition's own skew budget is already spent (section 15.5), and
no class needs a change of the floorplan. Should the accept count still miss
after repair, ``enq_ready`` can be computed a cycle early from the counts of
the cycle before, which keeps every port's cycle behaviour; that change is
the fallback and is not made unless a path report calls for it.

15.3 Partition port budgets at 1.0 ns
-------------------------------------

The partition's budgets are derived as in section 6, from the top's at
1.0 ns. What is left for the unit is 1,000 ps less the external delay and the
30 ps uncertainty: 520 ps for the link layers, 475 ps for the crossbar and
430 ps for status.

.. table:: Partition budgets at 1.0 ns

   ==================================  ========  ========  ==================
   Partition ports                     Delay     Left      Derived from
   ==================================  ========  ========  ==================
   Link layer, registered              550 ps    420 ps    450 + 100 ps
   Crossbar, registered                595 ps    375 ps    495 + 100 ps
   ``tx_ready``, ``dec_ready``         670 ps    300 ps    logic kept inside
   Status, choice, time base, write    540 ps    430 ps    600 x 0.9
   bus, reset
   Scan inputs and outputs             720 ps    250 ps    800 x 0.9
   ==================================  ========  ========  ==================

The top is timed against the partition's timing views, which carry each
pin's own setup time, and the budgets above only bound the partition. Flat
timing checks the sum on the final netlists, and it reads paths at the
boundary and into the top's edge registers 10 to 12 ps worse than the top's
own timing, because it counts every budget from the mean clock arrival over
all 36,343 flops of the unit, the partitions' later ones among them (R3 at
1.0 ns: -23.4 ps flat against -12.7 ps at the top on the header inputs). The
top's last repair keeps 15 ps of setup margin for that reason (section
15.2).

R3's routes from a top port to a partition pin took up to 212 ps
(``cred_vl_ready``) at 1.0 ns. The longest sit on inputs that meet a bare
register at the pin, which needs well under 100 ps inside, and carry the
top's hold cells. The header bits that enter the flow hash need the most
inside the partition (``hdr_data[3]`` to ``e0_hash_bits``, 416 ps of R3's
420 ps), and their routes are among the shortest. The ready inputs keep their
300 ps inside, so the top keeps 220 ps (``tx_ready``) and 175 ps
(``dec_ready``) from its port to the partition pin, against 281 and 231 ps
at 900 MHz. R3's routes took 125.6 and 101.4 ps. The ports towards the top's
own registers and the scan ports keep 900 MHz's share of the cycle, and R3
met them at 1.0 ns with +97.3 ps (status into the partition) and +7.4 ps
(scan inputs).

15.4 Threshold voltages
-----------------------

RVT must stay at least 30% of the cells at each level (section 10). R3 had
91.1% RVT in the partition and 69.6% at the top. The failing paths of
section 15.1 end at 33 endpoints in the partition and 27 at the top, with 15
to 25 cells each, against 16,400 and 26,200 cells, so even every one of their
cells in LVT moves the shares by a few points. Synthesis at 1.0 ns and repair
swap more than that, because every path within the repair margins counts.
Repair takes an LVT twin only on a path within its margin, and no level is
expected below 60% RVT. Leakage at TT, where the power is analysed, is about
7 times lower than at SS: the logic's is under 0.1% of the partition's power,
and the SRAMs' 0.77 mW a partition does not change with Vt.

The ``cells`` limits (44,000 and 24,000) bound the synthesized logic cells,
which sign-off's size check holds to 1.5 times them. R3 had 12,351 and
14,335. The final netlists add taps, clock buffers, hold cells and repair
buffers (16,389 and 26,157 cells in R3), which the limit does not count.

15.5 Clock and skew
-------------------

The trunk and trees are release 2.0's. The insertion budget of section 5 is
600 ps at most, and R3 measured 505.5 ps over every ``core_clk`` flop across
the hierarchy, with 61.1 ps of skew; a faster clock does not change the tree.
The partition's own skew was 41.9 ps in R3, over the 40 ps of section 5,
because delay buffers on the clocks of 16 egress clock gates give their
``tx_ready`` enables time (section 14.9). At 1.0 ns the ready inputs keep
their 300 ps, so the same buffers stay, and the partition's skew stays near
42 to 45 ps. The budget of section 5 is therefore carried over at 45 ps for
release 3.0's partition, which with the 30 ps between partition clock pins
and the 10 ps of the top's branch gives 85 ps across the hierarchy, inside
the limit of 100 ps. No useful skew is planned beyond those buffers; any
later use must come out of the top's 40 ps and keep the sum within 100 ps.

15.6 Hold at FF
---------------

Faster paths have less delay at FF as well. The flow keeps release 2.0's
margins. In the partition every input has a minimum external delay of -5 ps
in every repairing stage, and the repairs keep 10 ps from the tree on, the
final ECO included, so that each input keeps about 15 ps and every other
path 10 ps. At the top the status and configuration inputs are repaired at
-8 ps, and the final ECO keeps 3 ps. R3 held +12.8 ps (partition), +9.2 ps (top)
and +13.1 ps (flat) at FF by sign-off and flat timing. The flow's own worst
hold paths were a register-to-register path out of the decision FIFO
(partition) and a scan path between status copy registers (top). Flat timing
was 0.3 ps better than the partition alone in R3, so the 4 to 6 ps that hold
inside a block lost in flat timing of an earlier layout did not recur, and
the 10 ps stay as cover.

The LVT cells that setup repair takes are on long paths, whose FF delay
stays well above the hold requirement. The number of hold cells changes with
the short paths, which the clock does not change, so it is expected near
R3's (2,718 in the partition and 1,018 at the top), within about 20%.

15.7 Floorplan and congestion
-----------------------------

The outlines, macros, pins and grids are release 2.0's (section 14), and the
settings of both levels source release 2.0's. The partition's start
utilization is therefore 64.5%, against the requirements' 52%, for the
reason given in section 14.1, and the item stays open in the pending list.
The floorplan check holds the partition to at most 72% after placement and
75% at the end (R3: 68.7% and 71.8%), which bounds the growth from repair at
3 points over R3. R3's partition ended global routing with no overflow.

R3's top ended global routing 4 tracks over the adjusted capacity, at the
mouth of the middle plain channel into the central channel. The channel as a
whole holds 18% cells, so the overflow is wire demand: the status bus on its
way to the column copies, and the link and crossbar wires that come down to
the partitions' pins near their corners. Two means act on it without moving
the top's ports, which chip integration has fixed: a lower placement density
spreads the limiter and the status copies at the channel's middle, which
pack to about half of the rows at 0.60, and so spreads their wires; and
global placement that makes room for wires. The top's density is lowered
from 0.60 to 0.45, judged at global route before detailed routing. Where an
overflow remains at the lowest density that does not cost setup, detailed
routing starts with it, and it is listed as open.

15.8 Power and IR drop
----------------------

The workload's switching scales with the clock, 1,000 / 900 = 1.11, and the
SRAMs' leakage (0.77 mW a partition, typical view) does not. With R3's
37.15 mW and 306.6 mW at TT the expected power is about 41.2 mW a partition
and 340 mW for the unit, of which about 2% is leakage, nearly all of it the
SRAMs'. The static drop follows the current, so R3's drop on each rail is
scaled by 1.11.

.. table:: Expected power and static drop at 1.0 ns

   ==============  ===============  ==============  ================  ======
   Level           Power, TT        Drop, VDD and   Drop, VDD and     Share
                   (R3, expected)   VSS (R3)        VSS (expected)
   ==============  ===============  ==============  ================  ======
   Partition       37.15, 41.2 mW   0.31%, 0.30%    0.35%, 0.34%      0.5%
   Unit            306.6, 340 mW    1.72%, 1.48%    1.91%, 1.65%      2.5%
   ==============  ===============  ==============  ================  ======

Both levels keep their grids. The partition's drop stays under its share by
30% and the top's by 24%, and the two add to 2.26% against the 3% limit.

15.9 RTL
--------

No RTL change is planned. Release 3.0's RTL is release 2.0's (release 1.0's
with the flow-hash patch of ``eco/``), and every netlist of release 3.0 is
proved equal to it.

15.10 Results against release 2.0
---------------------------------

Run R5, ``make signoff RECORD=1`` on a clean checkout of ``38749a0`` with an
empty build folder, signed off both 1 GHz levels (runs/release.rst, section
13). The table compares release 2.0 (run R3) with release 3.0 (run R5), from
each run's sign-off reports and own checks. The achieved minimum period is
the period less the worst setup slack at SS. Utilization is the design area
(cells, taps and macros or partitions, without fill) over the core, from the
flow's area reports. Power is split into its dynamic part and leakage, and
the unit's includes its eight partitions. Figures through the SRAMs rest on
their typical views.

.. list-table:: Release 2.0 (run R3) against release 3.0 (run R5)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (R3)
     - Release 3.0 (R5)
   * - Clock
     - 1,111 ps
     - 1,000 ps
   * - Setup slack, func, SS: partition, top, flat
     - +17.5, +46.1, +16.6 ps
     - +16.4, +20.0, +9.7 ps
   * - Achieved minimum period, SS: partition, top, flat
     - 1,093.5, 1,064.9, 1,094.4 ps
     - 983.6, 980.0, 990.3 ps
   * - Hold slack, func, SS: partition, top, flat
     - +38.3, +37.4, +38.4 ps
     - +31.5, +42.4, +33.4 ps
   * - Hold slack, func, FF: partition, top, flat
     - +12.8, +9.2, +13.1 ps
     - +12.7, +12.3, +12.7 ps
   * - Cells by Vt, partition: RVT, LVT, SLVT
     - 14,923 (91.1%), 1,466, 0
     - 14,607 (87.0%), 2,177, 0
   * - Cells by Vt, top: RVT, LVT, SLVT
     - 18,212 (69.6%), 7,945, 0
     - 18,057 (66.3%), 9,170, 0
   * - Synthesized cells, partition and top
     - 12,361 and 14,345
     - 12,406 and 14,588
   * - Cell area, partition and top's own (sign-off)
     - 2,754.1 and 3,451.3 um2
     - 2,772.9 and 3,618.3 um2
   * - Hold cells, partition and top
     - 2,718 and 1,018
     - 3,085 and 925
   * - Partition utilization, placement and end
     - 69.2% and 72.2% (5,966 and 6,231 um2)
     - 69.2% and 72.5% (5,970 and 6,250 um2)
   * - Top utilization with the partitions, placement and end
     - 72.0% and 71.9% (79,482 and 79,309 um2)
     - 72.0% and 72.0% (79,475 and 79,476 um2)
   * - Clock insertion and skew over all core_clk flops, SS, flat
     - 505.5 ps, 61.1 ps
     - 503.7 ps, 63.8 ps
   * - Clock inside the partition, mean insertion and skew, SS
     - 176.3 ps, 41.9 ps
     - 169.3 ps, 43.5 ps
   * - IR drop, partition, VDD and VSS (share 0.5%)
     - 0.31%, 0.30%
     - 0.34%, 0.34%
   * - IR drop, top, VDD and VSS (share 2.5%)
     - 1.72%, 1.48%
     - 1.91%, 1.64%
   * - Power, workload at TT, partition: dynamic, leakage
     - 37.15 mW: 36.37 mW, 0.78 mW
     - 41.18 mW: 40.40 mW, 0.78 mW
   * - Power, workload at TT, unit: dynamic, leakage
     - 306.6 mW: 300.4 mW, 6.24 mW
     - 340.2 mW: 334.0 mW, 6.25 mW
   * - Wire length, partition and top
     - 107,839 um, 895,358 um
     - 109,726 um, 906,471 um
   * - Global route overflow, partition and top
     - 0 and 4 tracks
     - 0 and 2 tracks
   * - RTL changes
     - the flow-hash patch of release 1.1
     - none (no path report called for one)

Both levels closed at 1.0 ns with the means of section 15.2 that need no
change of the design: synthesis at 1.0 ns and repair, which took 711 more
LVT cells in the partition and 1,225 more at the top, and at the top a lower
placement density and a wider setup margin in the last repair. Each class of
section 15.1 met its gain: the path into ``enq_ready``, -94.4 ps in G1,
ended at +39.3 ps in 17 cells, 2 of them RVT. RVT stays at 87.0% and 66.3%,
far above the floor. The power and the drop came within 0.3 mW and 0.01
points of the estimates of section 15.8.

Two figures are over a plan budget. The partition's own skew is 43.5 ps,
within the 45 ps of section 15.5 but over the 40 ps of section 5, for the
reason given there. The top's global route ends 2 tracks over the adjusted
capacity, at the partitions' pin edges (section 15.7 and runs/rtu_1ghz.rst,
G5 to G8), and detailed routing cleared it without a violation.

16. Release 3.1: spare cells
============================

Release 3.1 is release 3.0 laid out again with spare gates and spare flops at
both levels, so that a later functional fix can be made in metal alone: the
same cells in the same places, with only wires and vias changed. Function,
outlines, clock, port cycle behaviour, RTL and testbench are release 3.0's,
and so are the limits, under the level names ``rtu_port_spare`` and
``rtu_top_spare``. Release 3.0's figures below are those of run R5, and the
spare runs K1 to K9 and R6 are recorded in runs/rtu_spare.rst.

16.1 Fixes so far and the mix
-----------------------------

The unit has needed one functional fix, the flow hash of release 1.1. In the
partition it took 56 XOR2 fold gates (LVT, for timing), 56 port buffers and
one hold buffer on each of the 56 new input paths, all behind the header
pins of the north edge; at the top it took two cells. A typical fix of a
control path adds a few inverters and buffers, a NAND, NOR, AND or OR, an
AND-OR or OR-AND term, an XOR for a compare or a parity, a multiplexer,
hold cells for short paths, and a flop or two. The partition's islands hold
every one of these kinds, three buffers, three XOR gates and three delay
cells. The top's islands hold one of each kind, since its fix took two
cells.

.. table:: Spares of one island

   ===========  ==========  ==============  ==============  ===================
   Kind         Cell        Partition       Top             Use
   ===========  ==========  ==============  ==============  ===================
   inverter     INVx1       RVT, LVT        RVT, LVT        polarity
   buffer       BUFx2       2 RVT, LVT      RVT, LVT        port and wire
   NAND         NAND2x1     RVT, LVT        RVT, LVT        AND terms
   NOR          NOR2x1      RVT, LVT        RVT, LVT        OR terms
   AND          AND2x2      RVT, LVT        RVT             resets, enables
   OR           OR2x2       RVT, LVT        RVT             sets, merges
   AOI          AOI21x1     RVT             RVT             AND-OR terms
   OAI          OAI21x1     RVT             RVT             OR-AND terms
   XOR          XOR2x1      RVT, 2 LVT      RVT, LVT        folds, compares
   XNOR         XNOR2x1     RVT             RVT             compares
   multiplexer  AO22x1      RVT             RVT             with an inverter
   delay        HB2xp67     3 RVT           2 RVT           hold
   flop         SDFHx1      RVT             RVT             state, scanned
   tie          TIELOx1     RVT             RVT             holds inputs low
   ===========  ==========  ==============  ==============  ===================

A partition island holds 24 spares and its tie cell, a top island 17 and
its tie cell. The sizes are those that the design uses on its paths (the
``xp`` sizes are barred from repair as too weak for 1 GHz, the delay cell
aside), so a spare drives a wire of a few tens of microns like the cells
round it.

16.2 Reach and the island pitch
-------------------------------

A spare gate that is not next to the logic it joins adds a wire to and from
its island. At SS the gates of the mix take 6.4 ps for each fF of load (5.0 ps
in LVT), and M2 and M3 give 0.206 fF and 41.3 ohm a micron, so each micron of
distance costs about 2.6 ps over the two legs, and the wires' own delay adds
3.4 ps at 20 um. A gate at 20 um thus costs about 56 ps of wire and 20 to
30 ps of its own delay, about 80 ps in all, and two gates in series about
110 ps. In the first spare partition (run K1), the 4,489 register data
inputs had this setup slack at SS:

.. table:: Setup slack of the partition's register data inputs, K1

   ===================  ==========  ==========
   Slack at SS          Inputs      Share
   ===================  ==========  ==========
   under 40 ps          156         3.5%
   40 to 80 ps          51          1.1%
   80 to 120 ps         39          0.9%
   120 to 200 ps        422         9.4%
   200 ps or more       3,821       85.1%
   ===================  ==========  ==========

A new gate at 20 um thus fits 95.4% of the data inputs, and two gates in
series (an AND from a NAND and an inverter, say) 94.5%. AND and OR are in the
mix so that the commonest two-gate builds, a reset or enable term among
them, take one gate. Paths with less slack take the nearest island's LVT
spares, or a fix that also swaps the threshold of a cell is not metal-only.
This gives the reach:

* every logic cell has a spare gate of every kind within 20 um, and
* a spare flop within 40 um (a new register sits between two such legs,
  and 85% of the data inputs have at least 200 ps).

Distances are Manhattan, between cell centres, since a fix routes along the
tracks. Islands stand on a staggered lattice: points 16 um apart on both
axes whose row and column numbers add up to an even number. Every place of
the core lies within one pitch (Manhattan) of such a point, and an island's
cells lie within about 2.5 um of its centre, which leaves 1.5 um for
legalization inside the 20 um reach. Each island also holds a flop, so the
flop reach is met with room to spare.

A large fix draws on islands farther away where its paths have the slack.
The flow-hash fix's input paths had at least 225.6 ps of setup slack at SS
(runs/rtu_eco.rst), which allows a spare buffer up to about 70 um from its
pin. In run K9, 15 of the partition's 29 islands lay within 40 um of the
north edge, with 45 buffers, 45 delay cells and 45 XOR2 (30 of them LVT),
and 25 within 70 um, with 75 of each (50 LVT XORs). The same fix could thus
be made from the spares, with the buffers and delay cells beyond 40 um on
the inputs that have the most slack, and RVT XORs where the fold has the
time (release 1.1's first trial of it, with RVT XORs, kept 148.2 ps).

16.3 Islands and their places
-----------------------------

The spare stage (``flow/lib/spares.tcl``) runs on the legal placement, before
the clock tree, and finds its places by query. Islands must cover every
place where a cell can stand, not only the logic placed so far, because the
clock tree and repair add cells later (run K4's top had one repair buffer at
the die's edge 27 um from its nearest island).

1. The free places are the core less the macros and partitions, in bins of
   2 um.
2. A global route of the placed level gives each gcell's use of its tracks.
   An island may take a place only where the busiest layer that a fix routes
   on uses less than 90% of its tracks over the island, so that at least one
   track in ten stays free above it. A partition fix routes on M2 to M4. At
   the top, where the channel's long wires run on M5 to M7, these count too.
3. Each lattice point with a free place within one pitch gets an island at
   the nearest free place within 6 um: inside the core, clear of every macro
   or partition by a halo (1 um in the partition, where the SRAM grid cuts
   the core's straps, and 2 um at the top) and clear of other islands.
4. Places still farther than 16 um from every island (beside macros,
   partitions and the die's edge) are covered greedily: free places on the
   2 um grid are ranked by the bins within 16 um that no island covers yet,
   and the best is taken until none is left.

The global route stage reports the same track use over every island after
the clock tree and repair, and the floorplan check of the final database
fails on an island whose busiest layer has no track left.

.. table:: Spare counts (run K9)

   ====================================  ============  ============
   Figure                                Partition     Top
   ====================================  ============  ============
   Islands (lattice and cover)           29            217
   Spares                                696           4,123
   Of them flops                         29            217
   Tie cells                             29            217
   Standard cells at the end, taps and   17,758        31,953
   fill not counted, spares and ties
   included
   Spares' share of those cells          3.9%          12.9%
   Floor (1.5% of those cells; flops)    267; 16       480; 32
   ====================================  ============  ============

The top's own logic is spread along the central channel, the plain channels
and the 10.8 um margin round the die, so it needs about seven times the
partition's islands. The top's cell count is not bound by the ``cells``
limit, which bounds the synthesized logic cells (design review, Q4).

16.4 Threshold voltages
-----------------------

A metal-only fix cannot change a cell's threshold, so the mix holds LVT
twins of the kinds that end up on critical paths (inverter, buffer, NAND,
NOR, AND, OR, and two of the partition's three XORs, as the flow-hash fix
took LVT XORs), and RVT for the rest. Of a partition island's 24 spares, 8
are LVT, and of a top island's 17, 5. RVT stays far above its 30% floor: R5
had 87.0% in the partition and 66.3% at the top.

16.5 Connection
---------------

* Every input of a spare gate, and the flop's data input, is on its island's
  tie net, driven by the island's TIELOx1 alone (43 inputs in a partition
  island, 30 at the top). A fix cuts that wire at the pin and adds its own,
  so no cell changes. Outputs stay unconnected. Sign-off's electrical check
  judges the tie cell's fanout and load.
* The spare gates and tie cells are ``dont_touch``, so that repair neither
  sizes nor removes them. The flops are not, because the tree builder stops
  at a ``dont_touch`` sink.
* Each spare flop's clock pin is on ``core_clk``'s own net before the tree
  is built, so the tree builder clusters it into an ungated leaf like any
  register without a clock gate. A used spare flop needs no clock-tree change.
* Each spare flop's scan enable is on ``scan_en``. It is stitched into the
  chain of its clock after the nearest chain flop whose output feeds one
  scan input directly, so every chain passes through a few spare flops and
  a used spare flop stays scanned. In function mode its data input is low
  and its output feeds only the next scan input.
* Registers of the design reset synchronously, from the partition's
  registered ``reset_n`` and the top's synchronized ``rst_n``. A fix that
  uses a spare flop resets it the same way: its data input takes the new
  value through a spare AND2 with that reset net.
* The floorplan check holds the base to these rules on the placed and the
  final databases: count and floor, the mix of each island, both
  thresholds, distances, tie-offs, ``dont_touch``, flop data, scan enable,
  an ungated clock, the chains, and free tracks over the islands. After a
  fix the used spares leave their tie nets, so a fix's own check applies the
  tie, data and mix rules to the unused spares only, and the floors stay the
  base's.

16.6 Cost against release 3.0
-----------------------------

The spares add 78 um2 of cells to the partition (0.9 points of its
utilization) and 478 um2 to the top, 1.4 points of the 34,783 um2 outside
the partitions. The expected costs are:

* Timing: legalization moves a few cells round each island. Setup should
  stay within 10 ps of release 3.0's at both levels, and hold is repaired as
  before.
* Flat timing derates the capture side over the whole tree, the top's
  300 ps ahead of each partition's pin included, while the input budgets
  count from the unit's underated mean arrival, so the header inputs into
  the partition's hash registers read about 40 ps worse there than in the
  partition alone. With the spares in the tree those registers came earlier
  and flat timing missed by 2.4 ps (run K4), so the spare partition's flow
  keeps 20 ps more on the header inputs.
* Clock: 29 more sinks on the partition's tree and 217 at the top. The
  partition's registers keep a skew of about 45 ps; the hierarchy's
  insertion and skew stay within 600 and 100 ps.
* Power: the spares' inputs are constant, so only their leakage and the
  flops' clock pins cost power. K1's partition drew 41.29 mW with 0.78 mW of
  leakage at TT, against R5's 41.18 and 0.78 mW. The unit should stay within
  about 2 mW of R5's 340.2 mW.
* IR drop: the partition read 0.34% in K1, as in R5. The top's share should
  not change measurably.
* Congestion: each island adds one tie net of up to 44 short pins on M1 and
  M2, inside the island.

16.7 The pin edges
------------------

Release 3.0's top ended global routing 2 tracks over on 2 gcell edges in
the central channel, where the link-layer and crossbar wires come down to
the partitions' north edges. Each partition has 912 signal pins on M5 at
two tracks' spacing along its 97.2 um north edge, which they take up for
94% of its length. Three means were tried in release 3.0 (a lower placement
density, placement that makes room for wires, and plain channels without
cells); each moved or reduced the overflow without clearing it at no cost
in setup. For release 3.1 three more were tried with the spares in (runs
K3, K5 and K6): the partition's pins on M3 and M5, which halves the use of
each layer; soft placement bands of 40% density 6 um deep in front of every
pin edge; and islands kept 6 um off the pin edges. None cleared the overflow
(2 to 15 tracks over, at the same edges), and the pins on two layers cost
the top 23 ps of setup on its longest link inputs, so release 3.1 keeps
release 3.0's pins, and the hand-off LEF's pins and the integration notes
are unchanged. Global routing thus ends a few tracks over at the pin edges,
which stays an open item with its figure (signoff/pending), and detailed
routing must end without a violation. A later fix that needs new wires
across such an edge should use the free tracks that the router reports
there, or route on M6 and M7 above it.

16.8 The next fix
-----------------

A metal-only fix on this base is built as an ECO stage on the routed
databases, with its own sign-off configurations at both levels:

1. The RTL change is a patch in ``eco/``, and the patched RTL is synthesized
   at 1.0 ns. The changed registers' fan-in cones are compared with the base
   netlist; register names match, gate and net names do not.
2. Each new gate is mapped onto a named spare of its function and threshold
   (``spare_i012_nand_l``, say), taken from the island nearest the middle of
   its inputs and output that the path's slack allows (section 16.2). Other
   functions are built from the mix (a multiplexer as AO22 with an inverter
   on the select), new registers take spare flops, and hold fixes take
   delay cells. The hand-off spare list gives each spare's cell, threshold,
   place and island.
3. In the database only connections change: each used input leaves its tie
   net for the fix's net, and each used output joins its net. No cell is
   added, moved, resized or removed, fill included.
4. Only the changed nets are routed. From the base DEF every other net is
   made special with its shapes as special wires, the changed nets are routed
   in detail, and their wiring is spliced into the patched DEF. The router
   then cannot move a neighbour or a clock trunk.
5. A partition fix lands in all eight instances, so it is signed off at the
   partition and then at the top with the fixed partition's views, and flat
   timing of the top with its eight partitions must pass (setup at SS, hold
   at SS and FF) before the fix is released. Each level's configuration
   holds the base's limits with::

       [frozen]
       start  = "build/rtu_port_spare/final.def"
       keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
       reason = "metal-only fix on the spare cells of release 3.1"

   (at the top, ``build/rtu_top_spare/final.def``), and goals hold
   ``cells_added``, ``cells_moved`` and ``cells_removed`` at 0.
   ``base_layers`` holds the same cells in the same places, fill included.

16.9 Review
-----------

The section was reviewed before the layout runs that decide release 3.1, and
its findings stand as rows T1 to T7 in the first section of the Altais-RTU
design review. The trial runs K1 to K7 came before the findings, K8 and K9
with their fixes after them, and run R6 last.

16.10 Results against release 3.0
---------------------------------

Run R6, ``make signoff RECORD=1`` on a clean checkout of ``d2a1036`` with an
empty build folder, signed off both spare levels (runs/release.rst, section
17). The table compares release 3.0 (run R5) with release 3.1 (run R6), from
each run's sign-off reports and own checks. The achieved minimum period is
the period less the worst setup slack at SS. Utilization is the design area
(cells, taps and macros or partitions, without fill) over the core, from the
floorplan check at placement (with the spares for release 3.1) and at the
end. Power is split into its dynamic part and leakage, and the unit's
includes its eight partitions. Figures through the SRAMs rest on their
typical views.

.. list-table:: Release 3.0 (run R5) against release 3.1 (run R6)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0 (R5)
     - Release 3.1 (R6)
   * - Setup slack, func, SS: partition, top, flat
     - +16.4, +20.0, +9.7 ps
     - +13.6, +25.1, +12.9 ps
   * - Achieved minimum period, SS: partition, top, flat
     - 983.6, 980.0, 990.3 ps
     - 986.4, 974.9, 987.1 ps
   * - Hold slack, func, SS: partition, top, flat
     - +31.5, +42.4, +33.4 ps
     - +36.1, +45.5, +36.1 ps
   * - Hold slack, func, FF: partition, top, flat
     - +12.7, +12.3, +12.7 ps
     - +12.8, +12.3, +12.4 ps
   * - Spares, partition: islands, spares, flops, tie cells
     - none
     - 29, 696, 29, 29
   * - Spares, partition, by kind (RVT and LVT)
     - none
     - inverter 29 and 29, buffer 58 and 29, NAND, NOR, AND and OR 29
       and 29 each, AOI, OAI, XNOR and AO22 29 RVT each, XOR 29 and 58,
       delay 87 RVT, flop 29 RVT; 464 RVT and 232 LVT
   * - Spares, top: islands, spares, flops, tie cells
     - none
     - 217, 4,123, 217, 217
   * - Spares, top, by kind (RVT and LVT)
     - none
     - inverter, buffer, NAND, NOR and XOR 217 and 217 each, AND, OR, AOI,
       OAI, XNOR and AO22 217 RVT each, delay 434 RVT, flop 217 RVT;
       3,038 RVT and 1,085 LVT
   * - Spares' share of the level's cells, partition and top
     - none
     - 3.9% of 17,758, 12.9% of 31,953
   * - Cells by Vt, partition: RVT, LVT, SLVT
     - 14,607 (87.0%), 2,177, 0
     - 15,568 (87.7%), 2,190, 0
   * - Cells by Vt, top: RVT, LVT, SLVT
     - 18,057 (66.3%), 9,170, 0
     - 21,343 (66.8%), 10,610, 0
   * - Cell area, partition and top's own (sign-off)
     - 2,772.9 and 3,618.3 um2
     - 2,872.2 and 4,016.7 um2
   * - Partition utilization, placement and end
     - 68.8% and 72.0%
     - 69.7% and 73.2%
   * - Top utilization with the partitions, placement and end
     - 72.0% and 72.0%
     - 72.2% and 72.1%
   * - Clock insertion and skew over all core_clk flops, SS, flat
     - 503.7 ps, 63.8 ps (36,343 flops)
     - 514.6 ps, 60.8 ps (36,792 flops)
   * - Clock inside the partition, mean insertion and skew, SS
     - 169.3 ps, 43.5 ps
     - 171.7 ps, 47.2 ps
   * - IR drop, partition, VDD and VSS (share 0.5%)
     - 0.34%, 0.34%
     - 0.34%, 0.34%
   * - IR drop, top, VDD and VSS (share 2.5%)
     - 1.91%, 1.64%
     - 1.91%, 1.64%
   * - Power at TT, partition: total, dynamic, leakage
     - 41.18, 40.40, 0.78 mW
     - 41.28, 40.50, 0.78 mW
   * - Power at TT, unit: total, dynamic, leakage
     - 340.2, 334.0, 6.25 mW
     - 341.8, 335.5, 6.25 mW
   * - Global route overflow, partition and top (before and after the
       repair on the routes)
     - 0, and 2 and 2 tracks
     - 0, and 4 and 13 tracks
   * - Wire length, partition and top
     - 109,726 um, 906,471 um
     - 112,606 um, 941,083 um

Every target is met at 1.0 ns with the spares in, and the spare targets of
sections 16.2 to 16.5 hold at both levels (floorplan check): no logic cell
is farther than 16.4 um from a spare of any kind in the partition (16.6 um
at the top), or than 15.7 um from a spare flop (15.5 um). The spares cost
2.8 ps of the partition's setup and 0.1 mW of its power, the top's and the
flat setup came out 5.1 ps and 3.2 ps better, within the spread of
placement, and leakage is unchanged at the precision of the report. Two figures are over a plan budget: the
partition's own skew is 47.2 ps, over the 45 ps of section 15.5, with 29
spare flops on its ungated leaves (the skew across the hierarchy is 60.8 ps,
within 100 ps), and the top's global route ends 4 tracks over before the
repair and 13 after it, at the partitions' pin edges (section 16.7), which
detailed routing cleared without a violation.

17. Release 3.2: the queue depth rounded up, in metal alone
============================================================

Release 3.2 changes one function of the partition: the queue depth in bits
3:0 of ``stat_local`` is the number of stored descriptors divided by 8 and
rounded up, where releases 1.0 to 3.1 round it down (Altais-RTU interface,
section 7.6). A port that holds 1 to 7 descriptors then no longer ties with
an idle port on depth. The fix is made on release 3.1's routed databases
with the spare cells that they hold: every cell of release 3.1 stays in its
place and at its size at both levels, and only connections, wires and vias
change. The limits are release 3.1's with four more goals, ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved``, each at most 0,
under the level names ``rtu_port_metal`` and ``rtu_top_metal``.

17.1 Order of the work
----------------------

The section was written from the figures of three kinds of run that change
no routed database of a level, and was then reviewed (section 17.10) before
the first run of the fix stage:

* a synthesis of the patched RTL at 1.0 ns and a logic comparison of
  release 3.1's netlist with the patched RTL (section 17.3);
* six router probes on a scratch copy of release 3.1's routed partition
  (X1 to X6, runs/rtu_metal.rst), which made the edit of section 17.3 in
  memory, routed it and wrote DEF text only for comparison, to find the
  layers on which the router leaves every other wire alone (section 17.5);
* a planning run of the fix stage (D0, ``METAL_PLAN=1``), which makes the edit
  in memory, routes it globally, estimates the new wires from the placement
  and writes reports and a netlist, but no database (sections 17.5 and 17.6).
  The netlist was proved equal to the patched RTL.

The fix stage's runs (D1 onwards) and run R7 came after the review.

17.2 Specification, RTL and testbench
--------------------------------------

Section 7.6 of the Altais-RTU interface gives the depth by release in a
table, with the effect on a tie between an idle port and one holding 3
descriptors. The RTL change is ``eco/rtl_queue_depth.patch``, and the
testbench change ``eco/tb_queue_depth.patch``, written from the interface by
another author. Both apply after the locked flow-hash patches to a copy of
the sources in ``build/metal/src``, which the metal levels' design files,
synthesis, equivalence, testbench, coverage and mutant checks read. The
testbench patch rounds the reference model's depth up, so that the
status-byte check of every run follows section 7.6, and adds three tests
inside existing runs, since the bench keeps its 12 runs:

* ``depth_points`` (queues runs): every port of a unit at 0, 1, 7, 8, 9, 16,
  17, 112, 113 and 120 stored descriptors, with every VL held by credit,
  read exactly on ``stat_e_out`` and ``stat_w_out``, which carry the
  partitions' ``stat_local`` bytes two registers later (section 8.1).
  Sign-off's bench check bars references inside the design, so the
  partition's own port is read there.
* ``depth_fill`` (queues runs): every port fills to 120 over several VLs
  and empties again, with enqueues and loads in the same cycle, checked
  every cycle against the model within the latency of section 7.6.
* ``depth_tie`` (select runs): an idle port and a port holding 1 to 7
  descriptors, with equal credit, as candidates 0 and 2 of one group, for
  the 256 flows of section 6.3 that spread evenly over ``g``. Every
  decision must go to the idle port; release 3.1's RTL sends 128 of 256 to
  the loaded one.

On release 3.1's RTL each of the three tests fails on its own verdict
(``make depth-case``), and five mutants of the new RTL line, release 3.1's
round-down among them (the same function as ``rest_zero`` stuck at 1), are
each caught by the queues and select runs (``make depth-mutants``).

17.3 The gate-level change
--------------------------

The RTL change is one line of ``rtu_egress``: the status byte takes
``held_q[6:3] + (held_q[2:0] != 0)`` in place of ``held_q[6:3]``. At most
120 descriptors are held, so the sum never passes 15. The logic comparison
of release 3.1's synthesized netlist with the patched RTL found exactly four
points that differ, the data inputs of ``u_egress.stat_local[3:0]``, and
named the gates ahead of them. Nothing else of the partition changes, and
the top's own RTL does not change. The patched RTL synthesized at 1.0 ns
gives these cones for the four registers (the reset buffer, which both
share with the rest of the status byte, aside):

.. table:: Fan-in cones of the changed registers

   ====================  =====================================  ===========================================
   Register              Release 3.1's netlist                  Patched RTL, synthesized at 1.0 ns
   ====================  =====================================  ===========================================
   ``stat_local[0]``     INVx1 on ``held_q[3]``, AND2 with      AND3 of an AO21 (``held_q[2:0]`` and
                         the reset                              ``held_q[3]``), a NAND2 and the reset
   ``stat_local[1]``     INVx1 on ``held_q[4]``, AND2           OA211 of the carry, ``held_q[4]`` and the
                                                                reset
   ``stat_local[2]``     INVx1 on ``held_q[5]``, AND2           OA211, with an AND2 carry chain
   ``stat_local[3]``     NOR2 of ``held_q[6]``'s QN and the     AO33 of the carry, ``held_q[6]`` and the
                         reset                                  reset
   All four              7 cells                                16 cells: 3 AND2, 2 AND3, AO21, AO33,
                                                                NAND2, 2 OA211, 6 INVx1
   ====================  =====================================  ===========================================

AND3, AO21, AO33 and OA211 are not in the spare mix (section 16.1), and the
synthesized cones fold the reset into the new logic, so they cannot be
copied gate for gate. The fix keeps release 3.1's reset gates (the three
AND2 and the NOR2) and builds the rounded-up depth ahead of them from the
count registers' QN outputs (``count_n[k]`` is the complement of
``held_q[k]``):

.. table:: Gates of the fix

   ==============  ======  ==========================  ===========================================
   Output          Kind    Inputs                      Function
   ==============  ======  ==========================  ===========================================
   pair_zero       AND2    count_n[1], count_n[2]      ``held_q[2:1]`` is zero
   rest_zero       AND2    count_n[0], pair_zero       ``held_q[2:0]`` is zero: no round-up
   depth[0]        XOR2    count_n[3], rest_zero       ``held_q[3]`` XOR the round-up
   carry_n[1]      OR2     count_n[3], rest_zero       low when bit 0 carries
   depth[1]        XOR2    count_n[4], carry_n[1]
   carry_n[2]      OR2     count_n[4], carry_n[1]      low when bit 1 carries
   depth[2]        XOR2    count_n[5], carry_n[2]
   carry[3]        NOR2    count_n[5], carry_n[2]      high when bit 2 carries
   depth[3]        XNOR2   count_n[6], carry[3]
   depth_n[3]      INV     depth[3]                    for the NOR2 reset gate of bit 3
   ==============  ======  ==========================  ===========================================

The reset gates of ``stat_local[2:0]`` take ``depth[2:0]`` in place of the
inverter outputs that carried ``held_q[5:3]``, and the NOR2 of
``stat_local[3]`` takes ``depth_n[3]`` in place of ``held_q[6]``'s QN. The
three inverters keep their other loads (9, 3 and 2 inputs), so no cell is
left without a load. The change is written as ``eco/queue_depth_gates.txt``,
which the fix stage reads.

Worked through the gates: with 0 descriptors every ``count_n`` is 1, so
``rest_zero`` is 1, ``depth[0]`` is 1 XOR 1 = 0, ``carry_n[1]`` and
``carry_n[2]`` are 1, ``carry[3]`` is 0 and ``depth[3]`` is XNOR(1, 0) = 0:
depth 0. With 8 (``held_q`` = 0001000), ``rest_zero`` is 1 and
``count_n[3]`` is 0, so ``depth[0]`` = 1 and ``carry_n[1]`` = 1: depth 1.
With 9 (0001001), ``rest_zero`` is 0, so ``depth[0]`` = 0 XOR 0 = 0,
``carry_n[1]`` = 0, ``depth[1]`` = 1 XOR 0 = 1 and ``carry_n[2]`` = 1:
depth 2. With 120 (1111000), ``rest_zero`` is 1, ``carry_n[1]`` = 1, so no
carry, and the depth is ``held_q[6:3]`` = 15.

17.4 Spares of the fix
----------------------

The stage takes the island nearest the middle of the cells that the fix
joins (the seven count registers and the four reset gates, whose middle is
at (54.6, 65.4) um) among those whose unused spares hold every kind of the
fix, and RVT ahead of LVT within a kind. That is island 25, 8.3 um from the
middle, whose track use after release 3.1's global route was 64% (section
16.3). Every gate of the fix comes from it:

.. table:: Mapping onto the spares of island 25 (planning run)

   ==============  ======================  ==============  =====  ================  ==========
   Output          Spare                   Cell            Vt     Place (um)        To middle
   ==============  ======================  ==============  =====  ================  ==========
   pair_zero       ``spare_i025_and_r``    AND2x2          RVT    (62.59, 67.91)    10.5 um
   rest_zero       ``spare_i025_and_l``    AND2x2          LVT    (59.78, 68.72)     8.5 um
   depth[0]        ``spare_i025_xor_r``    XOR2x1          RVT    (62.26, 68.72)    11.0 um
   carry_n[1]      ``spare_i025_or_r``     OR2x2           RVT    (59.56, 68.98)     8.6 um
   depth[1]        ``spare_i025_xor_l``    XOR2x1          LVT    (59.08, 68.98)     8.1 um
   carry_n[2]      ``spare_i025_or_l``     OR2x2           LVT    (60.10, 68.72)     8.8 um
   depth[2]        ``spare_i025_xor2_l``   XOR2x1          LVT    (60.05, 68.98)     9.1 um
   carry[3]        ``spare_i025_nor_r``    NOR2x1          RVT    (61.78, 67.91)     9.7 um
   depth[3]        ``spare_i025_xnor_r``   XNOR2x1         RVT    (61.18, 68.98)    10.2 um
   depth_n[3]      ``spare_i025_inv_r``    INVx1           RVT    (59.86, 68.44)     8.3 um
   ==============  ======================  ==============  =====  ================  ==========

Six spares are RVT and four LVT; the LVT ones are taken because the island
holds one RVT AND, OR and XOR each, not for speed. The 19 inputs of these
ten spares are cut from ``spare_i025_tie_net``. The tie net keeps its
TIELOx1 and the other 24 inputs of the island (the LVT inverter, three
buffers, two NAND, the LVT NOR, AOI21, OAI21, AO22, three delay cells and
the flop's data input), so the unused spares stay tied and ``dont_touch``;
the used ones stay ``dont_touch`` too. The island's flop is not used, and
the scan chains do not change. After the fix the partition holds 686 unused
spares in 29 islands, every island but island 25 complete.

17.5 Nets, layers and tracks
----------------------------

The fix changes 21 nets: 10 new ones, the island's tie net, the seven
count outputs ``count_n[6:0]`` (``count_n[6]`` loses the NOR2's input and
gains the XNOR2), and the three inverter outputs that lose an AND2 input.
The stage removes the wires of the five nets that lose pins (the tie net,
``count_n[6]`` and the three inverter outputs), so that no wire is left at a
pin that now belongs to another net. The six count outputs that only gain
pins keep their wires, which the router extends to the new pins and reroutes
in part near them. Only these 21 nets are routed in detail; the router loads
every other wire as it stands, and moves one only where the fix's layers run
short of tracks (probes X2 and X4). The cells' pins are on M1, so the fix
always changes M1 and its vias. In release 3.1 the eleven changed nets that
exist already lie on M1 to M4:

.. table:: Release 3.1's layers of the changed nets that exist

   ==================================  ===========================  ==========
   Net                                 Base net names               Layers
   ==================================  ===========================  ==========
   ``count_n[0]``, ``[1]``, ``[3]``    _01578_, _01579_, _01581_    M1 to M4
   ``count_n[2]``, ``[4]``, ``[5]``    _01580_, _01582_, _01583_    M1 to M3
   ``count_n[6]``                      _01584_                      M1 to M4
   ``held_q[3]`` inverter output       _06736_                      M1 to M4
   ``held_q[4]``, ``[5]`` inverters    _06903_, _06905_             M1 to M3
   ``spare_i025_tie_net``              the same                     M1 to M3
   ==================================  ===========================  ==========

Removing or rerouting any of them therefore cannot change M5 to M9, and the
``[frozen]`` check of every run confirms it. The routing layers of the
changed nets are set with ``set_net_routing``; the stage is probe X6's
procedure:

.. table:: Router probes on release 3.1's partition

   ======  ====================================================  ==================================
   Probe   Changed nets: wires removed, layers                   Other nets' wiring
   ======  ====================================================  ==================================
   X1      every changed net's wires removed, any layer          unchanged; the fix reached M6
   X2      wires removed where pins are lost, all on M2 to M3    one neighbour (``enq_ready[7]``)
                                                                 moved
   X3      wires removed where pins are lost, any layer          unchanged; the fix reached M6
   X4      as X3, new and losing nets on M2 to M3                one clock leaf wire
                                                                 (``clknet_leaf_60_core_clk``) moved
   X5      as X3, new and losing nets on M2 to M4                unchanged; the others reached M5
   X6      as X3, all changed nets on M2 to M4                   unchanged; the fix ends on M4
   ======  ====================================================  ==================================

M2 and M3 alone are too few tracks round the island, and the router then
moves a neighbour, so the fix is held to M2 to M4, and M5 to M9 stay as
they are. In the planning run's global route the changed nets span 315
gcells between (51.6, 62.9) and (62.9, 71.0) um, with these tracks:

.. table:: Tracks over the fix's gcells (planning run, after the fix's global route)

   =====  ==========  =========  ===============
   Layer  Capacity    In use     Fullest gcell
   =====  ==========  =========  ===============
   M2     4,662       73%        93%
   M3     4,995       57%        88%
   M4     3,759       50%        83%
   M5     3,735       47%        92%
   =====  ==========  =========  ===============

Every layer of the fix has at least a quarter of its tracks free over the
area, and no gcell is full.

17.6 Timing of the changed paths
--------------------------------

The planning run times the edit with the new wires estimated from the
placement and release 3.1's extraction for the rest. The longest new path,
into ``stat_local[3]``, passes eight gates (two AND2, two OR2, NOR2, XNOR2,
inverter and the NOR2 reset gate) and the wires to and from the island.
The figures are setup and hold slack in ps, from the count registers to each
rewired register, and the worst of all paths through each count output.

.. table:: Slack of the changed paths, release 3.1 and planning run (ps)

   ====================================  =============  =============  ============  ============
   Endpoint or path                      Setup SS, 3.1  Setup SS, fix  Hold FF, 3.1  Hold FF, fix
   ====================================  =============  =============  ============  ============
   count to ``stat_local[0]``            642.3          635.6          81.2          60.9
   count to ``stat_local[1]``            751.9          634.0          58.0          58.6
   count to ``stat_local[2]``            720.0          581.7          58.8          60.4
   count to ``stat_local[3]``            776.9          534.2          46.8          64.4
   through ``count_n[0]`` to ``[2]``     371.5          366.0          25.3          26.6
   through ``count_n[3]`` to ``[6]``     343.6          325.6          29.8          37.6
   ====================================  =============  =============  ============  ============

(The rows for several count outputs give the worst of them.) Hold at SS
stays above 110 ps on the rewired inputs. The worst setup path into each
status register remains the reset path from ``reset_n``, 395.4 ps at SS
for ``stat_local[3]``, which the fix does not touch. The added loads on the
count outputs cost their other paths at most 21 ps of setup at SS, all of
which keep over 320 ps. No path needs a hold fix, so no delay cell is used.
The partition's worst setup path (13.6 ps at SS in run R6) and its worst
hold paths lie elsewhere and do not change.

17.7 The eight partitions and the top
-------------------------------------

The partition is one hardened layout placed eight times, so the fix is in
all eight instances, and the top's own cells and wires stay release 3.1's.
The changed paths run from register to register inside the partition. The
ports' timing arcs come from registers and wires that the fix does not
touch, so the partition's views should give the top the same arcs, and the
top's and the flat figures should equal release 3.1's within the noise of
extraction. The top is signed off with the fixed partition's views, and
flat timing reads both levels' final netlists and extractions, so the fix
is timed in all eight instances. The status copy in every partition then
carries the rounded-up depth of all 64 ports, from the fixed partitions of
all eight units on the chip.

17.8 Masks
----------

The base layers (wells, active, poly, gate cut and contacts) and M5 to M9
do not change at either level. In the partition M1, V1, M2, V2, M3, V3 and
M4 change, at the fix's island and around the count registers. The top's
GDS changes on the same layers, inside each of the eight partition
instances, and nowhere else. The hand-off lists the layers that differ by a
layer-by-layer comparison of each level's GDS with release 3.1's.

17.9 Frozen tables
------------------

Each level's sign-off configuration compares its final DEF with release
3.1's, rebuilt from the same checkout. The check's ``layers`` key names the
layers that must stay as they are (wires, vias and fill on them), so it
lists those above the fix's routes; a layer that the fix changes cannot be
listed. The partition:

.. code-block:: toml

   [frozen]
   start  = "build/rtu_port_spare/final.def"
   keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
   layers = ["M5", "M6", "M7", "M8", "M9"]
   reason = "metal-only fix of the queue depth on the spares of release 3.1"

The top has the same table with ``build/rtu_top_spare/final.def``, and as
its own wires do not change at all, it also keeps ``netlist`` and every
layer from M1 to M9. Neither table has an ``except``. The goals hold the
four cell figures at 0, and ``nets_rerouted`` is reported: 21 in the
partition. At the top the check stops before it compares anything, since
the top's final DEF is its start byte for byte (run D1 found this after the
review), so the top's table and cell goals stand in ``signoff/pending``
under ``tool:`` reasons and ``make metal-diff`` gives their figures
(section 17.11).

17.10 Review
------------

The section was reviewed before the first run of the fix stage, with only
the requirements, the two metal limits and the section, and its findings
stand as rows U1 and U2 in the first section of the Altais-RTU design
review: the section did not name the specification, model and testbench
changes (now section 17.2), and it claimed that an incremental global
route removes the wires of every changed net, which the probes did not
show, without the base layers of those nets (now in section 17.5). The
synthesis, the logic comparison, the router probes X1 to X6 and the
planning run D0 came before the review; the fix stage's runs D1 onwards and
run R7 came after it.

17.11 Results against release 3.1
---------------------------------

Run R7, ``make signoff RECORD=1`` on a clean checkout of ``686a12a`` with
an empty build folder, rebuilt release 3.1 byte-identical to run R6, made
the fix, and signed off the partition (runs/release.rst, section 21). The
top passed every check but ``frozen`` and the four cell goals that read its
figures: the check refuses a final DEF equal to its start, and the top's
own layout is release 3.1's byte for byte, so both stand in
``signoff/pending`` under a ``tool:`` reason and ``make metal-diff`` stands
in. The table compares release 3.1 (run R6) with release 3.2 (run R7). The
changed paths run from the count registers to the status registers.

.. list-table:: Release 3.1 (run R6) against release 3.2 (run R7)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.1 (R6)
     - Release 3.2 (R7)
   * - Setup slack, func, SS: partition, top, flat
     - +13.6, +25.1, +12.9 ps
     - +13.6, +25.1, +11.4 ps
   * - Hold slack, func, SS: partition, top, flat
     - +36.1, +45.5, +36.1 ps
     - +36.1, +45.5, +36.1 ps
   * - Hold slack, func, FF: partition, top, flat
     - +12.8, +12.3, +12.4 ps
     - +12.8, +12.3, +12.4 ps
   * - Changed paths: worst setup at SS, worst hold at FF
     - +642.3 ps, +46.8 ps
     - +516.1 ps, +64.1 ps
   * - Other paths through the count outputs: worst setup at SS
     - +343.6 ps
     - +312.8 ps
   * - Cells added, removed, resized, moved: partition; top
     - none
     - 0, 0, 0, 0; 0, 0, 0, 0 (the top by ``make metal-diff``)
   * - Spares used: partition, island 25
     - none
     - AND2 RVT and LVT, OR2 RVT and LVT, XOR2 RVT and two LVT, XNOR2 RVT,
       NOR2 RVT, inverter RVT: 10, 6 RVT and 4 LVT
   * - Spares left: partition, top
     - 696, 4,123
     - 686, 4,123
   * - Nets rerouted: partition, top
     - none
     - 21 (10 new), 0
   * - Wire length: partition, top; the changed nets
     - 112,606 um, 941,083 um; 72.8 um
     - 112,704 um, 941,083 um; 170.8 um
   * - Layers changed
     - none
     - M1, V1, M2, V2, M3, V3 and M4 in the partition
   * - Clock insertion and skew over all core_clk flops, SS
     - 514.6 ps, 60.8 ps
     - 514.6 ps, 60.8 ps
   * - IR drop, partition VDD and VSS; top VDD and VSS
     - 0.34%, 0.34%; 1.91%, 1.64%
     - 0.34%, 0.34%; 1.91%, 1.64%
   * - Power at TT, workload: partition, unit
     - 41.28 mW, 341.8 mW
     - 41.29 mW, 342.0 mW

The fix cost the partition nothing at its worst paths, which lie elsewhere.
The changed paths kept over 500 ps of setup at SS and 64 ps of hold at FF,
so no delay cell was needed. The count outputs' other paths lost up to
37.5 ps of setup at SS against the planning run's 21 ps, because the routed
branches to the island are longer than the placement estimate, and keep
over 312 ps. Flat setup is 1.5 ps lower, on a header path that the fix does
not touch: the register nearest the unit's mean clock arrival, from which
the input budgets count, arrives 1.4 ps later with the fixed partition's
extraction. Power rose by 0.01 mW a partition with the new gates' activity.

18. Release 4.0: SRAM clocks gated on idle cycles
==================================================

Release 4.0 is a low-power derivative of release 3.2 at 1 GHz. Its function
is release 3.2's, the flow hash and the rounded-up queue depth included. The
clock of each SRAM port stops on cycles without an access, and both levels
are laid out anew in release 3.1's outlines and pins, with spare cells. The
limits are release 3.1's with one more goal, ``power_mw``, at most 34.0 mW
for the partition and 285.0 mW for the unit with its eight partitions, at
the power check's typical corner in the sustained workload. The level names
are ``rtu_port_lowpower`` and ``rtu_top_lowpower``. The testbench of release
3.2 is locked whole and runs unchanged.

18.1 Order of the work
----------------------

This section was written from runs that lay out neither new level, and was
reviewed (section 18.11) before the first layout run of either:

* the split of run R7's sign-off power reports by cause (section 18.2,
  ``scripts/power_split.py``);
* timing of R7's routed partition at SS at the SRAM pins (section 18.6);
* a synthesis of the patched RTL at 1.0 ns at both levels (S1, section 18.3);
* sign-off's function checks of both levels on the patched RTL (F1 and F2)
  and the SRAM gate checks of section 18.10;
* probes of the top's spare islands and global route on scratch copies of
  release 3.1's placed and routed top (P1 onwards, runs/rtu_lowpower.rst,
  section 18.9).

The layout runs of the new levels (L1 onwards) and runs R8 to R10 came
after the review.

18.2 Where the power goes
-------------------------

Sign-off's power check runs the sustained workload (3,796 ns) on the final
netlist with its extraction, and charges each SRAM its Liberty power at the
workload's activity plus the macro power for IR analysis that the limits
give (3.34 mW for each forwarding-table bank, 2.23 mW for the group table
and for the link array). The latter is the specification's figure and does
not move with the design. The check takes every pin's activity, clock pins
included, from the workload's simulation of the final netlist, so a
stopped clock is charged only for the edges that it has. The table gives run R7's partition by cause.

.. table:: Partition power by cause, release 3.2 (run R7, TT)

   ======================================== ======= ========
   Cause                                      Cells       mW
   ======================================== ======= ========
   Forwarding table, 4 clock pins                 4    10.76
   Forwarding table, other pins, leakage                0.53
   Forwarding table, IR analysis                       13.36
   Group table, clock pin                         1     2.69
   Group table, other pins, leakage                     0.14
   Group table, IR analysis                             2.23
   Link array, read and write clock pins          1     5.38
   Link array, other pins, leakage                      0.13
   Link array, IR analysis                              2.23
   Clock buffers                                275     1.16
   Clock gates                                   54     0.03
   Registers                                  4,031     2.11
   Other logic                               12,673     0.51
   Spare cells                                  725     0.04
   Cell leakage                                         0.01
   Total                                               41.29
   ======================================== ======= ========

Each row is rounded, so the rows add to 41.31 mW. The SRAMs take 37.45 mW
(91%), of which 17.82 mW is the fixed IR-analysis figure and 18.83 mW the
clock pins. Each SRAM clock pin costs 1.345 pJ at
each rising and each falling edge in its Liberty view, so 2.69 mW at 1 GHz,
whether the SRAM is accessed or not. The registers' largest group is the
partition's 512 status copy registers (0.62 mW), followed by the egress
(0.57 mW) and the lookup (0.43 mW). The top's own logic takes 11.70 mW:
clock buffers 3.21 mW, registers 4.75 mW (the status exchange 3.58 mW and
the limiter 1.06 mW), other logic 3.45 mW, spare cells 0.26 mW and leakage
0.02 mW, beside the eight partitions' 330.35 mW.

The workload's activity gives each SRAM port's accesses. Every clock pin is
clocked in each of the 1,000 cycles, with a rising and a falling edge.

.. table:: SRAM accesses per 1,000 cycles in the workload (run R7)

   =========================== ========== ======== =======
   SRAM port                   Enable     Accesses Clocked
   =========================== ========== ======== =======
   Forwarding table, bank 0    ``ce_in``  617      1,000
   Forwarding table, banks 1-3 ``ce_in``  0        1,000
   Group table                 ``ce_in``  339      1,000
   Link array, write           ``wen_in`` 264      1,000
   Link array, read            ``ren_in`` 0        1,000
   =========================== ========== ======== =======

The workload's destinations all lie in bank 0 of the forwarding table, and
no grant in it needs a word from the link array (``grant_more`` stays low),
so the array is written but never read. Release 3.2's SRAMs are thus clocked on
5,780 of 7,000 port-cycles without an access.

18.3 SRAM clock gates
---------------------

Each SRAM wrapper gates its own clock with ``rtu_clock_gate`` (an ICG cell
with a test enable), enabled by the wrapper's chip enable:

.. table:: SRAM clock gates

   =================== ================ ====== =========
   Wrapper             Gate             Enable Clock pin
   =================== ================ ====== =========
   ``rtu_sram_256x64`` ``u_clock_gate`` ``ce`` ``clk``
   ``rtu_sram_256x32`` ``u_clock_gate`` ``ce`` ``clk``
   ``rtu_rf_128x64``   ``u_read_gate``  ``re`` ``rclk``
   ``rtu_rf_128x64``   ``u_write_gate`` ``we`` ``wclk``
   =================== ================ ====== =========

The test enable of every gate is ``scan_en``, which ``rtu_lookup`` now takes
from the partition as ``rtu_egress`` already did. The partition has seven
gates (four banks, the group table and the link array's two ports), the
unit 56. The SRAM's own enable pin keeps its connection, so an edge that
passes the gate is an access exactly as in release 3.2. The change is
``eco/rtl_lowpower.patch``, which applies after the flow-hash and
queue-depth patches to a copy of the sources in ``build/lowpower/src``;
releases 1.0 to 3.2 keep their own sources. The synthesis at 1.0 ns (S1)
met the clock by its estimate at both levels: 12,409 cells in the partition
(61 clock gates), 14,596 at the top.

With the gate, a clock pin is clocked, with a rising and a falling edge, on
each access only.
From the accesses of section 18.2 each SRAM's clock power becomes:

.. table:: Expected SRAM clock power in the workload

   =========================== =========== =========== ========
   SRAM port                   Release 3.2 Release 4.0 Saving
   =========================== =========== =========== ========
   Forwarding table, bank 0    2.69 mW     1.66 mW     1.03 mW
   Forwarding table, banks 1-3 8.07 mW     0           8.07 mW
   Group table                 2.69 mW     0.91 mW     1.78 mW
   Link array, write           2.69 mW     0.71 mW     1.98 mW
   Link array, read            2.69 mW     0           2.69 mW
   Total                       18.83 mW    3.28 mW     15.55 mW
   =========================== =========== =========== ========

The seven gates replace release 3.1's seven SRAM clock buffers in the tree,
and each costs about as much as the buffer it replaces while its enable is
high; on an idle cycle the gate's output and the wire to the clock pin stay
still.

18.4 Further causes
-------------------

The split shows three more causes of power spent on cycles that do nothing.
None is changed, since the gates alone give the goal with margin (section
18.8) and each would cost more than it saves or change an interface:

* The partition's 512 status copy registers (0.62 mW) and the top's status
  exchange registers (3.58 mW) load every cycle. Gating them needs an enable
  that says the status changed, which the status bus does not carry, so a
  512-bit comparison per copy or a new pin of the partition. The partition's
  pins stay as they are, and a comparison toggles as often as the data.
* The clock buffers (1.16 mW in the partition, 3.21 mW at the top) drive the
  registers' own pins. The tree keeps its buffer list; a weaker tree costs
  insertion and skew, which the specification bounds.
* Cell leakage is 0.01 mW at TT outside the SRAMs, so a Vt swap by slack
  gives nothing measurable at the power check's corner.

18.5 Clock tree with the gates
------------------------------

Release 3.1 took the SRAM clock pins off the tree before it was built, and
hung each on a buffer of its own, fed from the ungated tree net that brings
the pin 30 ps ahead of the registers' mean arrival. The gates take the
buffers' place (``flow/rtu_port_lowpower/clock.tcl``):

* Each SRAM gate's clock input is taken off the root before the tree is
  built, and the gate's output net is marked as a clock.
* After the tree, each gate is placed one strap pitch (4.32 um) into the
  core beside its SRAM's clock pin, where the buffer stood, and is an LVT
  ICGx4 (the 25 fF pin and about 5 um of wire give it about 55 ps at SS).
  The gates are LVT because of the link array's read enable (section 18.6).
  The clock stage's later swap of short-enabled gates takes RVT gates only,
  so no SRAM clock moves after its feed is chosen.
* Each gate is fed from the ungated tree net that brings its SRAM's clock
  pin closest to 30 ps ahead of the registers' mean arrival, counting 55 ps
  for the gate and 0.3 ps per um of wire. The link array's two gates share
  one feed and stand side by side at the array's two clock pins.

The SRAM clock pins' latency is thus planned at the registers' mean less 30
ps, within 15 ps, as in release 3.2 (about 140 ps at SS in the partition
alone). The register tree itself is built as in release 3.1. Its skew in
the partition alone was 47.2 ps in release 3.1 against a budget of 45 ps,
because the spare flops sit on ungated leaves; the gates add no register
sink. The budget stays 45 ps, and the tree builder is given a maximum skew
of 30 ps in place of 40 to meet it. Across the hierarchy, insertion must be
at most 600 ps and skew at most 100 ps over every ``core_clk`` register
(release 3.2: 514.6 ps and 60.8 ps).

18.6 Timing of the gates
------------------------

Each gate's enable must settle before the gate's clock rises, which at SS
is the SRAM pin's arrival less the gate's 55 ps, and the LVT gate's setup
time is about 45 ps, against the SRAM's 50 ps at its own enable pin. A path
launched by the SRAM itself also loses its common clock over the gate, so
the 5% derate costs about 3 ps more. An enable that reached its SRAM pin
with slack S in release 3.2 therefore reaches its gate with about S less
53 ps. An RVT gate (70 ps, setup 60 ps) would cost about S less 84 ps. From
run R7 at SS:

.. table:: Enable slack at SS, release 3.2 (run R7) and expected at the gates

   ======================= ======= ============= =============
   Enable                  Arrival Slack at SRAM At the gate
   ======================= ======= ============= =============
   Forwarding table ``ce`` 783 ps  +260.3 ps     about +205 ps
   Group table ``ce``      546 ps  +504.4 ps     about +450 ps
   Link array ``we``       583 ps  +459.8 ps     about +405 ps
   Link array ``re``       965 ps  +82.8 ps      about +30 ps
   ======================= ======= ============= =============

The link array's read enable is the one tight enable: it is computed from
the array's own read data (the next entry's link) through ten gates. With
an RVT gate it would end about 1 ps short, so the gates are LVT, and timing
repair works on the path as on any other. No SRAM gate may take a delay
buffer on its clock input, as release 3.0's ready-input gates do, since that
would move its SRAM's clock off its plan.

The other paths through an SRAM keep their release 3.2 timing, since the
SRAM clock pins keep their latency. The lookup reads the forwarding table
at E1 and the group table at E2 through a register stage, so the two reads
are not chained in one cycle: in R7 the table's read data reaches the E2
registers with +449.2 ps, the group address from E2 reaches its SRAM with
+304.0 ps, and the group table's read data reaches the candidate registers
with +545.5 ps. Each gate's clock path diverges from the registers' higher
in the tree than the buffer's did, so the 5% derate costs about 5 ps more
on paths between an SRAM and the registers.

Hold at FF: the SRAMs' inputs need 50 ps of hold. In R7 they kept +19.0 ps
(link array) and +25.9 to +41.0 ps (the other five) at FF. The feeds are
chosen with SS delays, and the LVT gate's delay falls from SS to FF by
about the same share as the tree buffers', so a gated pin should land
within a few ps of its release 3.2 place at FF. Hold repair after the tree
covers what is left, as it did in release 3.2. A gate's enable is launched
at the registers' mean arrival. At FF the gate's delay (about 30 ps) and
the 30 ps lead put the gate's clock about 50 ps ahead of that, less up to
about 22 ps of register skew, so the gate's hold check keeps at least about
28 ps plus the register's clock-to-output.

18.7 Scan, reset and read data
------------------------------

In shift mode ``scan_en`` is high, every gate passes the clock whatever its
enable holds, and the SRAMs see the clock as in release 3.2. Shift timing
and the chains do not change; the SRAMs' contents are lost in shift as
before.

After reset the gates' latches hold an unknown until the clock's first low
phase in which the enables are known. The enables are known once the lookup
and egress registers are reset (two edges with ``rst_n`` low), and the
SRAMs' contents are unknown after reset in both releases until the tables
are written. No control output reads an SRAM before that.

Release 3.2's SRAM models give unknown read data after an edge without an
access. With the gates such an edge never reaches the SRAM, so the read
data holds the last word read. No consumer reads the data on a cycle after
no access: the forwarding table's data is used at E1 only with a valid
lookup, the group table's at E3 only with an adaptive lookup, and the link
array's only on the cycle after a read.

The link array is never read for a word that it writes at the same edge.
When a grant needs the entry that an enqueue stores at that edge, the
egress takes it from its store echo (release 3.2's rule), so the array's
read data at such an edge is unused. The model gives an unknown word there,
and the wrapper bench checks no read data after such an edge. The array's
two gates share one feed, so its two clocks arrive together within the
wire between the two gates. The locked testbench, which checks every
decision and status byte against the model, holds the function.

18.8 Expected power against the goals
-------------------------------------

In the workload the partition is expected at 41.29 less 15.55 mW, that is
25.7 mW against the goal of 34.0 mW, 8.3 mW under it. The unit is expected
at eight partitions and 11.7 mW of its own logic, 218 mW against 285.0 mW.

At full load every cycle reads one bank of the forwarding table and the
group table, and reads and writes the link array, so four of seven clock
pins are clocked each cycle: 10.76 mW in place of 18.83 mW. With the rest
at the workload's activity the partition would draw about 33.2 mW and the
unit about 277 mW. That is a lower bound for full load, since the SRAMs'
other pins, the registers and the logic also toggle more then: scaling the
SRAMs' other pins alone with their accesses gives about 34.7 mW, over the
goal. The goal is set in the sustained workload, which sign-off measures,
and the section claims it there only. A lighter load saves 2.69 mW for each
clock pin left idle in a cycle, down to about 22.5 mW for an idle
partition.

18.9 The top: spares and global route
-------------------------------------

The top keeps release 3.1's outline, partition places, pins, grid and spare
mix. Two things change there: where its spare islands stand, and what is
known of its global-route overflow. Both were studied on release 3.1's top
(probes P1 to P14 on scratch copies of run R7's databases, or on release
3.1's netlist laid out again), not on a layout of release 4.0.

**Spare islands by reach.** Release 3.1 covered every free 2 um bin of the
core with a lattice and a greedy cover, so the die margin and the plain
channels held most of its islands. With ``spare_logic_margin`` set (6 um at
the top), the islands cover only the free bins within that distance of a
bin that holds a placed logic cell or a port, by the greedy cover alone.
Every other rule holds: the 20 um gate reach and 40 um flop reach from every
logic cell of the final database, the 16 um cover of an island, the track
limit, the mix and the floors. The margin rests on release 3.1's final top:
of the 1,512 cells that the tree, repair and port buffers added after the
spare stage (the 323 that serve the spare flops aside), 1,466 stand in a bin
with placed logic or a port, 40 one bin away and 6 two bins away (4 um),
none farther. The partition keeps release 3.1's rule, and without the
setting the stage is unchanged: release 3.1's spare stages rebuilt
byte-identical DEFs at both levels with the new script (P1).

On release 3.1's placed top (P2) the rule gives the following.

.. table:: Top spare islands on release 3.1's placement (probe P2)

   ================================== =============== ===============
   Figure                             Release 3.1     By reach, 6 um
   ================================== =============== ===============
   Free bins covered                  8,488           7,928
   Islands                            217             174
   Spare cells                        4,123           3,306
   Share of cells (floorplan check)   12.4% of 33,151 10.2% of 32,291
   Worst distance, gate (reach 20 um) 16.6 um         17.4 um
   Worst distance, flop (reach 40 um) 15.7 um         16.0 um
   ================================== =============== ===============

The saving is smaller than the margin and channels suggest, because the
margin's 3,177 logic cells lie along all four die edges, so a 6 um margin
still reaches 93% of the free bins. About half the saving comes from
leaving the lattice out. P2, taken on to its final database, passed the
floorplan check's spare rules (10.7% of the 30,864 cells that the check
counts on the final database, worst gate distance 17.4 um, against a floor
of 1.5%) with no router violation.

Release 4.0's own netlist did not keep to release 3.1's basis. In run L3 the
6 um margin gave 165 islands, and the floorplan check of the final top
failed on two repeaters in the die's north-east corner, 20 um from the
placed logic and beyond the gate reach (``rebuffer879`` at 438.2, 248.4
um). Of the final cells, those in the plain and central channels stood at
most 10 um from a placed logic cell or port. Of the 16 that stood farther
(12 to 30 um), 15 lay in the die margin, within 10 um of the die's edge,
where the clock stage's tree and repair buffer the nets that run along the
margin, and one 16 um from the edge, 14 um from the placed logic. The top
therefore takes a margin of 10 um and covers the die margin's whole ring
(``spare_edge_band``, 14 um from the core's edge). That covers 8,477 of the
8,488 free bins, so the saving left is the lattice's: 189 islands and 3,591
spares in run L4, against 217 and 4,123, and the final check passed with a
worst gate distance of 17.6 um. The spare stage of release 3.1 is unchanged
without the two settings (its DEFs rebuilt byte-identical at both levels
after the change).

**Global-route overflow.** Release 3.1's top ended global routing 4 tracks
over the adjusted capacity before its repair and 13 after it. All 12 gcells
concerned lie within 5 um of a corner of a partition's pin edge, 8 of them
at the north-east corner of ``u_port_1``, and each edge is one or two
tracks over, inside the router's reserve. The cause is the link layer
turning out of the plain channels into the pin bands at the partitions'
corners:

* The partition's view blocks M1 to M6 over its whole outline, and its 912
  M5 pins end 2.04 um short of each corner, so nothing horizontal crosses a
  partition and the top reaches the partition only through the band in
  front of its pin edge.
* The gcell on a partition's corner gets 18 horizontal and 19 vertical
  tracks against 31 and 32 for a free gcell, since it straddles the
  obstruction, and the band rows beside it are 93% to 100% used by the
  band's own pins, status copies and scan wiring.
* The corner's vertical overflow is 20 link-layer nets (13 ``tx_desc``, 6
  ``hdr_data``, 1 ``tx_vl``) whose repeaters stand in the plain channels,
  370 to 455 of whose 575 vertical tracks are used. They are
  timing-critical, and with the router's timing weights off the overflow
  falls to 1 but setup to -65 ps (P5).
* The 13 after the repair is the incremental reroute's count: the same
  repaired design routed in full has none, at 8 to 11 ps of setup (P10).

Thirteen means were tried on release 3.1's top (keep-outs at the corners,
hard and soft, capacity cuts, the link layer held to M4 to M7 or M6 and M7,
no reserve on M6 and M7, a full route after the repair). Those that cleared
the overflow cost 8 to 70 ps of setup or stopped the stage, and the
placement seed alone moves the count between 1 and 6 before the repair and
1 and 13 after it, and setup between -5.9 and +12.4 ps (P11). A cure needs the link layer off the
partitions' corners, by pins pulled back from the corners or by long legs
on M7 over the partitions with the repeaters in the margins, which changes
the partition's pins or costs setup, so neither is in this release. The top
therefore keeps release 3.1's route settings. The islands by reach lower
the count on average over four seeds (1.8 and 5.8 against 3.5 and 8.3,
P14). An overflow left at global route stands in ``signoff/pending`` with
its figure and these means, and detailed routing must end without a
violation.

18.10 Verification
------------------

* The locked testbench runs unchanged on the RTL, the synthesized netlists
  and the final netlists of both levels (sign-off ``bench`` and ``gatesim``),
  with its 12 runs.
* ``equiv`` and ``rtl`` prove each final netlist equal to its RTL, the gates
  proved as enables; the flow's own equivalence proves the placed partition
  equal to the patched RTL in CI.
* A gate stuck open changes no function, only power, so the testbench cannot
  see it. The SRAM gate bench (``tests/sram_gate``), written from this
  section by another author, drives each wrapper with random enables and
  counts the edges at its SRAM's clock pin: exactly one per access, one per
  cycle with ``test_enable`` high, none otherwise, with the read data held
  over idle cycles. A check bound into ``rtu_lookup`` and ``rtu_egress``
  under the locked testbench (its tables and queues runs) counts the edges
  at every SRAM clock pin against the accesses that the design needs: the
  bank of the lookup's DLID or of a table write, adaptive lookups and group
  writes, grants that need the link array's next entry (a grant to transmit
  or to discard a head, since lifetime discards take the egress arbiter's
  grant too), and accepted enqueues. Mutants of
  the gates (enable stuck at 1 or 0, test enable left out, the link array's
  gates swapped, every bank clocked on a lookup, the group table clocked in
  every cycle) are each caught by one of the two.
* Sign-off's ``power`` check gives the figure against the goal; the split of
  section 18.2 is redone on R8's reports.

18.11 Review
------------

The section was reviewed before the first layout run of either new level,
by one reviewer with only the requirements, the two low-power limits and
the section. The review worked the eight cases that the release asks for
(consecutive lookups to banks 3 and 0, a table write after a lookup to
another bank, a lookup in the first cycle after reset, a read and a write
of one link-array address in a cycle, shift with every gate closed, power
at full and lighter load, the chained SRAM reads at SS and hold at FF from
each gate) and found no fault of function. Its findings stand as rows V1
to V9 in the first section of the Altais-RTU design review. The medium
ones: the link array's read enable would have ended about 2 ps short at an
RVT gate (the gates are now LVT, with the feed chosen for the LVT delay),
the bound check's access list did not name lifetime discards, which take
the arbiter's grant (now named), and the section gave no rule for a read
and a write of one link-array address at one edge (now section 18.7, with
the array's two gates on one feed). The power split, the timing of R7 at
the SRAM pins, synthesis S1, the function checks F1 and F2, the SRAM gate
checks and the top probes P1 to P14 came before the review; the layout
runs L1 onwards and runs R8 to R10 came after it.

18.12 Results against release 3.2
---------------------------------

Run R10, ``make signoff RECORD=1`` on a clean checkout of ``3c13a07`` with
an empty build folder, laid both low-power levels out and ended in SIGNOFF
PASS at ``rtu_port_lowpower`` and ``rtu_top_lowpower``, with every own check
passing (runs/release.rst, section 27). Four settings changed after the
review, each from a layout run:

* the gates are fed for their measured delay of 70 ps (68 to 84 ps in run
  L1, against the planned 55 ps), which put every SRAM clock pin 30 to 43 ps
  ahead of the registers' mean;
* the top's islands cover the die margin's whole ring (section 18.9, run
  L3);
* both levels take release 3.2's signal pins from lists written from its
  final DEFs, since the pin placer had moved them with the new netlist (run
  R8, whose layouts are therefore not released; run L5);
* the top keeps 15 ps more on its link inputs from placement on and its
  last repair keeps 25 ps, since sign-off read two header inputs 13 ps worse
  than the flow (run R9, -5.0 ps) and flat timing then read the status
  inputs short (runs L6 to L8).

The partition drew 25.68 mW against the expected 25.7 mW, and its SRAM
clock pins saw exactly the workload's accesses. Power, the SRAMs' share of
it and timing through the SRAMs rest on the SRAMs' typical-only views and
are estimates.

The table compares release 3.2 (run R7) with release 4.0 (run R10). Slacks
through an SRAM come from ``make sram-paths`` on each run's routed
partition.

.. list-table:: Release 3.2 (run R7) against release 4.0 (run R10)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.2 (R7)
     - Release 4.0 (R10)
   * - Partition power at TT, workload
     - 41.29 mW
     - 25.68 mW (goal 34.0 mW)
   * - SRAM clock pins; other SRAM pins and leakage; IR-analysis figure
     - 18.83, 0.80, 17.82 mW
     - 3.28, 0.80, 17.82 mW
   * - Clock buffers, clock gates, registers, other logic, spares, leakage
     - 1.16, 0.03, 2.11, 0.51, 0.04, 0.01 mW
     - 1.12, 0.05, 2.10, 0.47, 0.04, 0.01 mW
   * - Unit power at TT: total; eight partitions; top's own logic
     - 342.0; 330.3; 11.7 mW
     - 216.7; 205.4; 11.3 mW (goal 285.0 mW)
   * - Top's own logic: clock buffers, registers, other logic, spares
     - 3.21, 4.75, 3.45, 0.26 mW
     - 3.15, 4.75, 3.18, 0.23 mW
   * - SRAM clock edges per 1,000 cycles: bank 0, banks 1 to 3, group
       table, link array write, link array read
     - 1,000 each
     - 617, 0, 339, 264, 0
   * - Setup slack, func, SS: partition, top, flat
     - +13.6, +25.1, +11.4 ps
     - +18.0, +24.6, +6.8 ps
   * - Hold slack, func, SS: partition, top, flat
     - +36.1, +45.5, +36.1 ps
     - +34.9, +36.4, +35.9 ps
   * - Hold slack, func, FF: partition, top, flat
     - +12.8, +12.3, +12.4 ps
     - +11.5, +12.1, +12.0 ps
   * - Worst path through an SRAM, setup at SS
     - +82.8 ps, the link array's read enable into its pin
     - +125.9 ps, into the link array's pins
   * - Worst hold into an SRAM at FF
     - +19.0 ps (link array)
     - +22.1 ps (link array)
   * - Clock insertion and skew over all core_clk flops, SS, flat
     - 514.6 ps, 60.8 ps (36,792 flops)
     - 524.3 ps, 71.4 ps (36,765 flops)
   * - Clock inside the partition, mean insertion and skew, SS
     - 171.7 ps, 47.2 ps
     - 177.8 ps, 41.3 ps (budget 45 ps)
   * - SRAM clock pins' latency in the partition, SS; registers' mean
     - 138.1 to 166.8 ps; 189.5 ps
     - 154.1 to 158.9 ps; 196.7 ps
   * - IR drop, partition VDD and VSS (share 0.5%)
     - 0.34%, 0.34%
     - 0.22%, 0.23%
   * - IR drop, top VDD and VSS (share 2.5%)
     - 1.91%, 1.64%
     - 1.19%, 1.03%
   * - Placed cells and cell area: partition; top
     - 17,758, 2,872.2 um2; 31,953, 4,016.7 um2
     - 17,863, 2,883.5 um2; 31,490, 3,991.4 um2
   * - RVT share: partition, top (no SLVT)
     - 87.7%, 66.8%
     - 84.3%, 67.2%
   * - Spares: partition; top (share of the check's cells)
     - 696 in 29 islands (3.9%); 4,123 in 217 (12.9%)
     - 696 in 29 islands (3.9%); 3,610 in 190 (11.5%)
   * - Signal pins and LEF pin shapes against release 3.2
     -
     - the same at both levels (``make pins-check``)
   * - Top global route overflow, before and after its repair
     - 4, 13 tracks
     - 1, 3 tracks

The gates took the partition's SRAM clock power from 18.83 mW to 3.28 mW,
as planned, and left every other cause within 0.11 mW of release 3.2. The
partition keeps 8.3 mW and the unit 68.3 mW under their goals in the
workload. The partition's skew by sign-off's measure is 41.3 ps, within the
45 ps budget; the flow's spread of all its register clock pins is 45.3 ps,
which includes the registers behind release 2.0's delay buffers on the
ready-input gates, late on purpose. Flat timing's +6.8 ps on a status input
into the top's west registers is the tightest setup figure; across the
hierarchy the clock skew rose from 60.8 to 71.4 ps, within 100 ps. The
top's global route still ends a few tracks over at the partitions' pin
corners (section 18.9), and detailed routing ends with no violation.

19. Release 5.0: an 8,192-LID table in 256x128 banks
====================================================

Release 5.0 is release 4.0 with a forwarding table of twice the size, for
fabrics of up to 8,192 destination LIDs. Its function is release 4.0's
otherwise, the SRAM clock gates, the flow hash and the rounded-up queue
depth included. Each partition holds the table in four 256x128 SRAMs
(``fakeram_256x128``, 16.72 x 84 um) in place of four 256x64 banks, so the
unit keeps 48 macros. Both levels are laid out anew, with spare cells, in
outlines derived below from the requirements' 52% start. The limits are
release 4.0's with the bank's macro power for IR analysis at 6.67 mW, die
area goals of at most 18,600 um2 for the partition and 200,000 um2 for the
unit, and no power goal. The levels are ``rtu_port_8k`` and ``rtu_top_8k``.

19.1 Order of the work
----------------------

The section was written from runs that lay out neither new level:

* synthesis S1 of the patched RTL at 1.0 ns at both levels (section 19.2);
* probes H1 to H8 of the top's clock trunk on a copy of run R10's placed
  top (section 19.4, ``runs/rtu_8k.rst``);
* run R10's reports for timing at the SRAMs, power by cause and the top's
  global route.

It was reviewed (section 19.9) before the first layout run of either level.

19.2 Function and RTL
---------------------

The Altais-RTU interface gives release 5.0's rules by release (sections 6.1,
11.1 and 11.4). A ``dlid`` of 8,192 or more is dropped, an LFT row holds
eight entries in 128 bits, and the table's 1,024 rows lie in four banks of
256, row ``r`` in bank ``r[9:8]``. A configuration row takes four words.

The partition's write bus keeps its 64 data bits, and a row crosses it as
two writes, the first half under the new target code 5. A 128-bit bus would
add 64 pins to each partition and 64 wires to the bus that the top routes
to all eight, along the central channel where release 4.0's top already
ends global routing over capacity. Two writes cost no bus time that the
stream needs, since a row's four words take four cycles and its two writes
two of them. The ``cfg_wr_ready`` rule of section 11.4 stands as written.
It counts the writes that wait for a lookup slot, and a row fills one queue
place at its second write as before. Because the rows now reach a partition
at most once in four cycles, the bound on ``cfg_ready`` of section 11.1 is
unchanged.

The change is ``eco/rtl_8k.patch``, which applies after release 4.0's
patches to a copy of the sources in ``build/8k/src``. Releases 1.0 to 4.0
keep their own sources. The patch makes these changes:

.. table:: RTL changes of release 5.0

   ======================== =================================================
   Unit                     Change
   ======================== =================================================
   ``rtu_sram_256x128``     new wrapper of the 256x128 bank with release
                            4.0's clock gate, enabled by its chip enable
   ``rtu_lookup``           range drop on ``dlid[15:13]``, bank
                            ``dlid[12:11]``, row ``dlid[10:3]``, entry
                            ``dlid[2:0]``; 128-bit table data
   ``rtu_port_cfg``         first-half register (64 flops, gated on code 5);
                            queue entries of 128 bits, written as the bus
                            data over the first half, so a group word lies
                            in bits 95:64
   ``rtu_cfg_decoder``      word count of two bits: the first and third words
                            of a row are held, the second and fourth issue
                            the row's two writes
   ======================== =================================================

No stage is added. The bank's read data passes an 8-to-1 entry select and
the 4-to-1 bank select into the E2 registers in the cycle after the read,
as before, so the route latency stays 6 cycles (limit 8) and the choice
loop 5 (limit 6). S1 met the clock by its estimate at both levels: 13,476
cells in the partition (4,608 registers, 577 more than release 4.0's
4,031: 512 in the write queue, 64 in the first-half register and the third
entry bit at E1) and 14,610 at the top (one more register for the word
count). The partition's cells take 2,355.3 um2 against 2,127.8
um2 in release 4.0.

19.3 Outlines
-------------

The partition's start is the synthesized cells and the macros by their
LEF areas: 2,355.3 um2 of cells, four banks of 1,404.5 um2, the group table
(351.1 um2) and the link array (280.9 um2), 8,605.2 um2 in all. At 52%
this needs 16,548 um2 of core. Both core sides are multiples of 2.16 um.

The banks decide the shape. Each is 84 um tall, so they stand side by side
along the south edge, in release 2.0's two back-to-back pairs, each pair's
pins facing a logic channel of its own. The read data pins are the lower
37 um of each bank's pin edge and the address, enable and clock pins its
top 6 um, so the logic between a pair sits beside the read data and the
gates and address drivers at the channel's head. The four banks are 66.88
um wide. The group table (8.36 x 42 um) and the link array (8.36 x 33.6 um)
stand at the west and east edges of the band above the banks, pins facing
the core, as in release 2.0.

The width is set by the signal pins, which all stay on the north edge
(912 pins). At two M5 tracks (0.096 um) they take 87.6 um, and with 4 um
clear at each corner the edge must be at least 95.6 um. A narrow and tall
partition also shortens the top's clock trunk to the far column, which
runs about 3.5 partition widths east against one partition height north
(section 19.4). The core is therefore 46 steps wide and 77 high:

.. table:: Partition outline of release 5.0

   ============================== ================== ==================
   Item                           Release 4.0        Release 5.0
   ============================== ================== ==================
   Core (um)                      92.88 x 92.88      99.36 x 166.32
   Die, 2.16 um margin (um)       97.2 x 97.2        103.68 x 170.64
   Die area (goal)                9,447.8 um2        17,692.1 um2
                                  (9,450)            (18,600)
   Start by S1's area             64.6%              52.07%
   Start one step shorter, taller                    52.76%, 51.40%
   LFT channels                   12.96 um, 12.96 um 16.24 um, 16.24 um
   Band above the banks           47.9 um            82.3 um
   Pin edge, pins                 97.2 um, 912       103.68 um, 912
   ============================== ================== ==================

The start lies within one grid step of 52%: a core one step shorter or
taller starts at 52.76% or 51.40%. The floorplan check holds the start to
52% within one step (51.3% to 52.8%). The channels leave room for a tap
column each (taps every 25 um) and for the entry select, about 300 um2 of
cells a channel, at a fifth of the channel's area. The logic fills the
free core at about 23% at the start, so placement spreads it by timing
rather than by room.

The top keeps two rows of four partitions, the south row R0 and the north
row MX, with their pins facing the central channel, and release 4.0's
spacing:

.. table:: Top outline of release 5.0

   ============================== ================== ==================
   Item                           Release 4.0        Release 5.0
   ============================== ================== ==================
   Die (um)                       444.8 x 254.88     473.04 x 401.76
   Die area (goal)                113,370.6 um2      190,048.6 um2
                                  (114,700)          (200,000)
   Column gaps (plain channels)   11.2 um            11.664 um
   Die-edge gaps                  10.8 um            10.8 um
   Central channel                38.88 um           38.88 um
   Central channel's area         17,293.8 um2       18,391.8 um2
   ============================== ================== ==================

The rows are placed on the 2.16 um grid, so the die-edge gaps come out at
10.8 um and the central channel at 38.88 um in both releases. The column
gaps are the widest multiple of the partitions' 0.432 um grid within 12 um
(section 19.10); the reviewed section had release 4.0's 11.2 um and a die
of 470.72 um. The central channel holds the top's own logic, 2,083.4 um2 at
S1 (2,081.1 um2 in release 4.0), beside the trunk and the status wires, and
is as large as release 4.0's. Every plain channel is at most 12 um.

19.4 Clock
----------

The clock root stays at the south-west corner. Release 4.0's trunk runs up
the west edge to the central channel and east along it, and branches
twice, so that every partition's clock pin is at the same depth. The far
column's path is the straight one, so insertion is set by the distance from
the root to the east column's pins: 500 um in release 4.0, 597 um in
release 5.0 (193 um up and 404 um east). The far partition's clock pin is
thus 97 um farther from the root.

Run R10's routed levels put the partitions' clock pins at 300.1 to 309.4 ps
(the top's own timing) and the partition's registers 182.0 to 227.3 ps
after their pin (mean 196.7 ps, the partition's own timing), so at most
536.7 ps by their sum, about 309 ps of trunk and 227 ps of partition. Flat
timing of the extracted unit (``make clock-report``) measured 524.3 ps over
every register. The estimate below works from the sum, the larger. The
trunk's BUFx12f buffers every 100 um make nine stages, and the buffers take
more of its delay than the wire. Probes H1 to H8 rebuilt R10's trunk on a copy of its placed top
with other buffers and spacings and read the partitions' pins at the clock
stage's estimate:

.. table:: Trunk probes on run R10's placed top (SS, clock stage estimate)

   ===== ===================== ======= ============ ==========
   Probe Trunk cell            Spacing Partition    ps per um
                                       pins
   ===== ===================== ======= ============ ==========
   H1    BUFx12f LVT           100 um  285.0 ps     0.570
   H2    BUFx12f LVT           200 um  245.1 ps     0.490
   H3    BUFx16f LVT           200 um  250.0 ps     0.500
   H4    BUFx16f LVT           150 um  250.2 ps     0.500
   H5    BUFx24 RVT            250 um  317.4 ps     0.635
   H6    CKINVDCx16 LVT        100 um  245.4 ps     0.491
   H7    CKINVDCx20 LVT        150 um  241.9 ps     0.484
   H8    INVx13 LVT            100 um  237.2 ps     0.474
   ===== ===================== ======= ============ ==========

H1 is R10's own trunk, and routing added 8.6% to its estimate. The
inverter chains gain at most 8 ps over H2 and would need an even count on
every branch, the top's own tap included. The trunk keeps its LVT BUFx12f
and is spaced at 200 um, which removes three of R10's nine stages at equal
distance. The trunk's NDR stays on M4 to M7, but R10's DEF shows the router
drawing the trunk at the default width, so no gain is counted from it.

At H2's 0.490 ps a um and routing's 8.6% the trunk to the far column takes
about 318 ps. The partition's farthest registers move from about 142 um to
about 195 um of wire from their pin, which at about 0.4 ps a um adds about
21 ps to its 227.3 ps. The estimate at SS is thus 318 + 248 = 566 ps
against the limit of 600 ps, 34 ps of margin. The partitions' pins arrive
within 9.3 ps of each other in R10 and the trunk keeps its symmetry.

The partition's own tree keeps release 4.0's method: the tree builder's
maximum skew of 30 ps, the SRAM gates placed beside their clock pins and fed
to put each SRAM pin 30 ps ahead of the registers' mean for 70 ps through
the gate. The tree builder balances its leaves, so the longer wires to the
far registers raise the whole tree's latency rather than its skew. Release
4.0's partition skew was 41.3 ps by sign-off's measure; the flow's spread
of every register clock pin, 182.0 to 227.3 ps (45.3 ps), also counts the
registers behind release 2.0's delay buffers on the ready-input gates,
which are late on purpose. The 8k partition's budget is 50 ps by sign-off's
measure, with the 30 ps target unchanged. If the core's height unbalanced
the tree instead, the far registers' 21 ps would add to the spread in full
(about 66 ps), which the first layout run shows.

Across the hierarchy, run R10's 71.4 ps splits into the partition's 41.3
ps, 9.3 ps between partition pins and about 21 ps for the top's own
registers against the partitions'. With the partition at 50 ps and the rest
as in R10, the unit's skew is expected at about 81 ps against 100 ps; with
an unbalanced partition tree it would reach about 97 ps, so the first
routed unit's clock report decides whether the partition tree needs a
latency floor for its near registers.

19.5 Timing
-----------

Run R10's worst path through an SRAM kept +125.9 ps at SS, at the link
array (``make sram-paths``). Its banks' read data reached the E2 registers
with +439.5 to +483.4 ps, and their address and enables the banks with
+212.0 to +225.1 ps. The 8-to-1 select adds one level of 2-to-1
multiplexing per bit (about 25 ps at SS); the 256x128 bank's Liberty view
has the 256x64 bank's timing tables (clock to read data, setup and hold), so
the read itself is unchanged. The bank's read data pins
span 36.6 um of its edge in place of 18.2 um, which adds up to about 20 ps
of wire. The read is therefore expected at about +390 ps. The group read
behind it starts from the E2 registers, and the group table's address
(+244.8 ps in R10), read and candidate registers (+535.6 ps) keep release
4.0's structure, with up to about 40 um more wire between the channels and
the group table in the band, about 20 ps at SS.

Each bank's gate is enabled by its chip enable, decoded from the E0
``dlid`` and the write slot as before, with two bits in place of two
others. The gate sits beside the bank's clock pin at the channel's head,
nearer the band's logic than release 4.0's banks, whose enable reached the
gate with about +205 ps. The expected slack is unchanged within the wire.

Hold at FF into the 128 write data pins and the address pins: the SRAMs
need 50 ps. The write data comes from the write queue's entry registers
through an 8-to-1 select of the read pointer, and the address from the E0
registers or the queue. The bank's clock pin is planned 30 ps ahead of the
registers' mean, which adds 30 ps of hold, and the select gives about
20 ps at FF. Release 4.0 kept at least +22.1 ps of hold at an SRAM at FF
with the same structure, and hold repair covers what is left. No path is
given a multicycle or false path.

19.6 IR drop and power
----------------------

The partition's macros draw 31.14 mW for IR analysis (four banks at 6.67
mW and two macros at 2.23 mW) against 17.82 mW in release 4.0. Each bank
draws the same current per area as before (6.67 mW on 1,404.5 um2 against
3.34 mW on 702.2 um2), and it is fed by the same SRAM grid, M5 straps at
2.16 um over the macro joined to its M4 bars, from the partition's M6
straps, which cross the bank every 5.4 um. A taller bank therefore has more
feed points, each carrying release 4.0's current, and the drop stays local
to each strap. The drop is expected near R10's 0.22% and 0.23%, planned at
up to 0.3%, within the partition's 0.5%.

The partition's power at TT in the workload is expected at R10's 25.68 mW
with the macro power's 13.32 mW more, about 0.3 mW for the 577 new
registers, and the same SRAM clock power, since the 256x128 bank's Liberty
view charges the same 1.345 pJ an edge and the same leakage. With the small
rises of the table below in the SRAMs' other pins, the clock and the logic,
the partition is expected at about 39.6 mW (``make power-split`` gives
R10's split). The unit draws eight of these and its own 11.3 mW, about 328
mW.

.. table:: Expected power by cause at TT in the workload

   ================================= ============ ==============
   Cause                             R10 (4.0)    Release 5.0
   ================================= ============ ==============
   SRAM clock pins                   3.28 mW      3.28 mW
   SRAM macros for IR analysis       17.82 mW     31.14 mW
   SRAM other pins, leakage          0.80 mW      about 0.9 mW
   Registers                         2.10 mW      about 2.4 mW
   Clock buffers and gates           1.17 mW      about 1.3 mW
   Other logic, spares, leakage      0.52 mW      about 0.6 mW
   Partition                         25.68 mW     about 39.6 mW
   Unit                              216.7 mW     about 328 mW
   ================================= ============ ==============

The unit's die grows by 67% and its power by about 50%, so its current per
area falls. The top keeps release 4.0's grid, M8 and M9 at 5.4 um with
wider M8 straps over the forwarding-table strips and M7 over each
partition at 4.32 um. Its bumps at a 50 um pitch cover the larger die with
80 VDD and 72 VSS bumps in place of 45 each. The table strips are now
86.16 um deep (core margin and bank height) in each row, and the drop is
expected near release 4.0's 1.19% and 1.03%, within the top's 2.5%.

19.7 The top's pins and route
-----------------------------

The unit's pins keep their edges: the link layers on the south edge (1,440
pins), the crossbar on the north edge (704), the west status, the
configuration stream, scan and the clocks and resets on the west edge
(637), and the east status on the east edge (448). The die's south and
north edges grow by 6%, its east and west edges by 58%, so every edge has
more room than in release 4.0.

Release 4.0's top ends global routing 1 track over before its repair and 3
after, within 5 um of the corners of the partitions' pin edges, where the
link-layer wires turn out of the plain channels into the pin bands. The
partition's pins are placed anew in release 5.0 and keep 4 um clear at each
corner of the pin edge in place of 2 um. That frees 2 um more of pin edge
at each of the two facing corners beside each plain channel, 4 um in all,
where the wires that climb the channel turn along the central channel and
reach the pins on M5: about 83 M5 tracks at 0.048 um, or 62 M7 tracks.
The plain channels between the rows are also 170.64 um
long in place of 97.2 um, so the link wires of the south row, which climb
them on M7 over the partitions or in the channels, spread over more
length. The aim is no overflow before detailed routing.

19.8 Levels, flow and checks
----------------------------

The flow adds ``flow/8k.mk`` with the levels' settings in
``flow/rtu_port_8k`` and ``flow/rtu_top_8k``. Each sources release 4.0's
settings and replaces the outline, the floorplan script, the partition's
pin corners and skew budget and the top's trunk spacing. The spare islands
keep release 3.1's mix and reach rules, and the top's islands are placed by
reach as in release 4.0. The SRAM gates are placed by release 4.0's clock
script, which finds them by query. Every own check reads release 5.0 with
``RELEASE=5.0``, the default, and the floorplan check holds the new start,
channels and outline.

19.9 Review
-----------

The section was reviewed before the first layout run of either level, by
one reviewer with only the requirements, the two limits of release 5.0, the
Altais-RTU interface and this section. The review worked the ten cases that
the release asks for (lookups of ``dlid`` 8,191 and 8,192, a row cut after
its third word, a row write to bank 2 in the cycle after a lookup of that
row, the write bus at full rate against ``cfg_wr_ready``, the pin count
against the edge, insertion to the far partition's farthest register, the
8-to-1 select at SS, IR with four 6.67 mW banks, the channels and areas,
and hold at FF into a bank) and found no fault of function or of a limit.
Its findings stand as rows W1 to W6 of the Altais-RTU design review. The
medium one: the skew budget took the partition's 41.3 ps without deriving
how the taller core moves it (now derived in section 19.4, with the first
routed unit's clock report as its test). The others corrected figures: R10's
insertion by the levels' own reports, the central channel after the rows'
snap to the grid, the power sum, the pin corners' tracks and the count of
new registers. Synthesis S1 and probes H1 to H8 came before the review; the
layout runs (N1 onwards) and run R11 came after it.

19.10 Changes after the review
------------------------------

The layout runs N1 to N15 (``runs/rtu_8k.rst``) changed the section's
settings in five places. Each change is a level setting, and without it the
scripts of the earlier releases behave as before.

* Port budgets. The unit's wires from the die's south edge to the
  partitions' header pins take about 180 ps at SS, against the 100 ps that
  the header budget gives them. The partition's constraints
  (``constraints/rtu_port_8k_func.sdc`` and ``_shift.sdc``) therefore
  start the link inputs at least 30 ps after the unit's pins, since
  those wires climb at least 181 um, which takes the hold cells of up to
  100 ps at SS off the header paths; the partition's flow times the header
  inputs 180 ps late, so that its repair shortens their paths inside, and
  the ready inputs 15 ps late. The sign-off budgets of the partition change
  with it (``input_ns`` of 0.030 for the link inputs). The constraints also
  carry the 256x128 banks' 10% derate.
* Ready-input gates. In the taller core the egress gates come 40 to 70 ps
  short of ``tx_ready`` at the clock stage. A gate short of +10 ps takes up
  to four delay buffers of about 20 ps, in place of two at -15 ps. The
  partition's registers behind them come up to about 60 ps after the mean,
  which its skew budget of section 19.4 did not foresee.
* The top's own trees. The centre tap's one tree spans the die and put the
  top's registers 97 ps after the partitions' (N1). Each column now has a
  tap on its branch net, a stage ahead of the partitions' pins, with the
  trees built from BUFx12f and BUFx16f alone, and the spare flops on trees
  of their own beside the registers' taps, with the first of the registers'
  delay buffers: spread over the whole die, they were the latest flops of
  the unit.
* Status pins. Along the whole 402 um of the west and east edges, the status
  pins drew their registers to the ends of the column trees, up to 90 ps
  after the mean at sign-off's port skew check (50 ps allowed), and their
  hold cells cost a status input 250 ps at SS. The 448 status pins of each
  edge keep to an 80 um band about the central channel.
* Channels and spares. The plain channels are 11.664 um and the die 473.04
  um wide, and the top's spare islands keep 4 um from the partitions' edges,
  where an island at a pin-edge corner had no free track.

The top's global route still ends a few tracks over where the plain
channels meet the pin bands, one track on each such gcell edge; the 4 um
pin corners, the wider channels and the islands' distance did not clear it.

19.11 Results against release 4.0
---------------------------------

Run R11, ``make signoff RECORD=1`` on a clean checkout of ``27c98da`` with
an empty build folder, laid both 8k levels out and ended in SIGNOFF PASS at
``rtu_port_8k`` and ``rtu_top_8k``, with every own check passing
(runs/release.rst, section 29). The table compares it with run R10.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.0 (R10)
     - Release 5.0 (R11)
   * - Die area: partition; unit
     - 9,447.8 um2; 113,370.6 um2
     - 17,692.0 um2; 190,048.6 um2
   * - Core area: partition; unit
     - 8,626.7 um2; 110,366.2 um2
     - 16,525.6 um2; 186,288.1 um2
   * - Partition's macro area
     - 3,441.0 um2
     - 6,249.9 um2
   * - Partition utilization: start; end
     - 64.6%; 73.3%
     - 52.1%; 57.8%
   * - Placed cells and register clock pins: partition; top
     - 17,863, 4,060; 31,490, 4,288
     - 20,325, 4,674; 35,338, 4,388
   * - Setup slack, func, SS: partition, top, flat
     - +18.0, +24.6, +6.8 ps
     - +12.6, +1.1, +20.5 ps
   * - Hold slack, func, FF: partition, top, flat
     - +11.5, +12.1, +12.0 ps
     - +12.3, +11.1, +11.4 ps
   * - Worst path through an SRAM, SS; hold into one, FF
     - +125.9 ps; +22.1 ps
     - +77.5 ps (the link array's read data); +18.4 ps
   * - Clock insertion and skew over all flops, SS
     - 524.3 ps, 71.4 ps (36,765 flops)
     - 551.8 ps, 91.7 ps (41,777 flops)
   * - Trunk: latest partition clock pin, SS
     - 309.4 ps (the top's own report)
     - 296.7 ps (flat timing)
   * - Partition: mean latency and skew by sign-off
     - 177.8 ps, 41.3 ps
     - 190.2 ps, 71.3 ps
   * - IR drop: partition VDD, VSS; top VDD, VSS
     - 0.22%, 0.23%; 1.19%, 1.03%
     - 0.18%, 0.20%; 1.13%, 1.04%
   * - Partition power: total; SRAM clock pins; SRAM IR-analysis figure;
       other SRAM pins and leakage
     - 25.68; 3.28; 17.82; 0.80 mW
     - 39.24; 3.26; 31.14; 0.81 mW
   * - Partition power: clock buffers and gates; registers; other logic,
       spares and leakage
     - 1.17; 2.10; 0.52 mW
     - 1.34; 2.10; 0.61 mW
   * - Unit power: total; eight partitions; top's clock buffers, registers,
       other logic, spares
     - 216.7; 205.4; 3.15, 4.75, 3.18, 0.23 mW
     - 328.5; 314.0; 4.31, 4.76, 5.09, 0.35 mW
   * - RVT share: partition, top (no SLVT)
     - 84.3%, 67.2%
     - 85.9%, 64.2%
   * - Spares: partition; top (share of the check's cells)
     - 696 in 29 islands (3.9%); 3,610 in 190 (11.5%)
     - 1,584 in 66 islands (7.8%); 5,491 in 289 (14.8%)
   * - Top global route overflow, before and after its repair
     - 1, 3 tracks
     - 9, 9 tracks

Power came out as section 19.6 expected, 39.24 mW a partition against about
39.6 mW and 328.5 mW for the unit against about 328 mW, almost all of the
rise in the banks' IR-analysis figure. The trunk reached the partitions'
pins earlier than release 4.0's although it runs 99 um farther, because it
has six stages in place of nine, but the routed trunk was 24% slower than
the clock stage's estimate, against 8.6% in R10, so insertion came to 551.8
ps against the planned 566 ps by a different split. The unit's skew of 91.7
ps is within 100 ps by 8.3 ps; the partition's own spread, 71.3 ps, is over
the 50 ps budget of section 19.4 because of the ready-input gates' delay
buffers (section 19.10). The read of the 256x128 banks into the E2
registers kept +315.6 to +384.6 ps, against the planned +390 ps. The top's
+1.1 ps is ``dec_ready`` into the south row's partitions, and the global
route still ends over at the channel mouths (``signoff/pending``).
