Mutant runs
===========

Sign-off draws 30 mutants over all modules and 20 more in control logic, from each expression's own
text, so the draw repeats from run to run. The first runs on the finished bench fell short at both
levels, and every survivor got a better test; neither the design nor the draw was changed.

====================== ============== ============== ==============================================
Level                  First run      After tests    Survivor left
====================== ============== ============== ==============================================
``rtr_top``            22/30, 16/20   29/30, 20/20   ``pll_cfg[0]`` inverted at the PLL's CFG pin
``rtr_port``           25/30, 19/20   29/30, 20/20   a constant in a ring-pointer guard that only
                                                     unreachable pointer values (17 to 31) meet
====================== ============== ============== ==============================================

The tests added for the survivors: forwarded clock periods at the pins in every run and a
test-mode phase (test clock on both forwarded clocks, PLL-locked bit low, registers and a packet per
port on the test clock), single errors at every bit of every macro of every port with all counters
read and cleared, counters checked at the end of every run, ages one bit apart at every port and
after a lost request, a multi-flit packet on every input VC, partner sender resets on every port and
with the buffer full, and per-VC class changes with one class held at an output.

The PLL's configuration pins reach only the PLL, and its model then ignored them, so that
survivor could not be seen in simulation. Runs (mutants-1):
``build/signoff/mut_top2`` and ``build/signoff/mut_port``, each about 13 to 14 minutes on four
cores.

PLL configuration (mutants-2)
-----------------------------

The PLL model now takes ``CFG`` at each rising edge of ``LOCK`` and counts every change of ``CFG``
while ``LOCK`` is high. Its ports and outputs are unchanged. It hands the record to the bench
through the package ``rtr_pll_record_pkg``, because the bench may not reach inside the design.
The package does not depend on the PLL's instance path, so a netlist reads the same way. Each
run drives ``pll_cfg`` with a word derived from its name (0x45 in the workload run, 0xE9 in the
stream run), so that over the eleven runs every bit is driven both low and high. At the end of
every run the bench fails when the model recorded no lock, a word other than the one driven, or a
change while locked.

The check was first run against a copy of the top with bit 0 of the ``CFG`` pin inverted, which
failed both runs tried::

  BENCH ERROR cycle 10196: PLL: CFG 0x44 at lock, the bench drives pll_cfg 0x45
  BENCH ERROR cycle 1855: PLL: CFG 0xdb at lock, the bench drives pll_cfg 0xda

Sign-off's bench then passed all eleven runs, and its mutant run on the same RTL and draw caught
the PLL mutant in the stream run::

  19,all,caught,test=stream,rtl/rtr_top.sv:251: pll_cfg[0] inverted at pin CFG of u_pll
  BENCH ERROR cycle 360: PLL: CFG 0xe8 at lock, the bench drives pll_cfg 0xe9

====================== ============== ============== ==============================================
Draw at ``rtr_top``    mutants-1      mutants-2      Survivor left
====================== ============== ============== ==============================================
all modules            29/30          30/30          none
control logic          20/20          19/20          ``u_port_nic0.rst_q`` stuck at 1 for
                                                     ``late_valid`` in ``rtr_port_vcsel.sv``
====================== ============== ============== ==============================================

Two control mutants of mutants-2 were proved equivalent and replaced. The survivor removes the
reset of ``late_valid`` in the NIC0 port's VC selector. Its next value during reset then comes
from ``req_valid``, which is itself reset, so the difference can reach only the first cycle of a
port reset. The proof of equivalence ran out of its time limit, so the mutant counts as a survivor.
It was not a survivor of mutants-1, which ran on the RTL before the last two allocator changes,
and no test was added for it. Both bars are still met (at least 26 of 30 and 14 of 20).

mutants-2 took 30 minutes on four cores (``build/so_mutants``), about 16 of them building the
bench. The partition's bench passed again with the new check, and its mutant run was not
repeated. Gate-level simulation was not run, because it needs the synthesized and final netlists,
which were not rebuilt.

Lost reset of late_valid (mutants-3)
------------------------------------

The survivor of mutants-2 was traced through the VC selector. The allocator and the port leave and
enter reset at the same edge, so when the NIC0 port has a request in flight at the first reset
edge, the mutant's ``late_valid`` is high in the second reset cycle while ``gnt_valid`` is already
low, and the selector takes its loss path for one cycle. Reset holds every count and pointer in
that cycle, and both picks are empty, so the request, the read address and the grant registers
take the same values as in the design. The only registers that differ are the speculative front
records of the VCs (output, class and age), which take the committed ones. A VC's front record is
used only while the VC holds a flit, and the first write to a VC after a reset is a head whose
record loads the front record in the same cycle. The difference therefore never reaches a pin
while the partners keep the link protocol.

