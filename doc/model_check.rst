Protocol model checks
=====================

Two protocols of the router are checked with explicit-state models in Murphi before their RTL is
written: the credit link with its ready and active levels, and the allocation pipeline from VC
selection to the output stage. Both models advance one clock cycle per rule and take every input
(resets, new packets, buffer reads, credit returns) as a free choice in each cycle. A message
that the receiving state does not expect is an error in both.

The models are in ``model/murphi/``. ``make model`` generates the verifiers with rumur, compiles
them with ``cc -O2 -mcx16``, runs each configuration on two threads with a limit of twenty minutes
and exits non-zero if any configuration fails. A configuration that must show a counterexample
passes only when the verifier reports exactly that error. Everything is built in ``build/model/``.

.. list-table:: Configurations of ``make model``, figures of run ``model-1``
   :header-rows: 1

   * - configuration
     - constants changed
     - expected result
     - states
     - run time
   * - ``link``
     - none
     - no error
     - 405,278
     - 35 s
   * - ``link_ready_low_1``
     - ``READY_LOW = 1``
     - no credit duplicated (invariant fails)
     - varies
     - under 5 s
   * - ``link_ready_low_2``
     - ``READY_LOW = 2``
     - body without its head
     - varies
     - under 5 s
   * - ``link_keep_discard``
     - ``DRAIN_ENDS_DISCARD = false``
     - head while discarding
     - varies
     - under 15 s
   * - ``alloc``
     - none
     - no error
     - 316,552
     - 27 s
   * - ``alloc_two``
     - ``NO = 2``, ``ALLOW = 2``, ``SAT = 2``, ``AGE_MAX = 0``
     - no error
     - 2,614,178
     - 225 s
   * - ``alloc_two_drop_is_loss``
     - as ``alloc_two``, ``DROP_IS_LOSS = true``
     - output idle while a front flit for it is grantable
     - varies
     - under 5 s
   * - ``alloc_two_no_hints``
     - as ``alloc_two``, ``HINTS = false``
     - output idle while a front flit for it is grantable
     - varies
     - under 15 s
   * - ``alloc_two_no_pass_over``
     - as ``alloc_two``, ``PASS_OVER = false``
     - output idle while a front flit for it is grantable
     - varies
     - under 15 s
   * - ``alloc_two_flight_3``
     - as ``alloc_two``, ``FLIGHT = 3``
     - grant without a credit
     - varies
     - under 5 s
   * - ``alloc_three``
     - ``NP = 1``, ``NI = 3``, ``NO = 3``, ``NV = 1``, ``QMAX = 1``, ``ALLOW = 2``,
       ``SAT = 2``, ``AGE_MAX = 0``, ``PACKETS = 3``, ``OLDER = 3``
     - no error
     - 322,234
     - 69 s
   * - ``alloc_three_no_pass_set``
     - as ``alloc_three``, ``PASS_SET = false``
     - output idle while a front flit for it is grantable
     - varies
     - under 5 s
   * - ``alloc_three_idle_leaves``
     - as ``alloc_three``, ``KEEP_SET = false``
     - output idle while a front flit for it is grantable
     - varies
     - under 5 s
   * - ``alloc_three_no_turns``
     - as ``alloc_three``, ``TURNS = false``
     - output idle while a front flit for it is grantable
     - varies
     - under 5 s
   * - ``alloc_three_all``
     - as ``alloc_three``, ``OLDER = 7``, ``WAIT = 5``
     - no error
     - 1,266,796
     - 524 s
   * - ``alloc_three_all_four``
     - as ``alloc_three``, ``OLDER = 7``
     - output idle while a front flit for it is grantable
     - varies
     - under 5 s
   * - ``alloc_three_steady``
     - ``NP = 1``, ``NI = 3``, ``NO = 3``, ``NV = 1``, ``QMAX = 1``, ``ALLOW = 2``,
       ``SAT = 2``, ``AGE_MAX = 0``, ``PACKETS = 3``, ``OLDER_STEADY = 3``
     - no error
     - 39,033
     - 5 s
   * - ``alloc_three_steady_no_pass_set``
     - as ``alloc_three_steady``, ``PASS_SET = false``
     - output idle while a front flit for it is grantable
     - varies
     - under 5 s

State counts of the passing configurations repeat exactly. The count and the time at which a
counterexample is reported depend on the order in which the two threads meet it, so they vary
from run to run.

