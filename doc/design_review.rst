=============
Design review
=============

The architecture plan was reviewed against the requirements before any design work, by reviewers
who had no part in it. They worked concrete cases through the plan step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. They recomputed its budgets and reported only faults that they
could show with a failing case. Each fix below is part of the specification. The last column names
the runs that cover each finding: the testbench runs (``make sim``, one per name), the own checks
(``make checks``), ``make model``, and the floorplan checks and early sign-off of CI. Where no
covering run exists yet, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The credit report saturated at three while up to five grants could be in flight. A stream on
       one output VC was refused in one cycle of four, and a permutation carried 1.9 to 2.1 Tb/s.
     - serious
     - The report saturates at 7, above the number of grants in flight, and the allocator subtracts
       its own grants in flight from it.
     - stream run (a 16-flit packet, then 32 single-flit packets, credits returned at once, no gap
       on ``lnk_xn_tx_valid``), the assertions that no output VC is granted and no flit sent
       without a credit, and the workload run's throughput figure, which is reported and not
       judged against 3,200 Gb/s
   * - R2
     - Heads named their output VC from a report four cycles old. Two heads for one output in
       successive cycles named the same VC, and the output stood idle for four cycles while other
       VCs were free.
     - serious
     - A head requests a class, and the allocator, which sees every grant, binds the next free VC
       of that class with a credit, in rotation. Requests that cannot be granted are masked before
       the age comparison.
     - order run (X+ head of age 40, then Y+ head of age 60, both for Z- in one class, all VCs
       free, carried without an idle cycle), and the assertion that no output is idle while a
       grantable request for it is pending
   * - R3
     - The NIC throttle was applied in the spine and counted as a loss. With the drop rule each
       replay fell on a masked cycle, and a share of 1/2 stopped NIC injection altogether.
     - serious
     - The mask is applied at the NIC ports' VC selection, so a masked cycle is neither a loss nor
       a drop.
     - throttle run (link buffers held above the threshold, both NICs sending to Y+, grants in 512
       cycles at shares 0, 1/4, 1/2, 3/4 and 15/16, from both cycle parities)
   * - R4
     - After a loss the port requested the same VC again, so its other VCs starved while their
       outputs stood idle.
     - serious
     - In the selection after a refusal the port passes over the VCs whose output refused it.
     - passover run (Y+ holds VC1 for X-, blocked by an older X+ stream, and VC3 for Y-, which Y-
       carries meanwhile), and the workload run's accepted flits per port
   * - R5
     - A dropped request counted as a loss, so the drop renewed itself and a port was never
       arbitrated again after its first loss.
     - serious
     - Only a request that was arbitrated and refused causes a drop, a drop is not a loss, and the
       port restores both requests.
     - passover run, with a variant in which the dropped request is another VC's head, and the
       model check of the allocation pipeline (``make model``), which holds the wait to four
       cycles. The RTL has no assertion of that bound yet
   * - R6
     - Credits granted once after reset were lost when neighbours left reset at different times,
       and a core reset alone let a neighbour hold twice the allowance.
     - serious
     - Each direction of each port has a ready level. A sender holds no credits while ready is low,
       loads the allowance when it rises, and drops its credits and the rest of the packet when it
       falls.
     - resets run (partner resets ending 1, 2 and 500 cycles before and after the router's, core
       reset alone and loss of lock mid-packet, each VC back to its allowance and no body flit
       without its head), review run (heads offered while ready is low, around a core reset
       alone), and the model check of the credit link (``make model``)
   * - R7
     - Asynchronous resets cannot be combined with full scan in ASAP7, whose scan flops have no
       reset pin, and a reset that follows the lock would clear the chains while shifting.
     - serious
     - Only the reset synchronizers have an asynchronous clear, and they are outside the chains.
       Every other flop is reset synchronously from a pipelined reset, the core reset is held 16
       cycles after lock, and the resets are forced inactive in shift mode.
     - floorplan checks (no plain flop but the synchronizers), the scan-shift check through each
       chain with the PLL unlocked and both resets asserted, and the xprop check with a PLL model
       that starts its clock at lock
   * - R8
     - An uncorrectable SRAM error in the header sent a packet to a wrong node or round a ring
       without end, and a lost tail bit left an output VC owned for good.
     - serious
     - The header is copied into another macro and used on an uncorrectable error, head and tail
       bits are held in flip-flops, the poison bit travels with the flit, and out-of-range
       destinations are discarded at link receive and counted.
     - ecc run (single and double errors in each of the six macros on head, body and tail
       flits, with header, head and tail intact at the output and counters and poison set), and
       the discard run
   * - R9
     - The PLL halo (68 x 80 um) filled a 76 um spine beside the NIC row and left no room for the
       NIC partitions' spine-edge pins and their wires north.
     - serious
     - The spine is widened to 110 um, leaving a 21 um channel on each side of the halo, the die
       becomes 320 x 480 um, and spine-edge pins go to the north part of the edge.
     - top floorplan check in CI (PLL at the south end, keep-out, pin sides) on the placed top.
       The top's global route (``make groute-top``, overflow in the south band) is not in CI
   * - R10
     - Spine registers on the row taps were clocked about 200 ps before the partition registers.
       The request-to-grant path missed setup by 60 to 100 ps and spine-to-partition paths needed
       about 130 ps of hold delay at FF.
     - serious
     - The spine's subtrees, the AXI tree included, are built to the latency of the partition
       abstract, so that all registers of the router sit at one insertion delay.
     - flat-timing check (SS setup of the request path, FF hold from the ``u_xbar`` selects and
       ``u_regs`` into the partitions), clock-insertion check and port-skew check
   * - R11
     - Two columns of three SRAMs filled 97% of the partition height, so the horizontal wires had
       to cross on M6 at 90 to 100% of its tracks.
     - serious
     - The SRAMs stand in one row of three facing pairs along the north edge (about 86 x 34 um),
       leaving about 75 um of the height open on M1 to M6.
     - partition floorplan check and early sign-off of the placed partition in CI. The
       partition's global route (``make grt-port``, M6 usage and overflow) is not in CI
   * - R12
     - The spine's vertical track margin was about 15%, not 48%, once the straps, the clock trunk
       and the router's layer adjustment were counted.
     - minor
     - The wider spine of R9, crossbar buses interleaved bit by bit under their selectors, and no
       per-port credit broadcast (R2).
     - the top's global route (``make groute-top``, congestion per layer at mid-height), not in
       CI
   * - R13
     - An AXI reset alone followed later by a core reset made the router sample the reset
       configuration and route as node (0, 0, 0).
     - minor
     - Software writes the configuration again after an AXI reset, and a status bit shows whether
       it has done so.
     - resets run (AXI reset alone in mid-traffic, then a core reset without the rewrite, shown by
       the status bit, and with the rewrite, correct routes)

