..
   ===========================================================================
   interface.rst : ports, registers, formats and ordering rules
   ===========================================================================

###########################
Altais-RTU interface
###########################

1. Overview
===========

The routing unit takes parsed packet headers from the link layers of eight
switch ports, looks up each destination in a forwarding table, picks an output
port and returns a route decision to the crossbar scheduler. It also keeps the
egress queues of its eight ports, ages the packets at the queue heads, and
exchanges port status with the seven other units of the switch. Each port is
served by one partition (``rtu_port``), and the top (``rtu_top``) holds the
shared logic.

Every rule that a testbench needs is stated in this document. Where two
requests can meet on one address or resource, section 12 gives the outcome or
states that the order is free.

Bit numbering is little-endian throughout. A top-level bus holds the fields of
port ``p`` (0 to 7) in bits ``[p*W +: W]``, where ``W`` is the field's width in
the partition.

2. Clocks and resets
====================

The unit has two clocks and two reset inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Signal
     - Frequency
     - Use
   * - ``core_clk``
     - 900 MHz
     - All logic except the time-base toggle. Every register is clocked on the
       rising edge.
   * - ``tick_clk``
     - 100 MHz
     - Time-base toggle. Asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - async
     - Active low. Resets the ``core_clk`` domain.
   * - ``tick_rst_n``
     - async
     - Active low. Resets the ``tick_clk`` domain.

Each reset input passes a two-flop synchronizer in its own domain, and every
register is then reset synchronously. The partition receives the synchronized
core reset on its ``rst_n`` input, one register stage later than the top's own
logic. A reset must be held for at least 8 cycles of its clock.

2.1 Core reset alone
--------------------

A ``core_rst_n`` reset with ``tick_clk`` running empties the decision FIFOs
and the egress queues, clears the limiter, clears the time base (``now`` and
its prescaler), and returns every configuration register to its reset value.
The contents of the forwarding tables and group tables are kept. Descriptors
that were queued are lost without a transfer on ``tx_*``, so the buffer
manager must release their buffers on the same reset. Headers and
configuration words inside the unit are lost.

While the core logic is in reset, ``hdr_ready``, ``enq_ready``, ``cfg_ready``,
``dec_valid``, ``tx_valid`` and ``choice_valid`` are low and ``stat_w_out``
and ``stat_e_out`` are zero. These values are reached within 6 cycles after
``core_rst_n`` falls, and the outputs are undefined before the first reset
has reached them. No port accepts a transfer. The ready outputs
rise within 8 cycles after the synchronized reset ends, and a transfer
offered in the first cycle in which a ready output is high is accepted.

2.2 Tick reset alone
--------------------

A ``tick_rst_n`` reset with ``core_clk`` running holds the toggle flop at 0.
No ticks reach the prescaler, so ``now`` stops. Lookups, queues and the limiter
go on as normal, but no head can age while ``now`` is stopped. When the reset
ends the toggle resumes, so the time base loses at most the ticks of the reset
period and never runs backward.

3. Top-level ports
==================