``alloc_three_all`` lets older streams take all three outputs, so that the output that waits can
itself have refused the port once before (rule 7). It is the longest configuration, at about
nine minutes on two threads.

Credit link
-----------

``link.m`` holds one direction of a link. The sender has a credit counter, an open flag and a cut
flag per VC, the edge detector of ``tx_ready`` and the registered ``tx_active``. Its flits come
from a source that keeps the packet order of each VC. The receiver has a queue per VC in a
shared pool, the discard state for out-of-range packets, a pending-credit counter per VC fed by
buffer reads and by discarded flits, the draining state with poisoned-tail injection, and the
registered ``rx_ready``. A consumer reads the front flit of any VC in any cycle. Each of the flit,
credit, ready and active wires has one register. Either side can be reset in any cycle.

The size is two VCs, an allowance of two, a pool of four entries (no spare entry, as at four and
eight VCs) and packets of one or two flits, of which the two-flit kind can be out of range.

The model checks:

* No flit is accepted beyond the allowance, and no entry is written beyond the pool.
* For every VC the sender's counter, the flits in the output register and on the wire, the
  accepted flits in the buffer, the pending credits and the credits in the register and on the
  wire add up to at most the allowance (no credit duplicated).
* In a quiet link (both sides out of reset, ready high, nothing in flight or buffered) every
  counter equals the allowance (no credit lost).
* At link receive and at the consumer, a body or tail never arrives without its head, a head
  never arrives inside an open packet, and a tail belongs to the same packet as its head.
* A credit never arrives at a full counter or in the cycle in which the counter is loaded.
* From every state the link can reach a quiet state without any further reset (liveness), and
  no state is stuck.

It leaves out the flit payload (a one-bit packet tag stands for it), SEC-DED, routing, the
linked lists and free bitmap (a queue per VC stands for them), the allocator (the source offers
a flit while ready is high only if its counter is non-zero, which ``alloc.m`` checks) and
clock-domain effects (both sides share one clock).

Rules of the link
~~~~~~~~~~~~~~~~~

#. Once ``rx_ready`` has fallen it stays low for at least 1 + d\ :sub:`r` + d\ :sub:`f` cycles,
   where d\ :sub:`r` and d\ :sub:`f` are the register stages on the ready and flit wires between
   the two partitions. The model (one stage each) needs three cycles. The receiver enforces this
   with its own counter, because a partner's sender reset can lower ``rx_active`` for a single
   cycle and the drain that follows can end at once when the buffer is empty.
#. Draining ends the discard state of every input VC, because the tail of a discarded packet
   never comes once the partner's sender has been reset.
#. The receiver accepts a flit only on its own registered ``rx_ready``. A flit that arrives while
   it is low is ignored and is not an error.
#. While draining, and in the cycle in which ``rx_active`` falls, pending credits are cleared and
   ``rx_credit`` is low. Reads during draining and reads of injected tails return no credit.
#. An injected tail needs an entry that is free at the start of the cycle. At most one is written
   per cycle, lowest VC first. Draining ends when the buffer is empty, every tail is written and
   ``rx_active`` is high, and ``rx_ready`` rises in the following cycle at the earliest.
#. At the sender a falling edge of ``tx_ready`` cuts every open VC and clears its open flag. A
   tail discarded in the same cycle closes the packet, so that VC is left uncut.
#. A credit pulse never meets a full counter or a rising edge of ``tx_ready``. The RTL asserts
   this.

With an allowance of two and a minimum ready-low time of three cycles, pending credits left from
before a drain would all be sent while ready is low, so the model cannot show that rule 4 is
needed. At the design's allowance it is.

Counterexamples
~~~~~~~~~~~~~~~

``link_ready_low_1`` and ``link_ready_low_2`` take ``rx_ready`` straight from the reset, draining
and ``rx_active`` conditions. A receiver reset or a drain that lowers ready for fewer than three
cycles lets a flit sent under the old allowance arrive after ready has risen again. The sender
has loaded a fresh allowance meanwhile, so the VC holds one credit too many, and the flit can be
the tail of a packet whose head the reset removed. Rule 1 fixes it.

``link_keep_discard`` keeps the discard state across a drain. The partner's sender is reset in the
middle of an out-of-range packet, and after the link comes back the first head on that VC is
discarded as if it belonged to the old packet. Rule 2 fixes it.