The reviewers also checked and found sound the seven-cycle zero-load latency, the six (64,57)
words giving 342 data bits, four, six and eight VCs against the 3-bit VC field and the 128
entries, the dateline classes with dimension order, the 28 shared comparators, the SRAM read in
cycle 3, SEC-DED in cycle 4, the crossbar stage from X+ to NIC1, the port budgets, the split of
the IR-drop limit, and the PLL configuration from pins. The latency and routing runs cover the
first and the dateline classes.

Second review
=============

The revised plan was reviewed again in the same way before design work. Five cases were worked
through it, and the specification carries each answer.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A VC that could not be granted (no credit, or no free output VC) was still selected as the
       port's oldest. Its loss dropped the next request and the pass-over lasted one selection, so
       a younger VC for an idle output got one request slot in three.
     - serious
     - The allocator sends hints (``hint_head``, ``hint_body``), and a VC that the hints show as
       blocked does not request. The pass-over after a loss covers only the lost request's output.
     - passover and review runs
   * - S2
     - After a core reset alone, the partner's receiver still held the first part of packets that
       the router had been sending, without a tail, and its credits for flits sent before the reset
       could arrive after the allowance was loaded again.
     - serious
     - Each direction has an active level. The receiver drains without returning credits, ends
       open packets with a poisoned tail, and raises ready only when it is empty and the sender is
       active.
     - resets and review runs, and the model check of the credit link (``make model``)
   * - S3
     - The router's registers were planned at 500 ps of insertion delay while the adapters are
       balanced to 650 ps, so the router's clock ran 150 ps ahead and each link input path lost
       150 ps of its budget.
     - serious
     - Every router register is built to an insertion delay just under 650 ps (610 ps at SS), and
       the residue of at most 40 ps is part of the budget derivation.
     - clock-insertion and port-skew checks, and the partition budgets (``budgets.rst``)
   * - S4
     - A buffer read and a discarded flit returned a credit on one VC in the same cycle, and the
       single credit bit carried only one of them. The sender lost a credit at each collision until
       the VC stopped.
     - serious
     - A pending-credit counter per VC keeps every credit and sends one per cycle.
     - discard and review runs
   * - S5
     - A body flit had to name its packet's output VC, but the VC is bound at the head's grant,
       which the port learns two cycles later. A body selected in the cycle after its head could
       not name it.
     - serious
     - The allocator keeps a binding table per input port and VC, and a body request carries its
       input VC.
     - order, stream and review runs