The ports of ``rtu_top`` are listed below. Input and output delays are those of
the ``func`` mode, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge, budget
     - Description
   * - ``core_clk``, ``tick_clk``
     - in
     - 1
     - south-west
     - Clocks (section 2).
   * - ``core_rst_n``, ``tick_rst_n``
     - in
     - 1
     - south-west
     - Asynchronous resets, active low.
   * - ``hdr_valid``
     - in
     - 8
     - south, 500 ps
     - Header offered, one bit a port.
   * - ``hdr_data``
     - in
     - 1024
     - south, 500 ps
     - Parsed header, 128 bits a port (section 5).
   * - ``hdr_ready``
     - out
     - 8
     - south, 500 ps
     - Header accepted at the next edge if ``hdr_valid`` is high.
   * - ``cred_level``
     - in
     - 32
     - south, 500 ps
     - Link-layer credit level, 4 bits a port, reported in the status byte.
   * - ``cred_vl_ready``
     - in
     - 64
     - south, 500 ps
     - Per-VL permission to transmit, 8 bits a port (section 7.3).
   * - ``tx_valid``, ``tx_drop``
     - out
     - 8, 8
     - south, 500 ps
     - Egress packet offered; ``tx_drop`` marks a discard.
   * - ``tx_vl``, ``tx_desc``
     - out
     - 24, 256
     - south, 500 ps
     - VL and descriptor of the offered packet.
   * - ``tx_ready``
     - in
     - 8
     - south, 500 ps
     - Link layer takes the offered packet at the next edge.
   * - ``dec_valid``, ``dec_drop``
     - out
     - 8, 8
     - north, 550 ps
     - Route decision offered; ``dec_drop`` marks a header to be dropped.
   * - ``dec_port``, ``dec_vl``, ``dec_desc``
     - out
     - 48, 24, 256
     - north, 550 ps
     - Output port (6 bits), VL (3 bits) and descriptor (32 bits).
   * - ``dec_ready``
     - in
     - 8
     - north, 550 ps
     - Scheduler takes the offered decision at the next edge.
   * - ``enq_valid``, ``enq_vl``, ``enq_desc``
     - in
     - 8, 24, 256
     - north, 550 ps
     - Enqueue of a descriptor on a VL of the port's egress queues.
   * - ``enq_ready``
     - out
     - 64
     - north, 550 ps
     - Enqueue permission, one bit for each VL of each port.
   * - ``stat_w_in``
     - in
     - 256
     - west, 600 ps
     - Status of units ``unit_id`` - 1 to - 4 (section 8).
   * - ``stat_e_in``
     - in
     - 192
     - east, 600 ps
     - Status of units ``unit_id`` + 1 to + 3.
   * - ``stat_e_out``
     - out
     - 256
     - east, 600 ps
     - Status of this unit, then units - 1 to - 3.
   * - ``stat_w_out``
     - out
     - 192
     - west, 600 ps
     - Status of this unit, then units + 1 to + 2.
   * - ``cfg_valid``, ``cfg_sop``, ``cfg_data``
     - in
     - 1, 1, 32
     - west, 450 ps
     - Configuration stream (section 11).
   * - ``cfg_ready``
     - out
     - 1
     - west, 450 ps
     - Configuration word accepted at the next edge if ``cfg_valid`` is high.
   * - ``unit_id``
     - in
     - 3
     - west, 500 ps
     - Number of this unit in the switch, static while out of reset.
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable (section 13). Low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 73, 73
     - west
     - Scan chains (section 13).

A transfer on a valid/ready pair takes place at a rising edge of ``core_clk``
at which both are high. A source may lower ``valid`` or change the offered
data before the transfer; the unit's own outputs hold their data until it is
taken.

4. Partition ports
==================

The partition ``rtu_port`` has the per-port fields of section 3 under the same
names, with ``core_clk`` as its clock, and the ports below towards the top. All
partition outputs come from registers. All partition inputs are registered at
the pins, except ``dec_ready`` and ``tx_ready``, which act in the cycle of the
transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top, active low.
   * - ``stat_copy``
     - in
     - 512
     - Merged status of all 64 ports in slot order (section 8.2).
   * - ``stat_local``
     - out
     - 8
     - This port's status byte (section 7.6).
   * - ``choice_valid``, ``choice_port``
     - out
     - 1, 6
     - Port of a decision written to the decision FIFO (section 9).
   * - ``unit_id``
     - in
     - 3
     - Unit number, from the top.
   * - ``now``
     - in
     - 16
     - Time base (section 10).
   * - ``cfg_wr_valid``
     - in
     - 1
     - One configuration write to this partition.
   * - ``cfg_wr_target``, ``cfg_wr_addr``, ``cfg_wr_data``
     - in
     - 3, 10, 64
     - Target (section 11.4), address and data of the write.
   * - ``cfg_wr_ready``
     - out
     - 1
     - The partition can take writes (section 11.4).
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan shift enable and the partition's eight chains.

