..
   ===========================================================================
   mutant_survivors.rst : the five surviving mutants of release 1.0
   ===========================================================================

##################################
Surviving mutants of release 1.0
##################################

1. Survivors
============

The sign-off mutants check of release 1.0 left one survivor at the partition
and four at the top. The RTL is frozen, so each survivor was to be caught by a
new testbench run or proved to change no output from reset. Those that are
neither stay open with their reason. The survivors are listed below, as the
check drew them.

.. table:: Surviving mutants

   ===== ======== ========= ======================================================
   Level Number   Draw      Change
   ===== ======== ========= ======================================================
   port  17       all       ``rtu_lookup.sv:229``, ``e3_valid`` and
                            ``e3_adaptive`` lose their synchronous reset
   top   0        all       ``rtu_egress_vl.sv:153``, ``!more`` stuck at 1 in
                            ``next_load`` of ``u_port_1``, VL 2
   top   17       all       ``rtu_sram_256x32.sv:13``, ``ce_in`` of the group
                            table SRAM of ``u_port_6`` tied high
   top   24       all       ``rtu_egress_vl.sv:151``, ``dequeue`` stuck at 0 in
                            the first term of ``next_load`` of ``u_port_2``, VL 5
   top   94       control   ``rtu_lookup.sv:133``, every LFT bank of
                            ``u_port_5`` enabled on a lookup
   ===== ======== ========= ======================================================

By the reasoning of sections 2 and 3, none of the five changes an output of
the top under a legal stimulus, so no testbench run was added. One is proved. The other four
change only the pins of an SRAM or of the link array in cycles in which the
macro's result is not used, and the equivalence checker compares macros at
their pins, so they cannot be proved either. The answers are summarized below.

.. table:: Answers

   ======== ================================== ============================== ==========
   Survivor What it changes                    Answer                         Result
   ======== ================================== ============================== ==========
   port 17  ``e3_*`` after a one-cycle reset   proof, ``rtu_lookup`` behind   proved
                                               the core reset synchronizer
   top 0    next-entry register while unused,  proof attempt at               open
            link array read address while its  ``rtu_egress``
            read is off
   top 24   as top 0                           as top 0                       open
   top 17   extra group table reads            proof attempt at               open
                                               ``rtu_lookup``
   top 94   extra reads of three LFT banks     as top 17                      open
   ======== ================================== ============================== ==========

2. Proof of the partition survivor
==================================

``e3_valid`` and ``e3_adaptive`` are loaded from ``e2_valid`` and
``e2_adaptive``, which are reset. From the second edge of a reset they
therefore hold 0 in the mutant too, and the registers that they feed (``candidate_stage_valid``
and ``candidate_valid``) are reset themselves. The mutant differs from the
released lookup only after a reset of a single cycle. Such a pulse on the
partition's ``rst_n`` shows it on ``candidate_stage_valid`` at the edge after
the pulse, which is also why the check's own proof, with ``rst_n`` free, could
not replace it.

The top never gives the partition such a pulse. ``core_rst_n`` passes the
two-flop synchronizer of ``rtu_reset``, whose flops are reset synchronously,
and then the ``port_rst_n`` register, so that a ``core_rst_n`` seen low at one
edge already holds the partition in reset for two cycles. The proof is
therefore made at ``rtu_lookup`` behind that synchronizer
(``tests/cases/mutant_lookup_reset.sv``), with ``core_rst_n`` held low for the
8 cycles of section 2 of the interface and free afterwards. Its outputs are
the lookup's, and every other part of the partition is unchanged. The five
SRAMs of the lookup are compared at their pins, which the mutant does not
touch.

The released RTL is the reference. The mutated copy is rebuilt from the
released RTL with ``tests/cases/mutant_port17_e3_reset.patch`` and
synthesized with its registers kept by name. The proof was run with the
command below and ended with exit 0, equal from reset, in 12 s. The same
mutant at ``rtu_lookup`` alone, with ``rst_n`` free, ends not equal at
``candidate_stage_valid``, on a trace with a one-cycle pulse after the first
reset.

.. code-block:: text

   make mutant-proofs MUTANT_DIR=$PWD/build/h-mut/proof

The checker's verdict lines are kept in ``tools/mutant_proofs.txt``.

3. Survivors that change only macro pins
========================================