Review of the class rule
========================

The change of the VC class rule to the one in the specification (section Routing, dateline and
age) was reviewed in the same way before it was built. Three cases were worked through it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The hop over the wrap link asked for class 1. At node kz-1, heads from the X, Y and NIC
       ports that turn into Z+ and cross at once met the four class-1 VCs of the link, and waited
       while its four class-0 VCs stood free.
     - serious
     - The crossing hop may take either class, and the hop after the wrap link takes class 1
       only (after_wrap), so the class-0 chain still ends at the wrap link.
     - routing run against the model's cases, the workload's turn_wrap permutation (3200 Gb/s),
       the allocator's assertions on the bound class, and the deadlock argument in the
       specification
   * - F2
     - A head that may take either class took the next free VC of both classes in rotation. On
       the hop after a wrap link, heads going straight on in class 1 waited while heads that had
       entered the ring there held class-1 VCs that they did not need.
     - serious
     - A head that may take either class is bound to a free class-0 VC if there is one, and only
       otherwise to a class-1 VC.
     - the bench's class-0-first check in every run, and the spine unit bench's either-class
       cases
   * - F3
     - Where a packet enters a ring whose route crosses the wrap link later, it may take class 0
       only. An input with packets open on all eight VCs for such an output meets four output VCs,
       and the other four packets wait.
     - minor
     - None with two classes. The limitation stands and its cost is measured.
     - the workload's enter_crossing permutation (3197 Gb/s with credits returned at once; a
       longer credit loop is not measured)

Review of the pass-over set and the hold queue
==============================================

Two changes to the allocation pipeline were reviewed in the same way after they were built: the
pass-over set of the VC selection and the output stage's hold queue (specification, VC selection
and Output stage). The review worked cases through the RTL cycle by cycle and ran its own stress
cases in the testbench: six seeds of 300 receiver resets on one output, 1 to 4 cycles long,
under traffic on every port and VC.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - NIC0 holds heads for X+, Y+ and Z+. Its X+ head loses to the last flit of another port's
       packet, so X+ joins its pass-over set, and X+ then has no other request. NIC0 passes over X+
       while it tries its refused Y+ and Z+ heads, and X+ stands idle for 6 cycles while NIC0 holds
       a grantable head for it (8 with a fourth refused output), against the bound of four.
     - serious
     - The allocator registers for each output whether it granted nothing (``hint_idle``), and a
       port drops an idle output from its set in the next cycle.
     - passover run, case idle_output
   * - P2
     - The interface's rows on two heads for one output and on a body for an output whose ready
       is low, the protocol model's rule 4 and the allocation model still described the old
       pass-over and the discard of bodies while ready is low.
     - minor
     - The rows and rule 4 describe the present design, and the allocation model holds the
       pass-over set.
     - ``make model``