Allocation pipeline
-------------------

``alloc.m`` holds two input ports with two input VCs each and the allocator, crossbar and output
stages, cycle by cycle from VC selection (cycle 2) to the output stage (cycle 6). Each port has a
queue per VC with its committed and speculative state, the pass-over set with its hold counter, the
flag of a loss since the last grant, the order of the last refusals, the request register, and a record of the request whose outcome arrives next (VC, output and position
behind the committed front). The allocator has the drop flags, the grant registers, ownership, the
binding table, the rotation pointer of each output, the grant history of three cycles, the
registered credit view (one bit per output VC) and the registered head, body and idle hints. The
output stage has a
credit counter per output VC, the registered report saturated at ``SAT``, and a downstream buffer
that returns at most one credit per cycle. A grant reaches the report four cycles after it is made,
as in the RTL. New packets of one or two flits arrive at any time, four packets per run.

``alloc`` has one output with two output VCs, an allowance of six and a report saturated at five.
The saturation is used and lies above the four grants in flight, as 7 lies above 4 in the RTL.
Packet ages are 0 and 1. ``alloc_two`` adds a second output with one output VC, so that a port
can hold VCs for two outputs. To stay within the time limit it uses an allowance and saturation
of two and equal ages. Port 0 then sends only to output 0 and wins every tie, and port 1 sends
to either output.

``alloc_three`` holds a single port with three input VCs and three outputs with one output VC
each, so that the port can hold front flits for three outputs. The older streams of the other
ports are a free choice, for each output and cycle, of an older request that wins the output
(``OLDER`` gives the outputs that such streams can take). Such a stream uses an output VC and
credits of its own, so it never takes the port's output VCs or credits, and its flits are not
carried through the crossbar and the output stage. An output taken by such a stream is not idle
for the idle hint. The abstraction leaves out the age compare and ties between ports, the drops
and replays of the other ports, and competition for the output VCs that the port itself uses.
The configuration uses an allowance and saturation of two, equal ages (the port then selects the
lowest ready VC) and ``PASS_HOLD`` = 16 as in the RTL. With one output VC per output it leaves
out the rotation pointer and the choice between free output VCs.

To complete within the limit, ``alloc_three`` is cut to one entry per input VC, three packets
per run and older streams at outputs 0 and 1 (``OLDER`` = 3). Every packet is then a single
flit, so bodies, bindings, ownership and the body hint are not exercised there (``alloc`` and
``alloc_two`` check them), and no VC holds a second packet behind its front. Runs in which older
streams take all three outputs are checked by ``alloc_three_all``. The outputs are
interchangeable in this configuration and packets go to any VC, so the choice of outputs 0 and 1
loses nothing else. Larger forms do not fit in the limit: before the present pass-over set, two
entries per VC with three packets, and one entry with four packets, each passed 1.6 million
states before the run was stopped.

``alloc_three_steady`` has the same cut, with steady older streams in place of the free choice.
From a cycle that is a free choice on, such streams take every output in ``OLDER_STEADY``
together in every cycle, and ``OLDER`` is 0, so no other output is ever taken. With
``OLDER_STEADY`` = 3 the port can hold front flits for outputs 0, 1 and 2 while outputs 0 and 1
are busy in every cycle, which is the case that the specification gives for the pass-over set.
The streams may also end, and they do not come back after that. The end is needed for the
liveness check, and runs in which the streams never end are still covered, because the bound is
checked in every cycle. The configuration holds the bound of four and fails with a bound of three.

The model checks:

* No grant is made for an output VC whose counter, less the grants still on their way to the
  output stage, is below one, and no flit reaches the output stage for a VC whose counter is
  zero.
* A grant is always for its VC's committed front flit, so no flit overtakes another of its VC.
* An owned output VC is bound by exactly one input VC, and a free one by none. On every output VC
  a head never arrives inside an open packet, and every body comes from the input VC whose head
  opened it.