5. Header format
================

A header on ``hdr_data`` holds the fields below. Bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Field
     - Bits
     - Use
   * - ``dlid``
     - 15:0
     - Destination LID. Values at or above the table's size (section 6.1)
       are not routed.
   * - ``slid``
     - 31:16
     - Source LID, used by the flow hash.
   * - ``sl``
     - 35:32
     - Service level, mapped to the VL of the decision.
   * - ``dest_qp``
     - 59:36
     - Destination queue pair, used by the flow hash.
   * - ``desc``
     - 95:64
     - Packet descriptor, returned on ``dec_desc``.
   * - ``flow_label``
     - 115:96
     - Flow label, used by the flow hash.

6. Lookup and decision
======================

6.1 Tables
----------

Each partition holds its own copy of the forwarding table and the group table.
The forwarding table holds 1,024 rows in four SRAM banks of 256 rows. Its size
and row width depend on the release, as the table below gives. Row ``r`` is
held in bank ``r[9:8]`` at address ``r[7:0]``. The group table
holds 256 words of 32 bits. Both are SRAM and are not reset, so an entry must
be written before a lookup reads it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Release
     - Entries
     - Row
     - Entry ``L`` in its row
   * - 1.0 to 4.0
     - 4,096
     - 64 bits
     - bits ``[16*L[1:0] +: 16]`` of row ``L[11:2]``
   * - 5.0
     - 8,192
     - 128 bits
     - bits ``[16*L[2:0] +: 16]`` of row ``L[12:3]``

For example, in release 5.0 ``dlid`` 8,191 reads bits 127:112 of row 1,023,
which is address 255 of bank 3, and ``dlid`` 4,096 reads bits 15:0 of row 512,
address 0 of bank 2. ``dlid`` 8,192 is not routed.

A forwarding entry has the fields below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 15
     - Entry is in use.
   * - ``adaptive``
     - 14
     - Choose among the group's candidates.
   * - ``port``
     - 13:8
     - Static output port.
   * - ``group``
     - 7:0
     - Adaptive group number.

A group word holds four candidates of 8 bits, candidate ``i`` in bits
``[8*i +: 8]``. Bit 7 of a candidate is its valid bit, bit 6 is reserved and
bits 5:0 are its port. With ``CANDIDATES`` below 4, only candidates 0 to
``CANDIDATES`` - 1 are used.

6.2 Route decision
------------------

The decision for a header is made as follows.

1. If ``dlid`` is 4,096 or more (8,192 or more in release 5.0), or the
   entry is not valid, the decision has
   ``dec_drop`` set and ``dec_port`` zero.
2. Otherwise, if ``adaptive`` is clear, or none of the used candidates of
   group ``group`` is valid, the decision is the static ``port``.
3. Otherwise the valid candidates are compared on the status bytes of their
   ports as seen in the partition's status copy (section 8.2). The highest
   credit (bits 7:4) wins. Among equal credit the lowest queue depth (bits 3:0)
   wins. Among candidates still equal, the tie is broken by the tie-break
   index ``g`` of section 6.3: starting at candidate ``g`` and counting upwards
   modulo 4, the first candidate that is still in the tie wins.

In every decision, ``dec_vl`` is the SL-to-VL map's entry for ``sl``, and
``dec_desc`` is the header's ``desc``.

6.3 Flow hash
-------------