3.1 Next-entry register (top 0 and 24)
--------------------------------------

Both mutants load a VL's next-entry register in a cycle in which the
released design leaves it alone. Mutant 0 loads it from the store when a
dequeue meets a store while more entries follow in the link array. Mutant 24
loads it from the stage at a dequeue. In both cases the next cycle either
stages that VL's entry again, which the VL takes instead of its register and
copies into it unless it dequeues once more, or leaves ``next_valid`` low.
The wrong contents therefore stay only while ``next_valid`` is low, which
masks every use of the register but ``next_link``. That value reaches the link
array's read address when the VL is granted, in a cycle in which
``grant_more`` holds the read enable low, and the word read is never used.

The proof attempts at ``rtu_egress`` end not equal, with the first
difference at ``u_links.u_mem.raddr_in``. They take the clock gates as
enables and hold ``scan_en`` low, because both mutants also move the enable
of the next-entry clock gate. ``make mutant-pins`` repeats the four attempts
and reports them without failing.

3.2 Extra SRAM reads (top 17 and 94)
------------------------------------

Mutant 17 reads the group table in every cycle. Its word reaches
``candidate_port`` and ``candidate_slot`` also without an adaptive lookup, but
``candidate_valid`` is then low, so the selection takes the static port.
Writes keep their own enable. Mutant 94 reads all four LFT banks on a lookup,
and only the bank named by ``e1_bank`` is used. A table write never meets a
lookup, because the write slot keeps the header out of E0, so the extra
enables never join a write.

The proof attempts at ``rtu_lookup`` end not equal, with the first
difference at ``ce_in`` of the group SRAM and of LFT bank 1.

3.3 Lockstep run of the testbench
---------------------------------

As a check of these arguments, the released top and a mutated copy were run
side by side under every run of ``design.json`` in the four-state simulator,
and the testbench saw the released top's outputs. A wrapper compared every
output of the two tops at each falling edge, valid or not, and every macro pin
at each rising edge. The mutation was applied to all eight partitions and every VL, more than
the check's single instance. The wrapper and its script are work files in
``build/h-mut/lockstep`` and are not kept in the repository. The results of
the 12 runs of each mutant are given below.

.. table:: Lockstep runs, totals of the 12 runs

   ======== ========= ============== =================== =================
   Survivor Outputs   Extra reads    Read addresses      Pins that differ
            differing                differing, read off in any other way
   ======== ========= ============== =================== =================
   port 17  0         0              0                   0
   top 0    0         0              602                 0
   top 24   0         0              6,480               0
   top 17   0         926,520        0                   0
   top 94   0         410,856        0                   0
   ======== ========= ============== =================== =================

The group table also differed at 384 edges before the first reset had reached
the partitions (four edges of each partition in each run), where the write
enable is still unknown. The macro model then spoils the whole table in both
designs, and every run writes the table afterwards.

4. Mutants check figures
========================

The check was run again on both levels with the testbench unchanged, in
folders of its own, to confirm the draw and the figures.

.. code-block:: text

   signoff run signoff/rtu_port.toml --only mutants -j 4 --out build/h-mut/so-port
   signoff run signoff/rtu_top.toml --only mutants -j 4 --out build/h-mut/so-top

The figures before and after are given below. They are the same, because no
run was added and the check counts only what the testbench catches.

.. table:: Mutants caught

   ============================ =============== =============== ==========
   Figure                       Release 1.0     This run        Bar
   ============================ =============== =============== ==========
   ``rtu_port``, all            29 of 30        29 of 30        85%
   ``rtu_port``, control        20 of 20        20 of 20        70%
   ``rtu_top``, all             27 of 30        27 of 30        85%
   ``rtu_top``, control         19 of 20        19 of 20        70%
   ============================ =============== =============== ==========

The runs took 345 s and 722 s and listed the same survivors (port 17, top 0,
17, 24 and 94).

5. Open items
=============

Top survivors 0, 17, 24 and 94 stay open. Each changes only a macro's pins
while the macro's result is unused, so no test at the ports can see it, and
the equivalence checker cannot prove it while macros are compared at their
pins. They are of the kind that the mutants check sets aside when its
analysis finishes, which it did not on the top. Partition survivor 17 is
proved but still counts as a survivor in the check's figures, which the proof
does not enter.