* A body request always finds a binding for the same output.
* The port's loss and the allocator's drop always agree.
* No output stays idle for more than ``WAIT`` = 4 consecutive cycles while a port holds a
  committed front flit for it that the allocator's tables would grant, counting every cycle in
  which that port received no grant, whether or not the same port is ungranted throughout
  (bounded wait, at the model's own size).
* From every state all queued flits can leave (liveness). The verifier's own deadlock check is
  off, because a run ends in a state with nothing left to do.

It leaves out the ready levels and draining (``cr_ready`` is always high) and VC classes. The
model has one class, so a head never chooses between classes, and the RTL's class-0-first choice
for a head that allows either class (``req_class`` = 3) is not checked. It also leaves out the
dateline, age growth (ages are fixed per packet), the throttle of the NIC ports, SEC-DED, and the
remaining six ports. With four packets per run a competing stream lasts at most four flits.

Rules of the allocation pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. An output VC can be taken by a head, or granted to a body or tail, in cycle t only if the
   report of cycle t-1 less the grants to it in cycles t-1 to t-4 is at least one. The compare
   is made in cycle t-1 and registered (``free_q`` and the body view), with the grant of cycle
   t-1 choosing between the two prepared results. The grantable test and the VC chosen by a
   head grant both use this registered view. The RTL asserts the rule.
#. Only a valid request that is not dropped is arbitrated. A dropped request is not a loss, so
   only the request that directly follows a loss is dropped.
#. The port sees the outcome of its request of cycle c in cycle c + 2. It keeps for that request
   its VC, output and position behind the committed front, and lowers the position of the next
   request of the same VC when a grant advances the front. A grant for a flit that is not the
   committed front is an error.
#. On a loss the port restores every VC to its committed state and selects again in the same
   cycle. The record of the dropped request is cleared, so its outcome is not taken as a second
   loss. Each port keeps a pass-over set (``pass_q``, one bit per output) and a hold counter, both
   cleared by reset, a flag that is set by a loss and cleared by a grant (``unserved``), and the
   order in which the outputs last refused it (``before``). The allocator registers for each
   output whether it had no winner in the cycle (``hint_idle``), and the port sees it one cycle
   later, as it sees the head hint. The live set is ``pass_q``, less the outputs whose idle hint
   is set when the flag is clear. The speculative selection uses the live set, and the replay
   after a loss uses the live set with the lost request's output added. A VC is ready when its
   count and its hint allow it, and fresh when it is ready and its front flit goes to an output
   outside the set. The selection takes the oldest fresh VC. When none is fresh, the replay takes
   the ready VC whose output refused the port longest ago, the lost output counted last, and the
   speculative selection takes the oldest ready VC, so a port requests whenever a VC is ready. At
   the end of a cycle with a loss the set takes the replay's set and the counter is loaded with
   ``PASS_HOLD`` - 1 (``PASS_HOLD`` is 16 in the RTL). Without a loss the set is cleared when the
   counter is zero, and otherwise it takes the live set and the counter is decremented.
#. The hints are registered from the allocator's view of the current cycle (the free VCs and the
   body view of each binding, before the current cycle's grants). A port uses them in the next
   cycle to select the request that is arbitrated in the cycle after.
#. A head that is also a tail takes no ownership and writes no binding. It still moves the
   rotation pointer past the VC it was given.
#. An output is idle for at most five consecutive cycles while one port that is granted nothing
   in those cycles holds a grantable front flit for it, as long as fewer than three outputs have
   refused that port since its last grant. With k such outputs, the waiting one included when it
   is one of them, the bound is 2k + 1 cycles, one more than the turns give, because a head
   refused for want of a free output VC of its class can be selected once more before the head
   hint shows that VC taken. From a loss until its next grant the port's set only grows, so each
   refused output costs one loss of two cycles, and the replays that find no fresh VC take the
   refused outputs in the order of their last refusal, so an output that refused the port is
   tried again after at most k - 1 losses at other outputs. The model checks the turns' bound of
   2k, four for any port ungranted in each cycle, at its own size. ``alloc``, ``alloc_two``,
   ``alloc_three`` and ``alloc_three_steady``, where at most two outputs can refuse the port,
   hold it, and ``alloc_two`` fails with a bound of three. ``alloc_three_all``, where all three
   outputs can refuse it, holds a bound of five and fails with four. The RTL has no assertion of
   this bound.

Counterexamples
~~~~~~~~~~~~~~~

``alloc_two_drop_is_loss`` counts a dropped request as a loss. After its first loss a port that
holds VCs for both outputs requests the other output in the replay. That request is dropped,
counted as a loss, and the next one is dropped again, so the port is never arbitrated again and
its outputs stay idle while their flits are grantable. Rule 2 fixes it.

``alloc_two_no_hints`` lets every VC request whether or not its hint is set. A front flit that
cannot be granted (a head whose output has no free VC, or a body whose bound output VC has no
credit) keeps being selected (lower VC at equal age), loses, and after the replay is selected
again. The port's other VC holds a grantable flit for the same output, which waits more than four
cycles. The hints (``hint_head``, ``hint_body``) fix it.

``alloc_two_no_pass_over`` replays a loss without passing over the lost output. Port 1 holds a
head for output 0 on VC 0 and a head for output 1 on VC 1 at equal ages, while port 0 sends to
output 0 and wins every tie. The head hint of output 0 is still set in the cycle after port 0 has
taken its last free VC, because it is registered from the view of the cycle before. Port 1
selects VC 0, loses, has its VC 1 request dropped, and selects VC 0 again in the replay. Output 1
stays idle for more than four cycles while the head for it is grantable. Rule 4 fixes it. With
``alloc`` the competing stream is too short to show this, and that configuration passes.

``alloc_two_flight_3`` subtracts only the grants of cycles t-1 to t-3 from the report of cycle
t-1, which was the window when the view used the report of the same cycle. Output VC 0 of
output 0 is granted in cycles t-4 and t-2 with an allowance of two. The report of cycle t-1 does
not yet show the grant of cycle t-4, so the view in cycle t is one, and the next flit for that
VC is granted with no credit left. Rule 1 fixes it. In ``alloc`` the allowance of six is not
exhausted by four packets, so the same change passes there.

``alloc_three_no_pass_set`` keeps the earlier form of rule 4, in which only the replay passes over
the lost request's output and nothing is kept from earlier losses. The port holds heads for
outputs 0, 1 and 2 on VCs 0, 1 and 2 while older streams take outputs 0 and 1 in every cycle.
VC 0 loses at output 0, and the replay passes over output 0 and selects VC 1, which loses at
output 1. That replay passes over output 1 only and selects VC 0 again. The two refusals
alternate, and output 2 stays idle for as long as outputs 0 and 1 are busy, although the port
holds a grantable head for it. ``alloc_three_steady_no_pass_set`` shows the same alternation with
steady streams. In its shortest trace, found on one thread, the streams start in cycle 3, VC 0 is
refused in cycles 3 and 7 and VC 1 in cycle 5, and output 2 is idle from cycle 3 until the bound
breaks in cycle 7. The pass-over set of rule 4 ends this alternation while outputs 0 and 1 are
busy in every cycle, and ``alloc_three_steady`` passes. There output 0 stays in the set, because
it is never idle, so the port selects VC 2 in cycle 5 while VC 1 is refused. That request is
dropped in cycle 6 and the replay, which passes over outputs 0 and 1, selects VC 2 again. It is
granted in cycle 7, after four idle cycles of output 2.

``alloc_three_idle_leaves`` lets an output leave the set by its idle hint before the port's
next grant. In the shortest trace, found on one thread, the port
holds heads for output 0 on VC 0, for output 1 on VC 1 and for output 2 on VC 2, and older
streams take output 0 in cycles 3 and 7 and output 1 in cycle 5.

.. list-table:: Shortest trace of ``alloc_three_idle_leaves``
   :header-rows: 1

   * - cycle
     - allocator
     - port
     - set after the cycle
   * - 1
     - nothing to arbitrate
     - head for output 0 arrives on VC 0
     - empty
   * - 2
     - nothing to arbitrate
     - selects VC 0, head for output 2 arrives on VC 2
     - empty
   * - 3
     - older stream wins output 0, VC 0 refused
     - selects VC 2 ahead of its outcome, head for output 1 arrives on VC 1
     - empty
   * - 4
     - VC 2 dropped, outputs 0, 1 and 2 idle
     - sees the loss, replay passes over output 0 and selects VC 1
     - output 0
   * - 5
     - older stream wins output 1, VC 1 refused
     - output 0 leaves the set by its idle hint, selects VC 0
     - empty
   * - 6
     - VC 0 dropped, outputs 0, 1 and 2 idle
     - sees the loss, replay passes over output 1 and selects VC 0
     - output 1
   * - 7
     - older stream wins output 0, VC 0 refused
     -
     -

Output 2 has no winner in cycles 3 to 7 while the port is granted nothing and holds a grantable head
for it, which breaks the bound in cycle 7. An output that refuses the port in cycle t has no winner
in cycle t + 1 unless its older stream wins again, because the port's next request is dropped in
that cycle. The output then leaves the set in cycle t + 2, before the port has tried any other
output, and the lower VC for it is selected again ahead of the VC for output 2. In longer traces the
older streams keep this up, each taking its output once every four cycles, exactly when the port's
request for it arrives, so outputs 0 and 1 refuse the port alternately as in
``alloc_three_no_pass_set``. Rule 4 keeps the set from the loss until the next grant, and
``alloc_three`` passes.

``alloc_three_no_turns`` lets a replay that finds no fresh VC take the oldest ready VC, as the
speculative selection does. In the shortest trace the port holds heads for output 0 on VCs 1 and 2
and for output 1 on VC 0. VC 1 is refused at output 0 in cycle 3 and VC 0 at output 1 in cycle
5. With both outputs in the set the replay takes VC 0 again, the lowest of equal ages, and output
1 refuses it again in cycle 7. Output 0 is idle from cycle 4 while the port holds two grantable
heads for it, and the bound breaks in cycle 8. With rule 4 the replay of cycle 6 takes output 0,
which refused the port longer ago, and its head is granted in cycle 7.

Testbench cases
---------------

* Partner's sender reset for one cycle right after the link comes up, then a two-flit packet and
  single-flit packets on VC 0: ``rx_ready`` stays low for the minimum time, nothing is accepted
  beyond the allowance, no body arrives without its head, and every VC returns to its allowance.
* Receiver reset for one and for two cycles while the partner streams two-flit packets on VC 0:
  no flit sent before ready fell is accepted after it rises, every packet whose head was not on
  the output pins by the cycle after the fall is delivered in full, and every VC returns to its
  allowance.
* Single-flit packet from Y+ to X+, and from X- to NIC0, whose output partner lowers ready for four
  cycles from cycle 3, 4 or 5 after the head entered: the packet leaves exactly once and intact,
  three or more cycles after ready rises, and nothing leaves while ready is low.
* Out-of-range two-flit packet on VC 1, partner's sender reset before its tail, then a valid
  single-flit packet on VC 1 after ready rises: the packet is delivered and the discard event
  counts one.
* Port with a head for X+ on VC 0 that loses to an older X+ stream and a head for Y+ on VC 1: the
  Y+ head is granted and its request is never dropped twice in a row.
* Port with a body on VC 0 whose bound output VC has no credit and a head on VC 1 for the same
  output, which has another free VC with credit: the head is granted within four cycles and the
  output is never idle for more than four cycles.
* Port with VC 1 for X- blocked by an older X+ stream and VC 3 for Y- (pass-over): Y- carries the
  VC 3 packet while X+ streams.
* Y- with long packets for Y+, X- and Z+ at falling ages, while older streams from X+ and Z- take
  Y+ and X- in every cycle, again with the Y+ partner returning no credit in place of the X+
  stream, and again with every Y+ VC that the Y- head may take out of credit before it arrives:
  Z+ is idle for at most four cycles in a row while its partner has ready and credit and Y- holds
  a flit of the Z+ packet taken at its pins seven or more cycles before. Such a flit can be
  selected from cycle 2 and reaches the Z+ pins five cycles after its selection, so a shorter
  stay is not counted.
* X- with a 66-flit packet for X+, Y- and Z- with 220-flit packets for Y+ and Z+, all of age
  1000, then NIC0 with four-flit packets of age 0 for X+, Y+ and Z+, again with one more for Z-
  while Y+ streams to Z-: once the X- packet has ended, X+ carries the NIC0 packet and is idle for
  at most four cycles while NIC0 is granted nothing and holds the head, taken at its pins seven or
  more cycles before, with a free X+ VC of its class that has credit.
* STATUS read held from the second AXI cycle after an AXI reset of two to five cycles, with the PLL
  locked and traffic running: the first read returns 0x00000004.
* X+ and Z- hold 40 and 60 flits for a stalled NIC1 (STARVE_SUM 100) with ``STARVE_CYCLES`` at
  300, and ``STARVE_HI`` is 99 for 210 cycles, 100 for 50 and then 99 again: the throttle turns on
  290 to 315 cycles after the last write and not earlier.
* Heads of ages 100 and 65,000 on one input VC for Z-, whose partner holds ready low for 66,500
  cycles (run ``age``): both leave with age 65,535.
