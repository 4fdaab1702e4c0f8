Pass-over turns: the mend and its layouts
=========================================

Cause and mend
--------------

A port starved while older traffic refused it at two outputs in turn, each output taken only in
the cycles in which the port's request for it arrived. After a loss the allocator drops the
port's next request, so in that cycle the refused output had no candidate and was reported idle
(``hint_idle``). One cycle later the output left the port's pass-over set, and the oldest VC,
the one for that output, was selected again. With X+ sending old packets for Y+ in every fourth
cycle and Z- old packets for X- two cycles later, Y- alternated between its Y+ and X- VCs, each
request meeting an older packet, and its VC for Z+ was never selected although Z+ carried
nothing. The protocol model showed the same error in ``alloc_three``.

Two changes to the VC selection mend it (specification, VC selection):

* From a loss until the port's next grant the set only grows. The idle hint takes an output out
  of the set only while the port has not lost since its last grant (``unserved`` clear).
* A replay that finds no VC outside the set takes the ready VC whose output refused the port
  longest ago, the lost output counted last, instead of the oldest ready VC. Each port ranks the
  outputs by their last refusal (``turn_rank``). With the set held, the oldest VC alone would
  keep the port at one busy output while another that it had refused before fell idle.

The order comes from registers only, so the late ready bits of the VCs meet one arbiter in
either selection, fresh VCs by age and the others by turn. The first form of the turn order,
decoded from a matrix of output pairs through each VC's output, put about 90 ps more on the path
from the head hint into the selection (``port-route-10``, setup -121.8 ps before its ECO against
-28.4 ps for the old netlist) and was replaced before its ECO finished.

An idle output for which a port that is granted nothing holds a grantable front flit now waits
at most 2k + 1 cycles, where k is the number of outputs, two or more, that refuse the port. The
port learns each of them by a loss of two cycles, and an output that refused it before it fell
idle is tried again after at most k - 1 other losses; a head refused for want of a free output VC
can be selected once more before the head hint shows that VC taken, which gives the one cycle
more (protocol model checks, rule 7).

Bench
-----

The passover run has a new case, ``intermittent_refusals_case``, with the older streams for Y+
at cycles 4j and for X- at 4j + 2 and Y- starting in cycle 24, 25, 26 or 27, and three controls
with the X- stream at 4j, 4j + 1 and 4j + 3. The check is that Y- sends flits to Z+ and that Z+
is idle for at most four cycles in a row while Y- is granted nothing and holds a selectable Z+
head.

.. list-table:: Cases at phase 2, flits from Y- in 200 cycles and the longest Z+ idle run
   :header-rows: 1
   :widths: 22 39 39

   * - case
     - before (commit ``4296d5c``)
     - after (commit ``15f543e``)
   * - intermittent_refused_24
     - FAIL, no flit, Z+ idle for 207 cycles
     - 16 to Y+, 0 to X-, 36 to Z+, Z+ idle at most 4 cycles
   * - intermittent_refused_25
     - FAIL, no flit, 212 cycles
     - 16, 0, 36, at most 4
   * - intermittent_refused_26
     - FAIL, no flit, 209 cycles
     - 19, 2, 36, at most 4
   * - intermittent_refused_27
     - FAIL, no flit, 206 cycles
     - 15, 0, 37, at most 4

The controls pass before and after, with 110 to 114 flits and Z+ idle for at most two cycles.
At phase 2, Y- sends almost nothing to X-: its X- request always follows a loss at Y+ by two
cycles and so meets the next older Z- packet, which wins by age. This is age priority at X-,
and it lasts as long as the older stream does.

With ``NUM_VC`` set to 4 in the package, the four cases fail in the same way before the mend
and pass after it, with 53 to 60 flits from Y- and Z+ idle for at most four cycles; the rest of
the passover run passes at both VC counts.

``make sim-verilator`` on commit ``15f543e``: all twelve runs pass in 28.6 s. Latency 7 cycles,
3,200 Gb/s on the permutation and the X+ turn, 3,197 Gb/s where eight interleaved VCs meet four,
2,000 Gb/s under uniform traffic (2,012 before).

Protocol model
--------------

``make model`` (run ``model-1``, commit ``22321f4``) passes all 18 configurations in about 16
minutes on two threads. ``alloc_three`` now holds the bound of four (322,234 states, 69 s).
``alloc_three_idle_leaves`` lets an output leave the set by its idle hint before the next grant
and reports the old counterexample, and ``alloc_three_no_turns`` lets the replay take the oldest
ready VC and reports a wait of five cycles at an output refused before. ``alloc_three_all``, with
older streams at all three outputs, holds a bound of five cycles (1,266,796 states, 524 s) and
fails with four (``alloc_three_all_four``). The model's states grew with the loss flag and the
order of refusals, ``alloc_two`` from 440,160 to 2,614,178, and the limit of each configuration
is now twenty minutes.

``make proof`` (run ``proof-3``) no longer proves the lost reset of ``late_valid`` equivalent.
Its miter now feeds the selector's idle hint and old-record bits to both copies, which it had
left unconnected since the age mend, and the task then fails in induction: with ``late_valid``
high after a reset the mutant counts a loss and changes the pass-over set, the loss flag and the
turn ranks, which the proof's helpers do not hold. The mutant stays a survivor (README, Known
weaknesses).

Layouts and sign-off
--------------------