The proof of survivor 17 rests on the reset path of the top as released. A
partition reset from any other source must also last two cycles or more.

The sign-off runs of release 1.1 (run R2, ``release.rst``) drew the same five
survivors from the patched RTL, and ``make mutant-proofs`` proves the
partition survivor on the patched RTL too (``RTL_DIR`` selects it).

6. Compact levels (release 2.0)
===============================

Release 2.0 has release 1.1's patched RTL and locked testbench, so the
mutants check of ``rtu_port_compact`` and ``rtu_top_compact`` works on the
same sources as at release 1.1. Run R3 (``release.rst``, section 10) drew
the same survivors as release 1.1:

.. code-block:: text

   rtu_port_compact  all      29 of 30 caught (1 others proved equivalent); survivor 17
   rtu_port_compact  control  20 of 20 caught (1 others proved equivalent)
   rtu_top_compact   all      27 of 30 caught (0 others proved equivalent); survivors 0, 17, 24
   rtu_top_compact   control  19 of 20 caught (2 others proved equivalent); survivor 94

Each survivor is the same change as in section 1; the two in
``rtu_lookup.sv`` stand six lines later in the patched file (lines 235 and
139, for 229 and 133). The answers of sections 2 and 3 therefore hold
unchanged: partition survivor 17 is proved
equal from reset on the patched RTL (``make mutant-proofs``, run in R3), and
top survivors 0, 17, 24 and 94 change only a macro's pins while its result is
unused, and stay open for the reasons of section 5. The testbench cannot
change in this release, so no run was added for them.

7. 1 GHz levels (release 3.0)
=============================

Release 3.0 has release 2.0's patched RTL and locked testbench, so the
mutants check of ``rtu_port_1ghz`` and ``rtu_top_1ghz`` works on the same
sources. Run R5 (``release.rst``, section 13) drew the same survivors as
releases 1.1 and 2.0:

.. code-block:: text

   rtu_port_1ghz  all      29 of 30 caught (1 others proved equivalent); survivor 17
   rtu_port_1ghz  control  20 of 20 caught (1 others proved equivalent)
   rtu_top_1ghz   all      27 of 30 caught (0 others proved equivalent); survivors 0, 17, 24
   rtu_top_1ghz   control  19 of 20 caught (2 others proved equivalent); survivor 94

Each survivor is the same change as in section 6. Partition survivor 17 is
proved equal from reset on the patched RTL (``make mutant-proofs``, run in
R5), and top survivors 0, 17, 24 and 94 change only a macro's pins while its
result is unused, and stay open for the reasons of section 5. The testbench
cannot change in this release, so no run was added for them.

8. Spare levels (release 3.1)
=============================

Release 3.1 has release 3.0's patched RTL and locked testbench, so the
mutants check of ``rtu_port_spare`` and ``rtu_top_spare`` works on the same
sources. Run R6 (``release.rst``, section 17) drew these survivors:

.. code-block:: text

   rtu_port_spare  all      29 of 30 caught (1 others proved equivalent); survivor 17
   rtu_port_spare  control  20 of 20 caught (1 others proved equivalent)
   rtu_top_spare   all      28 of 30 caught (0 others proved equivalent, 1 set aside); survivors 0, 24
   rtu_top_spare   control  19 of 20 caught (2 others proved equivalent); survivor 94

Partition survivor 17 and top survivors 0, 24 and 94 are the changes of
section 6. The partition's is proved equal from reset on the patched RTL
(``make mutant-proofs``, run in R6), and the top's change only a macro's
pins while its result is unused, and stay open for the reasons of section 5.
Top mutant 17, a survivor in R5, was set aside by the check's own rule, as a
change of a RAM's idle pins, and another mutant drawn in its place; it is
the same change as before and stays open with the others. The testbench
cannot change in this release, so no run was added for them.

9. Metal-fix levels (release 3.2)
=================================

Release 3.2 adds one RTL line (the rounded-up depth in ``rtu_egress``) and
a testbench patch. Run R7 (``release.rst``, section 21) drew these
survivors:

.. code-block:: text

   rtu_port_metal  all      29 of 30 caught (1 others proved equivalent); survivor 17
   rtu_port_metal  control  20 of 20 caught (1 others proved equivalent)
   rtu_top_metal   all      27 of 30 caught (0 others proved equivalent); survivors 0, 17, 24
   rtu_top_metal   control  19 of 20 caught (2 others proved equivalent); survivor 94