Only a write without its record on a VC with no open packet shows it. At the router's pins that
is a body without its head after the core reset, a protocol violation with no specified outcome
(interface document, section Collisions and order), which the allocator's assertion "body
without a matching binding" rejects on the design as well. No bench test can therefore catch the
mutant, and the bench was not changed.

The mutant was instead proved equivalent at the selector's outputs with ``make proof``
(``tests/formal``). Both copies of ``rtr_port_vcsel`` are written to ``build/formal`` from the RTL
without its assertions, one of them with the reset of ``late_valid`` removed. They run on the
same inputs from a start of zeros, with the record pointers kept as the buffer keeps them and the
receive stage's rule on writes: one VC per write, a record only with a write, and a record with
every write to a VC that has no open packet. Slots, records, hints, grants, throttle and reset are
free in every cycle, including a reset of one cycle. Every output is compared in every cycle.

============== ========================= ============================================= ==========
Task           Write rule                Result                                        Time
============== ========================= ============================================= ==========
``prove``      assumed                   proved by k-induction at depth 4              50 s
``reach``      assumed                   ``late_valid`` differs in step 3, the front   6 s
                                         record of VC 0 differs out of reset in step 4
``any_write``  free                      ``rd_addr`` differs in step 4, after a write  16 s
                                         without its record on VC 7 that follows a
                                         one-cycle reset
============== ========================= ============================================= ==========

The induction needs its own invariants, which the proof also checks: all other registers agree,
a differing front record belongs to a VC with no flit, no open packet and its front record
pointer equal to the write pointer, and ``late_valid`` differs only when all counts are zero and
no request is valid. ``any_write`` shows that the miter fails when the rule is dropped. Its first
attempt with the SMT engine had not finished step 3 after 25 minutes, and the bit-level BMC found
the counterexample in 16 seconds.

Sign-off's mutant run was not repeated, because the RTL, the bench and the draw are those of
mutants-2 and the machine's free memory was below what a mutant build needs. Sign-off still counts
the mutant as a survivor, since its own proof runs out of time.

====================== ============== ======================================================
Draw at ``rtr_top``    mutants-2      mutants-3
====================== ============== ======================================================
all modules            30/30          not re-run (30/30 expected)
control logic          19/20          not re-run (19/20 expected); the survivor is proved
                                      equivalent under the write rule
====================== ============== ======================================================

The write rule is assumed here, not proved on the RTL of the receive stage. It rests on the
receive stage's per-VC open flags and on the link model (document Protocol model checks), which
reports a body without its head only when the minimum ready-low time is shortened.

Pass-over turns and the record sweep
------------------------------------

The pass-over turns left five survivors in the partition's draw (``port-signoff-12``, 25 of 30
against the bar of 26), and the control draw kept one more in the record sweep:

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - No.
     - Change
     - Why the bench missed it
   * - 11
     - ``unserved`` kept set by a grant, so outputs that fall idle stay passed over until the set is cleared 16 cycles after the last loss
     - no case had a port granted elsewhere while a refused output fell idle
   * - 19
     - bit 2 of ``c_age[u]`` inverted in the turn order's compare of two VCs
     - no case replayed two VCs of one output with ages less than 4 apart
   * - 23
     - bit 2 of ``turn_rank[late_out]`` read as 0 in the rank update
     - see below
   * - 13
     - the sweep's wrap at ``ALLOW - 1`` with bit 1 inverted, so that records 14 and 15 are never marked old
     - the partition's runs left out the age run, whose heads sat on records 0 and 1
   * - 16
     - bit 8 of the guard's zero in the committed slot's read
     - only unreachable pointer values (17 to 31) meet it
   * - 108
     - the sweep's wrap compare held at 1 (control draw), so that only record 0 is swept
     - as for 13

Three groups of cases were added, each first seen to fail with its change made by hand in the
RTL, in the project's simulator build with assertions off as in sign-off's mutant runs:

* Passover run, ``idle_leaves`` (17 lengths of an older Y- packet for Z+). X+ holds an old head
  for Z+ on VC 0 and a younger stream for X- on VC 1, which X- takes in every cycle. The Y- packet
  holds Z+ when the head arrives, so X+ is refused once and then granted at X- in every cycle.
  Once the Y- tail has left, the head must follow on Z+ within 7 cycles, two more than the
  simulator gives (1 to 5). With 11 changed, 12 of the 17 lengths fail, with the head 10 to 19
  cycles after the tail.