The partition was laid out again from the mended RTL, and the top again on its views. Synthesis
of the partition gives 32,910 cells (32,097 before) and 8,189 flops (8,164), the 24 flops of the
turn ranks and the loss flag among them.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - what
     - result
   * - port-route-10
     - the first form of the turn order
     - setup -121.8 ps before its ECO; stopped
   * - port-route-11, port-eco-3
     - the turn arbiter on registers; ECO with the kept list of ``port-eco-2``
     - setup -22.7 ps before the ECO in its own timing; 45,840 cells, 76.5%, routing clean;
       sign-off's slack +1.3 ps setup, +7.3 ps hold (port-slack-6)
   * - top-route-35, top-eco-26 to 29
     - the top on ``port-eco-3``, from the top's netlist synthesized against the views of
       ``port-eco-2``; ECOs with lists from sign-off's slack and flat timing, and a transition row
       that sizes the NIC0 input buffer of ``rx_flit[5]``, whose aim 16 ps under the limit gave
       a second buffer and -5.6 ps in top-eco-28, and 6 ps a BUFx6f (SLVT) in top-eco-29
     - top-eco-29 passed sign-off's slack (+2.9 ps setup, +1.4 ps hold, top-slack-35) and flat
       timing (+3.3 ps, +5.9 ps), but a clean build synthesizes the top against the present
       partition's views, which gives another netlist (30,930 cells against 30,931), so this
       layout would not rebuild from the tree; superseded
   * - top-route-36, top-eco-30
     - the top synthesized again against the views of ``port-eco-3``; ECO with no listed end
     - before the ECO setup -51.7 ps (slow), hold -49.1 ps (fast shift, the ECO's own view);
       flat setup -14.8 ps; sign-off's slack: setup -5.1 ps at four crossbar ends, hold -1.2 ps,
       and 15 AXI read data outputs short of hold in shift (top-slack-36)
   * - top-eco-31 to 33
     - lists from sign-off's slack and flat timing of the last layout, each correcting the one
       before (222 to 284 ends)
     - flat setup -13.5, -8.5 and -9.3 ps; sign-off's slack misses by 2.5 ps at two crossbar
       ends (top-slack-37), then only at NIC0's ``tx_credit[6]`` (-1.1 and -0.9 ps, top-slack-38
       and 39), where a hold buffer of the ECO drives the long wire to the partition
   * - top-eco-34
     - the ECO's setup margin 7 ps, so that a hold buffer that leaves less goes again
     - the NIC0 buffer goes; flat setup -6.2 ps; NIC1's ``tx_credit[6]`` misses by 0.3 ps
       (top-slack-40)
   * - top-eco-35
     - the margin 9 ps
     - 589 setup changes, 1,482 hold buffers, SLVT 22.3%, routing clean; sign-off's slack
       passes, +0.2 ps setup, +1.2 ps hold (top-slack-41); flat setup -5.5 ps

The project's checks on ``top-eco-35`` and ``port-eco-3`` (``checks-12``) pass but for two::

    FAIL clock-insertion: max 664.8 ps, min 48.6 ps, mean 610.7 ps over 67722 sinks (limit 650 ps, slow); latest u_regs.node_core[11]$_DFFE_PP_/CLK
    FAIL flat-timing: worst setup -5.5 ps (slow func), worst hold 7.2 ps (fast func)

Both are listed (``signoff/pending``). The hand-off passes its checks with 2,000 paths a group in
its flat reports (``handoff-6``); at 300 and 1,000 the setup paths into the partitions held only
crossbar paths, and the check had no spine register's path to compare with the views.

Neither level reached SIGNOFF PASS on these layouts. The whole runs could not go side by side:
each level's gate-level and activity compiles take up to 24 GB, and in both tries a compile of
one run was killed for memory beside the other.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - what
     - verdict
   * - port-signoff-10
     - the partition on commit ``15f543e``
     - FAIL: the passover run's new cases judged every older head a cycle off in sign-off's
       simulator, which takes the sources' enables a cycle later; the bench now takes its
       reference from the first X+ head
   * - port-signoff-11, top-signoff-6
     - both on commit ``92ea5f2``, side by side
     - stopped: compiles killed for memory in both
   * - port-signoff-12, top-signoff-7
     - the partition again, the top 46 minutes later
     - the top stopped (activity compile killed); the partition FAIL on two checks
   * - top-signoff-8
     - the top once the partition's compiles had ended
     - stopped before its end, since its levels check needs a passing run of the partition

``port-signoff-12`` (commit ``92ea5f2``, 87 minutes at ``-j 4``) ended::

    ERROR gatesim      11 of 12 items passed, 5036 s
            error synth/build: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus
    FAIL  mutants      1 of 2 items passed, 5223 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rtr_port (not signed off): 26 passed; failed: mutants, gatesim

Its other checks pass, the bench among them (3,200 Gb/s on the permutation, 2,032 Gb/s under
uniform traffic at sign-off's clock, 3,198 Gb/s where eight interleaved VCs meet four), with
setup +1.3 ps, hold +7.3 ps, 69.0 mW and a drop of 0.56%. Three of the five survivors are in the
new logic: the loss flag kept set by a grant, a bit of the age compare between two VCs of one output in
the turn order, and a bit of the turn rank read as 0 in the rank update. The passover run does
not tell them apart, because its cases refuse a port at two outputs, where any order of turns
keeps the bound; a case with three refused outputs that checks the order of the tries would.

The record of the mutant runs (section Pass-over turns and the record sweep) gives the cases added
for them and the partition's passing run ``port-signoff-14``.