The flow hash ``h`` is the 8-bit exclusive OR of ten bytes: ``dlid[7:0]``,
``dlid[15:8]``, ``slid[7:0]``, ``slid[15:8]``, ``dest_qp[7:0]``,
``dest_qp[15:8]``, ``dest_qp[23:16]``, ``flow_label[7:0]``,
``flow_label[15:8]`` and ``{4'b0, flow_label[19:16]}``. The two releases
derive the tie-break index ``g`` from it as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Release
     - Tie-break index ``g``
     - Flow-field bits that reach ``g``
   * - 1.0
     - ``h[1:0]``
     - Bits 1:0 of each byte only
   * - 1.1
     - ``h[1:0] ^ h[3:2] ^ h[5:4] ^ h[7:6]``
     - Every bit

In release 1.1, ``g[0]`` is the exclusive OR of every even bit of the ten bytes
and ``g[1]`` that of every odd bit, so a change of any single flow-field bit
changes exactly one bit of ``g``. In a tie of four candidates, any single-bit
change of the header's flow fields therefore moves the decision to another
candidate. Because ``dlid`` values at or above the table's size are dropped,
bits 15:12 of ``dlid`` (15:13 in release 5.0) never reach a tie in practice.

Because ``g`` is linear in the header bits, a set of flows whose varied bits
take every combination spreads evenly over the four values of ``g`` whenever
those bits reach both bits of ``g``. For example, the 256 flows with
``dest_qp[11:0] = {k[7:6], 2'b00, k[5:0], 2'b00}`` for ``k`` = 0 to 255, and all
other fields equal, give

``g = k[1:0] ^ k[3:2] ^ k[5:4] ^ k[7:6] ^ c``

with ``c`` the same for every flow. Each value of ``g`` is taken by exactly 64
of the flows, so with the four candidates of a group valid and their status
bytes equal, each candidate wins exactly 64 of the 256 decisions. Release 1.0
sends all 256 to one candidate, since the flows differ only in bits 7:2 of
``dest_qp[7:0]`` and bits 3:2 of ``dest_qp[15:8]``.

6.4 Timing
----------

A header is accepted at edge E0 when ``hdr_valid`` and ``hdr_ready`` are both
high. Its decision is written to the decision stage at E6, six edges later,
and is offered on ``dec_*`` right after E6 when no earlier decision is waiting.
The status copy used for the comparison is the one that the partition holds
between edges E4 and E5. Decisions leave in the order of their headers.

The decision stage is a 12-entry FIFO and an output register. ``dec_ready``
pops it in the cycle of the transfer. ``hdr_ready`` is registered and works as
a credit: it is high only when the FIFO and the output register have room for
every header already accepted and not yet transferred on ``dec_*``, plus one.
The count includes the header that may be accepted at the edge at which
``hdr_ready`` is updated, whether one comes or not, and the room of a transfer
on ``dec_*`` is freed one edge after that transfer.
With ``dec_ready`` held high and no configuration writes, ``hdr_ready`` stays
high and each partition accepts one header in every cycle.

A write to the forwarding table or the group table takes the slot of one
lookup: ``hdr_ready`` is low for one cycle for each LFT row and each group
word written to the partition. The first half of a release 5.0 row (section
11.4) takes no slot. A cycle in which ``hdr_ready`` is already low for lack of room
serves as a slot, and a cycle in which ``hdr_valid`` is merely low does not.

7. Egress queues
================

7.1 Storage
-----------

Each partition queues descriptors for its port on eight VLs in a shared store
of 128 entries. Descriptors of one VL leave in the order in which they were
enqueued. Every descriptor that is accepted leaves exactly once on ``tx_*``,
either as a transmission (``tx_drop`` low) or as a discard (``tx_drop`` high),
unless a core reset intervenes.

7.2 Enqueue
-----------

An enqueue is accepted at an edge at which ``enq_valid`` and
``enq_ready[enq_vl]`` are both high. ``enq_ready`` is registered, one bit for
each VL, and obeys these rules.

* A bit is high only if an enqueue accepted at the next edge finds an entry,
  counting every enqueue that was accepted and is not yet stored, and the one
  that may be accepted at the edge at which the bit is updated.
* One entry stays reserved for each VL that holds no descriptor. A VL that
  holds descriptors cannot take the reserved entries of the empty VLs.
* A VL that holds no descriptor, and has no enqueue under way, has its bit high
  within 3 cycles.
* A single VL can hold at least 112 descriptors while the other seven VLs are
  empty.
* With one entry left for a VL, its bit may fall for a cycle after each
  enqueue until the outcome is known. While a VL's only room is its reserved
  entry, its bit is high in every other cycle at most.

The crossbar may withdraw or change an enqueue that has not been accepted.

7.3 Transmit
------------

The partition offers one packet at a time on ``tx_*`` from an output register.
``tx_ready`` takes it in the cycle of the transfer, and the next packet can be
offered right after that edge. Discards are offered ahead of transmissions.
A VL is ready to transmit when its queue is not empty and its
``cred_vl_ready`` bit, as registered at the pins, is high. A descriptor can be
loaded into the output register from the second edge after the edge that
accepts its enqueue.

The arbiter serves in round-robin order. It keeps the VL of the last packet
loaded into the output register, whether a discard or a transmission. The next
packet comes from the lowest VL above that one that has a packet to offer, or,
if there is none, from the lowest VL that has one. After reset the search
starts at VL 0. Discards are chosen in the same way among the VLs whose head
has expired, and a transmission is chosen only when no head has expired.

``cred_vl_ready[v]`` is a permission with a skid of two packets. After the
bit falls, the partition offers at most two more transmissions of VL ``v``
until the bit rises again, and the link layer must take them. ``tx_ready``
must not wait for a VL's credit. Discards need no credit.

7.4 Lifetime limits
-------------------

Each VL has a head-of-queue limit ``H`` and a lifetime limit ``L``, both in
time-base units (section 10). A value of zero turns a limit off. A
descriptor's arrival is the partition's registered ``now`` of the cycle after
the edge that accepts its enqueue. Its head stamp is its arrival if its VL is
empty when it is stored, one edge after the accepting edge, and otherwise the
registered ``now`` of the cycle before the edge at which the head before it is
loaded. The head of VL ``v`` is discarded when
``(now - head_stamp) mod 65536 > H`` with ``H`` non-zero, or
``(now - arrival) mod 65536 > L`` with ``L`` non-zero. A packet is judged when
it is loaded into the output register, against the partition's registered
``now`` of the second cycle before that edge. Once loaded as a transmission it
leaves
as a transmission, however long it waits there.

A descriptor becomes the head when it is enqueued into an empty VL, or when the
head before it is loaded into the output register.

7.5 Enqueue and dequeue together
--------------------------------

An enqueue and a dequeue can take place in the same cycle, also on one VL. On a
VL with one descriptor, a dequeue of that descriptor and an enqueue of the next
in the same cycle leave the new descriptor as the head, with its own data.

7.6 Status byte
---------------

``stat_local`` holds ``cred_level`` as registered at the pins in bits 7:4, and
the queue depth in bits 3:0. The queue depth is derived from ``n``, the number
of descriptors stored in the port's queues, all VLs together. A descriptor in
the output register, or accepted and not yet stored, is not counted. At most
120 descriptors are stored (section 7.2), so the depth never passes 15. The
depth follows the queue within 3 cycles. The releases derive it from ``n`` as
the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Release
     - Queue depth
     - Depth at ``n`` = 0, 1 to 7, 8, 9 to 15, 16, 17, 112, 113 to 120
   * - 1.0 to 3.1
     - ``n`` / 8, rounded down
     - 0, 0, 1, 1, 2, 2, 14, 14 (15 at 120)
   * - 3.2
     - ``n`` / 8, rounded up
     - 0, 1, 1, 2, 2, 3, 14, 15

From release 3.2 the depth is zero only for a port that stores no descriptor,
so a port with 1 to 7 stored descriptors no longer ties with an idle one in a
decision (section 6.2). For example, take a group with two valid candidates
whose ports have equal credit, port A idle (``n`` = 0) and port B holding 3
descriptors. In releases 1.0 to 3.1 both read depth 0, so the two are still
tied after the depth and the tie-break index ``g`` of section 6.3 chooses.
With port A as candidate 0 and port B as candidate 2, the flows with ``g`` of
1 or 2 go to port B, which is half of a set of flows spread evenly over
``g``. From release 3.2, port A reads
depth 0 and port B depth 1, so port A wins every decision, whatever ``g`` is.

8. Status exchange
==================

8.1 Ring
--------

Each of the 64 switch ports has one status byte: credit in bits 7:4 and queue
depth in bits 3:0. A unit's status is the eight bytes of its ports, port
``8*u + j`` in byte ``j``. The eight units form a ring, and status travels both
ways around it, nearest unit first.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Contents, 64 bits a unit
   * - ``stat_w_in``
     - bits ``[64*(k-1) +: 64]`` hold unit ``unit_id`` - k, for k = 1 to 4
   * - ``stat_e_in``
     - bits ``[64*(k-1) +: 64]`` hold unit ``unit_id`` + k, for k = 1 to 3
   * - ``stat_e_out``
     - bits 63:0 hold this unit; bits ``[64*k +: 64]`` hold unit - k, k = 1 to 3
   * - ``stat_w_out``
     - bits 63:0 hold this unit; bits ``[64*k +: 64]`` hold unit + k, k = 1 to 2

Unit numbers are taken modulo 8. The status inputs are registered at every
edge. The status outputs are registered too: a forwarded unit's bytes pass the
input register and the output register, two edges in all. This unit's bytes
are the partitions' ``stat_local`` outputs, registered at the top once and
then in the output register.

8.2 Status copy
---------------

Each partition holds a copy of the merged status of all 64 ports in slot
order. Slot ``s`` holds unit ``unit_id`` + s (modulo 8) in bits
``[64*s +: 64]``, port ``j`` of that unit in byte ``j``. A candidate port ``P``
is found at slot ``(P[5:3] - unit_id) mod 8``, byte ``P[2:0]``.

The merged byte of a port is its status byte with the credit reduced by the
limiter's penalty, saturating at zero, while the port is damped (section 9).
The queue depth is not changed.

A byte presented on ``stat_w_in`` or ``stat_e_in`` before edge ``t`` is in
every partition's status copy after edge ``t`` + 2. A ``stat_local`` byte
updated at edge ``t`` is in every status copy after edge ``t`` + 3. A damp bit
changed at edge ``t`` is applied in every status copy after edge ``t`` + 2.

9. Port-choice limiter
======================

Each partition reports the port of every decision without ``dec_drop`` on
``choice_valid`` and ``choice_port``, registered at edge E6 when the decision
is written to the decision stage, whatever ``dec_ready`` does. The limiter
keeps a saturating 8-bit counter ``c`` for each of the 64 ports and works as
follows.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Where
     - Work
   * - C0
     - partition
     - choice registered (E6 of the decision)
   * - C1
     - top
     - the eight partitions' choices registered
   * - C2
     - top
     - ``n``, the number of partitions that chose each port, registered
   * - C3
     - top
     - counters updated, damp bits registered
   * - C4
     - top
     - merged status registered in the column copies
   * - C5
     - partition
     - status copy holds the effect of the choice

At C3, ``c`` becomes ``min(255, c + n - d)``, where ``d`` is 1 when the decay
pulse is high and ``c + n`` is above zero, and 0 otherwise. The decay pulse is
high in the cycles in which the low ``decay_shift`` bits of a free-running
16-bit cycle counter are all zero, so once in every ``2**decay_shift`` cycles
(every cycle when ``decay_shift`` is zero). The cycle counter is zero after
reset. A port is damped while its updated counter is above ``threshold``. With
the reset value of ``threshold`` (255) no port is ever damped.

Several partitions may choose one port in the same cycle: each choice counts.
The choice loop, from C0 to the status copy holding its effect, takes 5 cycles,
against the limit of 6.

10. Time base
=============

A toggle flop in the ``tick_clk`` domain changes at every ``tick_clk`` edge.
Its value is brought into ``core_clk`` by a two-flop synchronizer, and each
change counts as one tick. A prescaler counts ticks. At each tick at which the
prescaler's low ``prescale`` bits are all ones, the 16-bit time base ``now``
advances by one, so ``now`` advances once in every ``2**prescale`` ticks (1.28
us at the reset value of 7). ``now`` wraps at 65536 and is broadcast to the
partitions, which register it at their pins. This toggle is the only signal
that crosses between the two clocks.

11. Configuration
=================

11.1 Stream
-----------

Configuration arrives as packets of 32-bit words on ``cfg_data``. A word is
taken at an edge at which ``cfg_valid`` and ``cfg_ready`` are high. The first
word of a packet has ``cfg_sop`` high and is the packet header; the data words
that follow have it low. A packet ends at the next header. ``cfg_ready`` is
registered. It is low while the decoder is in reset and while table writes
back up, and otherwise high, so one word is taken in every cycle.

A partition holds only a few table writes that wait for their lookup slots,
and a group word's slot comes later in the lookup pipeline than an LFT row's.
Over a run of configuration words with every decision FIFO open,
``cfg_ready`` is therefore low for at most two cycles for each group word in
the run, plus eight cycles. LFT rows and the other targets are taken at one
word in every cycle.

The packet header holds the fields below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Field
     - Bits
     - Meaning
   * - ``target``
     - 31:28
     - What the data words write (section 11.2).
   * - ``mask``
     - 27:20
     - Partitions written, bit ``p`` for port ``p``. Ignored by top targets.
   * - reserved
     - 19:12
     - Written as zero, ignored.
   * - ``address``
     - 11:0
     - Index of the first entry written. Bits above the size of the target
       are ignored.

The address advances by one after each complete entry and wraps at the size of
the target. An LFT row takes the data words that the table below gives, bits
31:0 of the row first. All other targets take one word an entry. A data word
with no open packet, or in a packet with an unknown target, is dropped. A
header that arrives before the last word of an LFT row drops that part row,
and the row in the table keeps its old contents.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Release
     - Words an LFT row
     - Word ``k`` of a row holds
   * - 1.0 to 4.0
     - 2
     - row bits ``[32*k +: 32]``, ``k`` = 0 or 1
   * - 5.0
     - 4
     - row bits ``[32*k +: 32]``, ``k`` = 0 to 3

The bound on ``cfg_ready`` above holds in release 5.0 too. A row's four words
give one table write, so LFT rows reach a partition at most once in four
cycles and never hold ``cfg_ready`` low.

11.2 Targets and registers
--------------------------

The targets are listed below. The configuration registers can only be written.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 14 14 36

   * - Code
     - Target
     - Entries
     - Data bits
     - Reset
     - Level
   * - 1
     - LFT row
     - 1024
     - 63:0 (127:0 in release 5.0)
     - none (SRAM)
     - partition, table
   * - 2
     - group word
     - 256
     - 31:0
     - none (SRAM)
     - partition, table
   * - 3
     - SL-to-VL map
     - 16
     - 2:0
     - SL ``i`` to VL ``i`` mod 8
     - partition
   * - 4
     - head-of-queue limit
     - 8 (by VL)
     - 15:0
     - 0 (off)
     - partition
   * - 5
     - lifetime limit
     - 8 (by VL)
     - 15:0
     - 0 (off)
     - partition
   * - 8
     - ``threshold``
     - 1
     - 7:0
     - 255
     - top, limiter
   * - 9
     - ``decay_shift``
     - 1
     - 3:0
     - 0
     - top, limiter
   * - 10
     - ``penalty``
     - 1
     - 3:0
     - 0
     - top, limiter
   * - 11
     - ``prescale``
     - 1
     - 3:0
     - 7
     - top, time base

11.3 When a write takes effect
------------------------------

A written entry is used by every header that its partition accepts 32 cycles
or more after the last word of the entry was taken on ``cfg_*``, and by no
header accepted before the packet's header word was taken. Headers accepted in
between see either the old or the new entry, but never part of a row or word.
A write to the SL-to-VL map or a limit follows the same rule. A top register
takes effect within 4 cycles after its word is taken.

11.4 Partition write bus
------------------------

The top passes each partition write on a bus shared by the eight partitions,
with one ``cfg_wr_valid`` for each. A write is a single cycle with
``cfg_wr_valid`` high. Its target code is listed below, and ``cfg_wr_addr``
holds the entry index.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Code
     - Target
     - Data
   * - 0
     - LFT row
     - ``cfg_wr_data[63:0]``, address 9:0
   * - 1
     - group word
     - ``cfg_wr_data[31:0]``, address 7:0
   * - 2
     - SL-to-VL map
     - ``cfg_wr_data[2:0]``, address 3:0
   * - 3
     - head-of-queue limit
     - ``cfg_wr_data[15:0]``, address 2:0 (VL)
   * - 4
     - lifetime limit
     - ``cfg_wr_data[15:0]``, address 2:0 (VL)
   * - 5
     - LFT row, first half (release 5.0)
     - ``cfg_wr_data[63:0]``, address 9:0

In release 5.0 the bus keeps its 64 data bits and carries a 128-bit LFT row
as two writes. The decoder issues code 5 with row bits 63:0 when it takes the
row's second word, and code 0 with row bits 127:64 when it takes the fourth,
both with the row's address and the packet's mask. The partition holds the
first half and writes the whole row, ``{cfg_wr_data, first half}``, at the
code 0 write. No other write reaches the partition between the two, so a
code 0 write always finds the first half of its own row. A row cut by a
header after its second or third word leaves only a first half, which the
next row's code 5 write replaces. Only code 0 and code 1 writes wait for a
lookup slot.

``cfg_wr_ready`` is registered. It is high only while the partition can take
four more writes beyond those already accepted at its pins, because the top's
decoder samples it in a register and may issue writes for four cycles after it
falls. The decoder issues a write only when the registered ``cfg_wr_ready`` of
every partition in the packet's mask is high. In release 5.0 the rule counts
the writes that wait for a slot (codes 0 and 1), and the decoder holds a code
5 write to the same condition as the others.

12. Ordering rules
==================

The outcome where two requests meet on one address or resource is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Configuration write to a row or word that a lookup is reading
     - Free within the window of section 11.3. The lookup sees the whole old or
       the whole new entry.
   * - Enqueue and dequeue of one VL in the same cycle
     - Both take place. On a one-descriptor VL the new descriptor becomes the
       head with its own data (section 7.5).
   * - Read and write of one array address in the same cycle
     - The array returns the old word, so the partition takes the head from the
       write data instead.
   * - Choices of one port by several partitions in one cycle
     - Each counts: the counter advances by their number.
   * - Discard and transmission ready in the same cycle
     - The discard is offered first.
   * - Limit written while a head is waiting
     - Free within the window of section 11.3. The new limit applies to every
       later judgement.
   * - Decision FIFO full and a table write pending
     - ``hdr_ready`` is low for both reasons; the write takes the first free
       lookup slot.

13. Scan
========

Every flip-flop is a scan flip-flop, and every clock gate has ``scan_en`` as
its test enable. The partition has eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. The top's ``scan_in`` and ``scan_out`` hold partition
``p``'s chain ``c`` in bit ``8*p + c`` (bits 0 to 63), the top's own
``core_clk`` chains in bits 64 to 71, and its ``tick_clk`` chain in bit 72.
No chain mixes clocks. In shift mode both clocks run at 100 MHz with
``scan_en`` high. A shift can change the forwarding and group tables, so they
must be written again after it. In the RTL the chains are not yet stitched and
``scan_out``
is low; they are stitched after placement.