* Passover run, ``turn_age`` (two X+ heads for Z+ on VCs 1 and 2, the age on VC 1 less that on
  VC 2 being -3, -1, 0 and 2, with eight lengths of the Y- packet each). Every X+ request loses while Y- holds Z+, so each replay finds
  only these two passed-over VCs. The older head, or the lower VC on a tie, must be the first X+
  head on Z+, within 3 cycles of the Y- tail, and both packets must arrive whole. With 19
  changed, the cases whose higher VC is older fail: the replay takes both VCs at once, and heads
  leave with wrong ages and flits are lost.
* Age run. Besides the two heads on records 0 and 1 of X+ VC 1, X+ VC 0 first passes
  ``ALLOW - 3`` single-flit packets to NIC0, so that three more heads wait on its last three
  records, the checked two behind the front one. Their birth cycles wrap during the wait of
  66,500 cycles. The age run is now also one of the partition's runs. With 13 changed, the heads
  on records 14 and 15 leave with ages 426 and 926 instead of 65,535. With 108, the head on record
  1 fails as well.

Mutant 23 has no case. A refusal at an output of rank 4 or more then moves down the outputs
ranked between that rank less 4 and the rank, and the order among the refused outputs changes
only when a port is refused again and again at the output it tried last. A case would hold a
port's heads for two outputs (Y+ and Y-, the Y- head the older) without credits behind older
streams that use up their class-0 VCs, refuse it at Y+, then at Y-, then only at a third busy
output, and return both outputs' credits in one cycle, when the Y+ head must go first. It was not
written. Mutant 16 meets only pointer values that the ring never takes, as did the survivor of
mutants-1.

The partition's whole run on these cases (``port-signoff-14``, commit ``d18d522``, 86 minutes
at ``-j 5``) ends in SIGNOFF PASS:

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Draw at ``rtr_port``
     - ``port-signoff-12``
     - ``port-signoff-14``
     - Survivors left
   * - all modules
     - 25/30
     - 27/30
     - 16, 19, 23
   * - control logic
     - 19/20
     - 20/20, 2 proved equivalent
     - none

Mutant 19 survives because sign-off's mutant sits in the compare of VC 0 with VC 4
(``c_age[0] >= c_age[4]``), one of the 28 compares of the arbiter, and the ``turn_age`` cases use
VCs 1 and 2 only. The cases now run over eleven pairs of VCs, the seven adjacent ones and the
four that are four apart (136 cases, the passover run 3.4 s in the project's simulator build).
With the change made by hand to the compare of VC 0 with VC 4 alone, and likewise of 3 with 7
and of 2 with 6, the passover run fails (``case turn_age_0_4_-1_25: FAIL the first X+ head on Z+
came from VC 0, the older head is on VC 4``). Sign-off's bench and mutant checks alone on that
bench (``port-mutants-5``, commit ``30b4f36``) pass with 28 of 30 caught, the survivors 16 and 23. In that run's passover run the X+ head follows the Y- tail on Z+ after 1 to 5
cycles in the ``idle_leaves`` cases (3 in 14 of 17) and after 1 or 2 in the ``turn_age`` cases,
and in its age run the five heads leave with age 65,535 after 66,494 to 66,511 cycles.

The top's whole run that followed (``top-signoff-9``, same commit) also ends in SIGNOFF PASS. Its
draw takes the partitions as RTL and catches 27 of 30, and 15 of 20 in control logic with 2 proved
equivalent. Six of its survivors were survivors of ``top-signoff-5`` (README, Known weaknesses),
and two are new, both in the NIC1 partition's turn logic: bit 0 of the VC address of an age read
in the turn order's compare, and the value of the rank update's loop inverted.

The partition's whole run on the bench with the eleven pairs (``port-signoff-15``, commit
``c879e7b``, 80 minutes at ``-j 5``) ends in SIGNOFF PASS with 28 of 30 caught, the survivors 16
and 23, and control 20 of 20 with 2 proved equivalent. The top's whole run that followed on the
top of ``top-eco-40`` (``top-signoff-10``, commit ``82f5487``) ends in SIGNOFF PASS with the same
counts and the same eight survivors as ``top-signoff-9``: the ``turn_age`` cases hold their heads
at the X+ port, so the NIC1 partition's compare in the top's draw is not reached by them.