The review found sound the hold queue's depth of three (ready low for two and three cycles, a
rise in the cycle of an arrival, a fall soon after a rise and a core reset), the order of flits
within a VC, the allocator's credit view once the queue has drained, the cut and open flags with
held flits, the ages of held heads, the zero-load latency of 7 cycles, the credit return of 6
cycles, 3,200 Gb/s on a permutation, and the deadlock argument of the dateline classes. In the
stress cases the queue never held more than three flits, no packet vanished or was reordered, and
no assertion fired. The assertion on the queue's room fires with two entries. A loss at a new
output restarts the one timer of the set, so an output refused first can wait up to about 16
cycles for each further refused output before it is tried again. The queue's write selects fan
out to 978 flops, and the output stage's worst path at synthesis fell from 67 to 41 ps of slack;
the partition's layout is judged by its own sign-off run.

Review of the pass-over turns
=============================

The change that keeps a port's pass-over set from a loss until its next grant and takes the
refused outputs in turn (specification, VC selection) was reviewed in the same way, in two
forms. In the first, a replay that found no VC outside the set took the oldest VC for another
output and emptied the set; the review of that form gave T1, and the form built takes the
outputs in the order of their refusals instead. Both reviews worked cases through the RTL cycle
by cycle and ran a monitor of rule 7 of the protocol model on every bench run and on stress
cases of their own: two to five older streams with periods of 2 to 10 cycles at every phase,
packets of one to six flits, a waiting port on any port with two to six VCs and staggered ages,
outputs limited by credit with the partner stalling 30 to 80% of the time, and NIC0 throttled in
5 to 45% of cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - First form: Y- holds Y+, X- and Z+ heads, older streams take Y+ and X- in every cycle, and
       Z+ is out of credit until cycle 62. The replay of cycle 67 finds Y+ and X- in the set and
       Z+'s head hint still low, takes X- and empties the set, so the replay of cycle 69 takes the
       older Y+ head again ahead of Z+, which is granted in cycle 72 after five idle cycles
       against the bound of four. With three refused outputs Z+ stood idle for 7 cycles, and for
       9 in random older traffic; the model with older streams at all three outputs failed at
       bounds of 6 to 8.
     - serious
     - The set is kept on every loss, and a replay with nothing fresh takes the ready VC whose
       output refused the port longest ago, from a rank of the outputs by their last refusal.
     - ``make model`` (``alloc_three_all``, ``alloc_three_no_turns``), passover run
   * - T2
     - The bound was stated with k counting only the outputs that refused the port within the
       idle run. NIC0 was refused at output 5, which then looked idle in the cycle of its dropped
       request, and at outputs 7 and 1 two and four cycles later; output 5 stood idle for five
       cycles with two refusals inside the run (discard run). Over all runs, no idle run exceeded
       2k with k counting every output refused since the port's last grant, the waiting one
       included.
     - minor
     - The specification, rule 7 and the interface's row count k that way: five cycles while
       fewer than three outputs have refused the port, and 2k + 1 with k of them, one more than
       the turns give, for a head refused for want of a free output VC.
     - ``make model`` (``alloc_three_all`` holds five cycles with three outputs and fails with
       four)
   * - T3
     - The allocation model restored its order of refusals on every grant, which the RTL does
       not. In 95 of 858 replays without a fresh VC in the workload run the model's order would
       have chosen another output than the RTL.
     - minor
     - The model keeps the order across grants, as the RTL and rule 4 do.
     - ``make model``
   * - T4
     - The model's table lacked the figures of ``alloc_three`` and the rows of
       ``alloc_three_all``, and the specification still described a replay that empties the set.
     - minor
     - The documents describe the design as built.
     - the documents

The review found sound the turn ranks, which stayed a permutation in every cycle, core resets
under traffic included, the reset of the loss flag and the ranks, the register-only inputs of
the turn arbiter apart from the ready bits, and the release of the set 16 cycles after the last
loss. No flit was lost, duplicated or sent out of order, no assertion fired, and no state was
unknown. The twelve bench runs pass with 3,200 Gb/s on the permutation, 2,000 Gb/s under uniform
traffic and 3,197 Gb/s where eight interleaved VCs meet four. Allowed by the rule but weak: at
phase 2 of the passover run's intermittent_refused cases Y- sends almost nothing to X- while
the older Z- stream lasts, and with three or four refused outputs idle runs of 7 to 9 cycles
occur in the workload, order, resets and review runs.