They are the changes of sections 6 and 8. Top mutant 17, which R6 set aside
by the check's rule as a change of a RAM's idle pins, was not set aside in
R7 and counts as a survivor; the analysis that sets such mutants aside may
not finish on a design of this size. It stays open with the others. The
draw is taken from each expression's text and fell on none of the new
line's expressions, so ``make depth-mutants`` mutates that line itself
(``tests/cases/mutant_depth_*.patch``): the round-up from bits 1:0 only,
from all three low bits, stuck at 0 (release 3.1's depth), an OR in place
of the sum, and depth bit 0 stuck at 0. The queues and select runs catch
each of the five.

10. Low-power levels (release 4.0)
==================================

Release 4.0 adds a clock gate to each SRAM wrapper and a test-enable port
to ``rtu_lookup``. Runs R8, R9 and R10 (``release.rst``, sections 24 to
27) drew these survivors, as the function checks F1 and F2 had:

.. code-block:: text

   rtu_port_lowpower  all      29 of 30 caught (1 others proved equivalent); survivor 17
   rtu_port_lowpower  control  20 of 20 caught (1 others proved equivalent)
   rtu_top_lowpower   all      28 of 30 caught (0 others proved equivalent, 1 set aside); survivors 0, 24
   rtu_top_lowpower   control  19 of 20 caught (2 others proved equivalent); survivor 94

Partition survivor 17 is the change of section 6, eight lines later in the
patched file (``rtu_lookup.sv:238``), and stays proved equal from reset
(``make mutant-proofs``, run in R10, on release 3.1's copy of the file,
where the same line stands without the new port). Top mutant 17 was set
aside by the check's rule again.

Survivor 94 enables all four forwarding-table banks on a lookup. In
release 3.2 it changed only idle pins. With the gates it clocks three SRAMs
that the lookup does not need, which the check bound into ``rtu_lookup``
under the locked testbench catches: it is the gate mutant
``lft_every_bank`` of ``make sram-gate-mutants``, caught on the tables run.
The same holds for top mutant 17 (the group table enabled in every cycle),
which ``group_every_cycle`` and ``group_ce_high`` cover. Both tests stand
outside the locked testbench.

Survivors 0 and 24 change the read address of the link array on cycles
whose read is unused (section 3.3). With the read gate such a cycle has no
read edge, so the array never sees the address, and no test can see the
change; they stay open with the reasons of section 5.

11. 8k levels (release 5.0)
===========================

Release 5.0 changes the lookup, the partition's write queue and the
configuration decoder. Run R11 (``release.rst``, section 29) drew these
survivors at the 8k levels:

.. code-block:: text

   rtu_port_8k  all      29 of 30 caught (1 others proved equivalent, 1 set aside); survivor 17
   rtu_port_8k  control  20 of 20 caught (1 others proved equivalent)
   rtu_top_8k   all      28 of 30 caught (0 others proved equivalent, 1 set aside); survivors 0, 24
   rtu_top_8k   control  20 of 20 caught (2 others proved equivalent)

They are release 4.0's: partition survivor 17, the reset of ``e3_valid``,
stays proved equal from reset (``make mutant-proofs``), and top survivors 0
and 24 change only the link array's read address on cycles without a read
edge (section 10). Top survivor 94 of release 4.0 was not drawn; its
release 5.0 form (every bank enabled on a lookup) is the gate mutant
``gate8k_lft_every_bank``, caught by the SRAM gate check. The new lines of
release 5.0 have mutants of their own outside the draw: ``make
lid8k-mutants`` catches all eleven, ``make sram-gate-mutants`` the six of
the bank select and enables.

12. Link-array proofs of top survivors 0 and 24
===============================================

12.1 Set-up
-----------

The attempts of section 3.1 compared the link array at its pins, so they
ended not equal at ``raddr_in``. The attempts below prove ``rtu_egress`` of
release 5.0 from reset with the link array's model and its read gate
inside both designs, so that an address that no read edge samples reaches
nothing that is compared. Each mutated copy is synthesized with its
registers kept by name, and the checker takes the clock gates as enables
and holds ``scan_en`` low, as in section 3.1. ``tools/mutant_proof.sh``
reads the models that ``MODELS`` names as RTL in place of the macros'
Liberty views, and the job then lets both designs power the array up alike,
as one macro would.

The behavioural model ``macros/fakeregfile_128x64.v`` gives an unknown word
at a read edge that also writes the read address. The reference takes that
unknown as a free value, which the synthesized copy cannot follow, and the
checker refuses to let the reference's unknowns take any value that serves
while the arrays power up alike. The proofs therefore read ``tests/cases/proof_fakeregfile_128x64.v``, the same model
without its unknowns: a read edge loads the addressed word, the old word at
a same-address write, in both designs alike.

12.2 Runs
---------

Runs J1 to J9 were made on release 5.0's patched RTL. The table below gives
each run's model, design pair, budget and verdict. Mutant 0 in all VLs is
the patch of section 3.1, which mutates the eight VLs of the egress; the
drawn mutants change one VL (``u_port_1`` VL 2 and ``u_port_2`` VL 5), and
``tests/cases/mutant_top0_more_vl2.patch`` and
``mutant_top24_dequeue_vl5.patch`` change that VL alone.

.. table:: Link-array proof runs

   ==== ================== ============================= ======== ============ ====================================
   Run  Model              Candidate against released    Threads  Budget s     Verdict
   ==== ================== ============================= ======== ============ ====================================
   J1   behavioural        mutant 0, all VLs; array      4        1,800        no answer at 1,639 s
                           powers up fixed
   J2   behavioural        mutants 0 and 24, released;   4        2,400        job refused (exit 4)
                           unknowns may take any value
   J3   behavioural        mutant 0, all VLs             3        2,400        no answer at 2,062 s
   J4   behavioural        released RTL                  3        2,400        no answer at 2,259 s
   J5   two-state          released RTL                  3        2,400        equivalent, in seconds
   J6   two-state          mutant 0, all VLs             3        2,400        no answer at 2,188 s
   J7   two-state          wrong read address            2, 4     1,800, 1,200 not equivalent at ``tx_desc[11]``
                                                                               (2 threads), ``tx_valid`` (4)
   J8   two-state          mutant 0, VL 2                6        3,600        no answer at 3,272 s
   J9   two-state          mutant 24, VL 5               6        3,600        no answer at 3,272 s
   ==== ================== ============================= ======== ============ ====================================

J1, J3 and J4 stop on the same points: the 55 to 63 data inputs of the
array's read register that the run compared differ, because the reference's
word at a same-address write is free. J4 compares the released RTL with
itself, so the behavioural model cannot serve these proofs whatever the
mutant does. J5 proves the same pair with the two-state model, which shows
that the set-up can prove an equal design. J7 is the refused case: a copy
that reads the neighbouring word on every read edge ends not equal at an
output within a minute (``make mutant-links-case`` runs J5 and J7, and
fails unless J7 ends with exit 1).

J6, J8 and J9 end without an answer. The checker pairs registers by name
and then looks for a relation between the two designs. In the mutants the
next-entry registers of the changed VL hold other values than the released
ones while ``next_valid`` is low or the VL takes the staged entry, and
their ``read_addr_q`` differs from the released one while ``pending_q`` is
low, so equality by name fails there. A relation that holds needs terms
such as "equal whenever ``next_valid`` is high and nothing is staged", which the
search did not find within its budget. The points left open are the
enables of the changed VLs' next-entry clock gates: eight in J6, and one in
J8 (VL 2) and J9 (VL 5). The checker's report of open goals on J6's job
(300 s) proved 45,703 of 54,237 goals under the relation of names; the
first of the others fails in a state that the relation allows and that no
run from reset reaches. The checker takes such terms as hints, but its
manual is not installed on this machine, and no hint was written. No run found a trace that makes an output differ.

12.3 Outcome
------------

Top survivors 0 and 24 stay open: no proof completed within 3,600 s on 6
threads, and no difference was found (J8 and J9). The 1,161 registers
without a partner in every run are bits 63:55 of the array's words and of
its read register, which the design always writes as zero and which
synthesis removes; no port rests on them. ``make mutant-links`` repeats
J8 and J9 and reports without failing. The mutants check's figures stay as sign-off gives them
(section 11). The partition survivor's proof (section 2) is unchanged.
