==========================
Nainsook-RTR specification
==========================

Nainsook-RTR is the network router of the node chip's 3D-torus network. It has eight ports, six
to the SerDes link adapters (X+, X-, Y+, Y-, Z+, Z-) and two to the network interface (NIC0 and
NIC1). Each port is a credit link that carries one 320-bit flit per cycle at 1.25 GHz, which is
400 Gb/s per port and 3.2 Tb/s for the router. Switch allocation grants each output to its oldest
request in each cycle. The router is built in ASAP7 from eight copies of one hardened port
partition, placed in two columns on either side of a spine that holds the crossbar, the switch
allocator, the starvation detector, the AXI4-Lite registers, the clock and reset logic and the
network PLL.

The ports, the flit format, the link protocol and the register map are specified in the interface
document.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 20

   * - level
     - module
     - instances
     - sign-off name
   * - port partition (hardened)
     - ``rtr_port``
     - ``u_port_xp``, ``u_port_xn``, ``u_port_yp``, ``u_port_yn``, ``u_port_zp``, ``u_port_zn``,
       ``u_port_nic0``, ``u_port_nic1``
     - ``rtr_port``
   * - top (spine)
     - ``rtr_top``
     - ``u_xbar`` (``rtr_xbar``), ``u_swalloc`` (``rtr_swalloc``), ``u_starve`` (``rtr_starve``),
       ``u_regs`` (``rtr_regs``), ``u_clkrst`` (``rtr_clkrst``), ``u_pll`` (``netpll``)
     - ``rtr_top``

Ports are numbered 0 to 7 in the order X+, X-, Y+, Y-, Z+, Z-, NIC0, NIC1. A partition learns its
number, and with it its dimension, from the tie-off input ``port_id``. The constants are held in
the package ``rtr_pkg`` and are set there only, because the sign-off testbench does not override
parameters.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - constant
     - value
     - meaning
   * - ``NUM_PORTS``
     - 8
     - ports
   * - ``FLIT_W``
     - 320
     - flit width
   * - ``NUM_VC``
     - 8
     - VCs per port (even, 4 to 8 accepted), set from the trial synthesis (run record Trial synthesis and VC count)
   * - ``VC_CLASS``
     - ``NUM_VC/2``
     - VCs per dateline class (4)
   * - ``DEPTH``
     - 128
     - input buffer entries per port
   * - ``ALLOW``
     - ``DEPTH/NUM_VC``
     - credit allowance per VC, rounded down (16)
   * - ``AGE_W``, ``COORD_W``
     - 16, 6
     - age and coordinate widths
   * - ``SCAN_CHAINS_PORT``, ``SCAN_CHAINS_SPINE``
     - 2, 2
     - scan chains per partition and in the spine (18 in all)

The PLL is the black box ``netpll`` (48 x 60 um) with pins ``REFCLK``, ``CLKOUT``, ``LOCK``,
``CFG[7:0]``, ``VDDA`` and ``VSS``. Its LEF, Liberty and simulation model are written by the
project from the clocking team's sheet. The model multiplies the reference by eight (6.4 ns to
0.8 ns), starts its output and raises ``LOCK`` 32 reference cycles after the reference starts, and
drops ``LOCK`` and stops its output when the reference stops for more than two periods. The input
buffer uses the kit's two-port ``fakeregfile_128x64`` (8.36 x 33.6 um, signal pins on one edge,
typical timing only). The kit's simulation model of it has the wrong ports, so the project writes a
model of its own behind the wrapper.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 10

   * - clock
     - source
     - period
     - mode
   * - ``clk_core``
     - ``u_pll/CLKOUT`` through the test clock mux (``rtr_clkmux``)
     - 0.8 ns
     - func
   * - ``clk_axi``
     - ``clk_core`` through a clock gate (``rtr_clkgate``) opened on every other cycle
     - 1.6 ns
     - func
   * - ``clk_ref``
     - ``ref_clk``, to ``u_pll/REFCLK`` only
     - 6.4 ns
     - func
   * - ``clk_test``
     - ``test_clk``, selected by the mux while ``test_mode`` is high
     - 10 ns
     - shift

The modes are ``func`` and ``shift``. In ``shift`` the mux selects ``test_clk`` and the test enable
of the divider's clock gate holds it open, so the registers of both domains shift at 100 MHz. The
partitions see a single clock port ``clk``, which is ``clk_core`` in func and ``clk_test`` in shift.
The AXI clock is synchronous to the core clock, and paths between the two domains are timed at one
core period rather than synchronized. The event counters run on the core clock, because a
one-cycle event could fall between two edges of the AXI clock. The divider has no reset, so the AXI
clock runs at half rate through either reset. The divider is clocked at the root of the tree, ahead of every register, and feeds only the clock
gate's enable. The register block, which clears the core-clock counters once in each AXI cycle,
takes the AXI phase from a toggle flop on the AXI clock and its copy on the core clock instead:
the two differ in the first core cycle of each AXI cycle, where the divider is low, and both sit
on the leaf trees.
The core clock is forwarded on ``clk_net_out`` and the AXI clock on ``clk_axi_out``.

The clock mux is an AND-OR cell driven by the select and its inverse, and it is glitch-free only
because the select is static. A change of ``test_mode`` while either clock is high can cut a clock
pulse, so ``test_mode`` may change only while both resets are asserted, and the reset that follows
clears whatever such a pulse disturbed.

Reset structure
---------------

``rst_core_n`` and ``rst_axi_n`` enter two-flop synchronizers (``rtr_sync_rst``) in ``u_clkrst``.
The core synchronizer is cleared by ``rst_core_n`` and also by a low ``LOCK``. These are the only
flops with an asynchronous clear, and they stay outside the scan chains, because the kit's scan
flops have no reset pin. ``LOCK`` is read by the registers through a two-flop synchronizer on the
AXI clock (``u_sync_lock``), which no reset clears, so the first read after an AXI reset already
shows the lock. All other flops are reset synchronously.

The core reset is stretched so that it ends 16 cycles after the synchronized reset and lock are
both inactive. The stretch counter drives one reset register placed at each partition row and one
for the spine, all loaded in the same cycle, and each partition adds one more register. Every
partition and the spine therefore leave reset at the second edge after the stretch ends. In
``shift`` the synchronized resets are forced inactive by ``test_mode``, so shifting depends neither
on the lock nor on the reset pins.

Static configuration
--------------------

The core samples ``NODE`` and ``RING`` in every cycle in which the spine's reset register is
asserted, and holds the last sample from then on. Each partition row takes the configuration from
its own copy, a register placed at the row and loaded from the sample, and the partition registers
it once more at its pins. The last sample is taken at the first edge after the stretch ends, so
the row copies are final at the second edge, which is the edge at which the partitions leave
reset.

Reset of one domain alone
-------------------------

A core reset alone empties the input buffers, clears the VC states, the credit counters, the
allocator's bindings, the starvation detector and the event counters, and leaves the AXI registers
as they are. While it lasts, the link and NIC ports hold ``rx_ready``, ``tx_active`` and
``tx_valid`` low and ignore ``rx_valid`` and ``tx_credit``. The neighbours see these levels fall.
A neighbour's sender then drops its credits and discards the rest of any packet it was sending to
this router, and a neighbour's receiver ends each packet it was receiving from this router with a
poisoned tail (see Draining below). The node coordinates and ring sizes are sampled again from
``NODE`` and ``RING`` as described above.

An AXI reset alone returns the registers to their reset values while traffic goes on. The core
keeps the configuration that it sampled when the core reset last ended, so routing is unchanged.
The starvation thresholds are used live, and the reset value of ``STARVE_SHARE`` (0) stops the
throttle's masking until software writes it again; the throttle's state is kept. Software must write ``NODE`` and ``RING`` again
after an AXI reset, before the next core reset, and ``STATUS[0]`` shows whether that has been done.
During the AXI reset ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low.

No port accepts a transfer while the logic behind it is in reset. ``tx_active`` and the AXI ready
outputs are registers that rise in the second cycle after their reset ends at the earliest.
``rx_ready`` rises in the fourth cycle at the earliest, because the reset starts its minimum low
time of three cycles (see Draining). A flit, a credit or an AXI request offered in the first cycle
after a reset is therefore not taken in that cycle. The interface document gives the outcome of
each such case.

A loss of lock acts as a core reset. When the reference stops, the PLL also stops its output, and
the router's outputs hold their last values until the reference returns. The reset then reaches
all flops during the 16 stretched cycles after the new lock, and the neighbours see the levels
fall at that point.

Routing, dateline and age
=========================

A head carries the destination coordinates (x, y, z, 6 bits each), the destination NIC and a
16-bit age. The node coordinates and the ring sizes kx, ky and kz (1 to 63) are static
configuration, sampled when the core reset ends. A head with any destination coordinate at or
above its ring size is discarded at link receive with the rest of its packet, up to and including
its tail on that input VC. Its credits are returned and one discard event is counted for the
packet. The node coordinates must lie inside the rings, or the routes are not specified.

Routing is dimension order X, then Y, then Z, then ejection to NIC0 or NIC1 by the destination NIC
bit. In a dimension with node coordinate c, destination t and ring size k the dimension is done when
t equals c. Otherwise let delta = (t - c) mod k. The packet goes in the plus direction when
2 x delta <= k (so a tie goes to plus) and in the minus direction otherwise.

The dateline of each ring is its wrap link, which is the plus link of node k-1 and the minus link
of node 0. The VCs of a port form two classes of ``VC_CLASS`` VCs, class 0 (VCs 0 to 3) and
class 1 (VCs 4 to 7). Link receive gives each head the classes that it may take at its output o.
Ejection to NIC0 or NIC1 may take either class. For a link output, let d be its dimension, c the
node's coordinate in d, t the destination coordinate in d and k the ring size, with plus or minus
the direction of o, and define:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - term
     - true when
   * - same
     - the input port is the link port of dimension d opposite to o (the packet goes straight on)
   * - after_wrap
     - same and ((plus and c = 0) or (minus and c = k-1))
   * - this_crosses
     - (plus and c = k-1) or (minus and c = 0)
   * - route_crosses
     - (plus and t < c) or (minus and t > c)
   * - later_crosses
     - route_crosses and not this_crosses

The head may take class 1 only if same and (its input VC is of class 1 or after_wrap). Otherwise
it may take class 0 only if later_crosses. Otherwise it may take either class. The request
carries ``req_class[1:0]`` = {class 1 allowed, class 0 allowed}, so a head always has at least one
bit set. Body and tail requests carry 0 and follow the VC bound to their head.

A packet thus stays in class 0 while the wrap link is still ahead beyond the next hop, may take
either class on the hop over the wrap link and on a route that never crosses, and keeps class 1
from the hop after the wrap link, or from the first hop in class 1, to the end of the ring. The
network is free of deadlock for these reasons:

* Within a ring a packet only moves from class 0 to class 1, never back, because a packet going
  straight on in class 1 may take class 1 only.
* The class-0 channels of a ring form no cycle. A packet on the wrap link takes class 1 on the
  next hop (after_wrap), so no class-0 channel beyond the wrap link waits on the wrap link's
  class-0 channel, and the class-0 chain ends at the wrap link.
* The class-1 channels of a ring form no cycle. A minimal route crosses the wrap link at most
  once, and a packet on a class-1 channel is on or beyond the wrap link or has a route that
  does not cross it, so no class-1 channel has an edge into the wrap link.
* Dimension order (X, Y, Z, then ejection) has no cycle across rings, and the NICs take every
  packet ejected to them.

The age counts cycles since injection and saturates at 65,535. The NIC injects with age 0. Let
t_in be the cycle in which the head is on the router's input pins and t_out the cycle in which it
is on the output pins. The head leaves with age min(65535, age_in + (t_out - t_in) + 1), where
the extra one stands for the link. At zero load t_out - t_in is 7, so the age grows by 8. Body and
tail flits are not changed. For arbitration in cycle t the packet age is
min(65535, age_in + (t - t_in)), and the bodies of a packet carry the age of their packet.

The age priority follows the hop counter of the reference thesis [Nilsson2002]_, section 4.2.1
'Priority' and section 6.2 'Switching solution', where the priority of a packet is the number of
network cycles since its departure, and the packet of highest priority chooses first. Ties are
broken in a fixed input order, as in the same sections, where one incoming direction is always
favoured and the others follow in a fixed order. Here the lower port number wins, and within a port
the lower VC number.

The time in the router is measured with a 17-bit cycle counter, and each head record keeps its
birth cycle (the arrival cycle less age_in). The difference to the birth cycle wraps after 131,072
cycles, so each record also has an old bit. One record of every VC is checked in each cycle, in
turn, and its old bit is set once the top five bits of the difference show an age of 65,536 or
more. A record is checked every ``ALLOW`` cycles (16) and that state lasts for at least 57,000 cycles, so the
bit is set before the difference wraps. A head whose record is old leaves with age 65,535.

Pipeline and latency
====================

Cycle 0 is the cycle in which a head is on the input pins.

.. list-table::
   :header-rows: 1
   :widths: 7 22 71

   * - cycle
     - unit
     - work
   * - 1
     - link receive (port)
     - input register, route and allowed classes of a head, SEC-DED encode, free entry taken,
       SRAM written at the end of the cycle, head record, flags and linked list updated
   * - 2
     - VC selection (port)
     - oldest eligible VC, request registered at the spine edge (``req_*``), read address of the
       selected flit presented to the SRAM, which captures it at the end of the cycle
   * - 3
     - switch allocation (``u_swalloc``)
     - arbitration, grant and output VC registered (``gnt_*``), SRAM read data registered in the
       port
   * - 4
     - buffer read (port)
     - SEC-DED check and correction, granted flit and its output VC into the crossbar register
       ``xo_*`` at the spine edge, credit returned upstream, age of a head replaced
   * - 5
     - crossbar (``u_xbar``)
     - 8:1 selection by a select registered at the end of cycle 4, flit into the destination
       partition's ``xi_*`` register
   * - 6
     - output stage (port)
     - credit check and decrement, output register at the outer edge
   * - 7
     - pins
     - flit on ``tx_*``

The zero-load latency is seven cycles against the limit of nine. The two spare cycles are held in
reserve for a register in the spine crossing or on the grant, should timing after placement need
one. Such a register changes the credit-report latency below and is an architecture change.

A request carries the packet age of its selection cycle. The flit leaves the output pins five
cycles after selection, so the buffer read writes min(65535, request age + 6) into the age field of
a head, which gives age_in + 8 at zero load.

Input buffer and SEC-DED
========================

Each port buffers 128 flits in six ``fakeregfile_128x64`` macros (``u_mem0`` to ``u_mem5``) that
share one address and form a 384-bit word. The entries are shared by the VCs through a free bitmap
with a find-first-free and one linked list per VC, whose next pointers are held in flip-flops. The
head, tail and poison flags of each entry are also held in flip-flops, and each buffered packet has
a 22-bit head record (output, allowed classes, and the arrival cycle less age_in as a 17-bit birth
cycle) in a per-VC FIFO of ``ALLOW`` entries. Route
and framing do not depend on a word read from the SRAM.

The stored word is built from 342 data bits. Bits 319:0 are the flit, bits 338:320 are a copy of
flit bits 18:0 (destination and NIC), and bits 341:339 are zero. The data is cut into six groups of
57 bits, group k being bits 57k+56 to 57k, and each group is stored as one extended Hamming (64,57)
word in macro k. The header is in group 0 and its copy in group 5.

The code word has positions 0 to 63, and SRAM bit i holds position i. Positions 1, 2, 4, 8, 16
and 32 hold the check bits, and the 57 data bits fill the other positions from 3 upward in
ascending order (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9). The
check bit at position 2^j makes the XOR of all positions 1 to 63 whose index has bit j set equal to
zero. Position 0 is the parity of positions 1 to 63, so the XOR of all 64 bits is zero.

On read, the syndrome is the XOR of the indices of the positions 1 to 63 that hold a one, and the
parity is the XOR of all 64 bits. A zero syndrome with zero parity is a clean word. A parity of one
marks a single error at the position given by the syndrome (position 0 when the syndrome is zero),
which is corrected. A non-zero syndrome with zero parity is an uncorrectable double error.

A flit with at least one corrected group raises ``ev_corr`` once, and a flit with at least one
uncorrectable group raises ``ev_uncorr`` once and leaves with its poison bit set. When group 0 is
uncorrectable, flit bits 18:0 are taken from the copy in group 5 after its own correction. A flit
that arrived poisoned stays poisoned. A flit whose groups 0 and 5 are both uncorrectable leaves
with an unreliable header, marked only by its poison bit.

Switch allocation and VC selection
==================================

VC selection
------------

Each VC of a port keeps a committed state (front entry, flit count and head-record read pointer)
and a speculative state that moves on when the VC is selected. A VC is eligible when its
speculative count is non-zero, it is not passed over, and its hint from the allocator says that it
can be granted. For a head that hint is ``hint_head[2*out + c]`` for any class c that the head may
take, and for a body or tail it is ``hint_body[v]``. The hints keep a VC that waits for a credit
or for a busy output VC from taking request slots from the port's other VCs. The head hint is
the same for all eight ports; the allocator holds it in four equal register copies, one for each
row of two partitions, so that no single register has to reach both ends of the spine within the
ports' input budget. A NIC partition
raises no request in a cycle in which ``throttle`` is high.

Among the eligible VCs the oldest packet age wins, ties to the lower VC number. The request carries
the output, the input VC, head, tail, the allowed classes (heads only) and the packet age.

A port learns the outcome of its request of cycle c in cycle c+2. A request is lost when it was
valid, was not dropped and was not granted. The allocator drops the port's request of cycle c+1
when the request of cycle c was lost, and a dropped request is not a loss, so a drop never leads
to another drop. On a loss seen in cycle c+2 the port restores all VCs to their committed state,
which undoes the requests of c and c+1, and selects again in the same cycle.

A refused output must not hold up the port's other VCs, so each port keeps a pass-over set of
outputs. A loss adds the lost request's output to it, and every selection, the replay after the
loss included, passes over the VCs whose front flit goes to an output in the set, as long as
another VC is eligible. From a loss until the port's next grant the set only grows. Each port
also ranks the outputs by their last refusal (``turn_rank``), and a replay that finds only
passed-over VCs eligible takes the VC whose output refused the port longest ago, the lost
request's output last and the VCs of one output by age. The refused outputs are thus tried in
turn, and a port with nothing else to send keeps requesting them. A selection without a loss that
finds only passed-over VCs eligible takes the oldest of them.

Once the port has been granted, outputs leave the set as they fall idle. The allocator registers
for each output whether it granted nothing in the cycle (``hint_idle``, one copy per row like
``hint_head``), and an output that was idle leaves the set of a port in the next cycle unless the
port has lost a request since its last grant. The set is also cleared 16 cycles (``PASS_HOLD``)
after the last loss, so a refused output that stays busy is tried again at the latest 17 cycles
after the port's last loss.

A port learns each refused output by a loss, two cycles each, and tries an output that refused
it again after at most k - 1 losses at other outputs, k being the number of outputs that have
refused it since its last grant. While a port is granted nothing, an idle output for which it
holds a grantable front flit therefore waits at most 2k + 1 cycles, and at most five while k is
below three: five cycles with two refused outputs, seven with three, the waiting output counted
when it is one of them. The turns give 2k; the one cycle more comes from a head refused for want
of a free output VC of its class, which can be selected once more before the head hint shows that
VC taken (the hint is registered before the grant that took it). The flits of a VC cannot overtake one another.

Arbitration
-----------

The allocator keeps for each output and output VC an ``owned`` bit, and for each input port and VC
a binding {valid, output, output VC}. An output VC (o, v) is free in cycle t when it is not owned
and its credit view is at least 1. The credit view in cycle t is the report ``cr_count`` of cycle
t-1 less the grants to (o, v) in cycles t-1 to t-4. A request for output o can be granted when:

* for a head, ``cr_ready[o]`` is high and some VC of a class that the head may take is free,
* for a body or tail, ``cr_ready[o]`` is high and the credit view of the bound VC is at least 1.

While ``cr_ready[o]`` is low nothing is granted for o. The rest of a packet that the output stage
has cut is granted once ready is back, and the output stage discards it without using a credit.

Each output is granted to the grantable, not dropped request that is older than all other such
requests for it, and equal ages go to the lower port number. The eight request ages are compared in
28 pairwise comparators that all outputs share. A head grant binds a free VC, in rotation from a
pointer per output and class that moves past the bound VC, so successive packets of one flow
spread over the class. A head that may take either class is bound to a free class-0 VC if there is
one, and otherwise to a free class-1 VC. The VC becomes owned unless the head is also the tail. A
tail grant clears ownership and the binding. A body request carries its input VC, so a body
requested in the cycle after its head finds the binding written by the head's grant.

The credit compare, the free VCs and the body views are prepared and registered in the cycle
before they are used, which keeps the compare off the arbitration path, and for that reason the
view of cycle t starts from the report of cycle t-1. Grants, output VCs, hints and the crossbar
selects are registered, and the selects once more at the end of cycle 4 for ``u_xbar``.

The RTL asserts that an output VC granted while its ``cr_ready`` is high has a credit view of at
least 1, that an output gets at most one grant per cycle, that no output stays idle while a
grantable request for it is pending, that a head allowed only one class is bound to a VC of that
class, and that a class-1 head going straight on in its ring is allowed class 1 only.

VC allocation and credits
=========================

Each port owns the VCs of its output link. The output stage keeps a credit counter per output VC
(0 to ``ALLOW``), and registers ``cr_count[3*v +: 3]`` = min(7, counter) from the counter's next
value in each cycle.

Credit-report latency
---------------------

A grant made in cycle A (registered at its end) reaches ``xo`` at the end of A+1, ``xi`` at the
end of A+2 and the counter at the end of A+3, and the report of cycle A+4 reflects it. The
allocator judges cycle t by the report of cycle t-1, which reflects the grants up to cycle t-5, so
the grants of cycles t-1 to t-4 are in flight. An output takes at most one grant per cycle, so at
most four grants are in flight for any VC.

Saturation at 7
---------------

The allocator only needs to know whether the view is at least 1. When the counter is below 7 the
report is the counter itself and the view is exact. When the counter is 7 or more, the view is at
least 7 - 4 = 3 and the true figure is at least as large, so both are at least 1 and the decision
is the same. Saturation therefore never changes a decision. Any saturation value of 5 or more would
do, and 7 is the largest that the 3-bit field holds. Credits that reach the output stage after the
report was registered only make the view smaller than the truth, so no grant goes to a VC without
a credit.

Credit loop
-----------

The credit return at the pins is given in the interface document. At zero load a flit on a port's
input pins in cycle 0 frees its entry in cycle 4, and its credit is on ``rx_credit`` in cycle 6.
A credit pulse on ``tx_credit`` in cycle T is registered at the pin, reaches the counter and the
report at the end of T+1, and is in the allocator's view in cycle T+3.

.. list-table::
   :header-rows: 1
   :widths: 62 12

   * - step of one credit's loop, one VC at full rate
     - cycles
   * - sender, grant to flit on ``tx_*`` pins
     - 4
   * - link forward, adapters included
     - Lf
   * - receiver, flit on ``rx_*`` pins to credit on ``rx_credit``
     - 6
   * - link back, adapters included
     - Lb
   * - sender, credit on ``tx_credit`` to the allocator's view
     - 3
   * - loop
     - 13 + Lf + Lb

A single VC keeps up one flit per cycle when its allowance covers the loop. The allowance of 16
covers a loop of 16 cycles (12.8 ns), of which the two routers take 13, which leaves 3 cycles
(2.4 ns) for the link in both directions together. A partner in general must return each credit
on ``tx_credit`` within 9 cycles of the flit's cycle on ``tx_*``. A port with several active VCs
keeps full rate on longer links, because the VCs share the cycles. With n VCs active in turn, the
port keeps one flit per cycle while 13 + Lf + Lb is at most 16n.

Output stage
------------

The output stage registers ``tx_ready`` at the pin and uses the registered level. While it is low
the counters are held at zero. On a rising edge, seen while out of reset, all counters are loaded
with ``ALLOW``. On a falling edge the counters are cleared and each VC with an open packet (head
sent, tail not yet sent) is marked cut. The edge detector's previous value resets to 1, so a ready
that is already high when the reset ends loads nothing. The partner lowers its ready when it sees
``tx_active`` low, so the allowance is loaded on the next rising edge.

The flit in front is the oldest flit of the hold queue, or the flit from ``xi`` when the queue is
empty. It is sent when the ready level is high, its VC is not cut and its counter is above zero,
and the counter then decreases by one. It is discarded when its VC is cut, or when the ready level
is low and its VC is open. A discarded flit that is not a tail marks its VC cut, and a tail clears
the cut. Any other flit in front waits in the queue, and a flit from ``xi`` that meets a non-empty
queue joins it behind the others. A head or body that is sent marks its VC open and a tail clears
it. A credit pulse adds one to its counter, which stops at ``ALLOW``, and the pulses that are
counted are given in the interface document.

The hold queue keeps the flits that the allocator granted before it saw ready fall. A grant in
cycle A reaches the output stage in A+3, so the grants of the three cycles before ``cr_ready``
falls meet ready low, and the queue has three entries. Flits of packets already started are
discarded, and those of packets not yet started wait and leave first after the allowance is
loaded, in the order in which they were granted. A held head's age field counts up in each cycle
that it waits, saturating at 65,535. ``cr_ready`` is the registered ready level, held low while
the queue holds a flit and in the cycle after it empties, so no new grant meets a held flit and
the allocator's credit view already includes every flit sent from the queue. With the queue empty
the path and its timing are those of a flit sent straight from ``xi``.

Credits upstream
----------------

Each input VC has a pending-credit counter. It is incremented by a granted flit leaving the buffer
(cycle 4) and by a discarded flit at link receive, and both may occur in one cycle. In each cycle
in which the counter is non-zero, ``rx_credit[v]`` is registered high and the counter decreases by
one. All credits therefore reach the sender, at most one per VC per cycle.

Draining
--------

``rx_active`` is registered at the pin. ``rx_ready`` is the registered value of (out of reset and
registered ``rx_active`` and not draining and the minimum low time has passed). When ``rx_active``
falls at the pins in cycle T while the port is out of reset, the partner's sender has been reset
and has dropped its credits, and the receiver drains from cycle T+1. Pending credits are cleared
in T+1 and while draining, so ``rx_credit`` is low from T+2, and ``rx_ready`` is low from T+2.
Flits offered in T and T+1 are still taken if ``rx_ready`` was high, and they return no credit.

While draining, each input VC with an open packet (head accepted, no tail yet) gets a poisoned
tail (tail 1, head 0, poison 1, payload zero) written to its list, one per cycle, lowest VC first,
in a cycle with a free entry and no flit in the input register. Every input VC leaves the discard
state, because the tail of a discarded packet never comes once the partner's sender has been
reset. Buffered flits leave normally and return no credit. Draining ends when the buffer is empty,
no flit is in the input register, the injected tails are written and the registered ``rx_active``
is high again. ``rx_ready`` then rises, and credits start from zero, since the sender loads its
full allowance on the rising edge.

Once ``rx_ready`` has fallen, for a drain or for a reset, it stays low for at least three cycles.
A sender may still deliver flits decided under the old allowance for two cycles after ready falls.
They meet ready low and are ignored, and they cannot arrive after ready has risen again and been
counted against the new allowance. After a core reset ``rx_ready`` rises in the fourth cycle out of
reset at the earliest.

Starvation detector
===================

Through traffic is protected from the NICs by a throttle on their injection. Each port reports
``occ_avg``, the average of its buffer occupancy (0 to 128 entries) over the last four cycles,
rounded down. This follows the load measure of the reference thesis [Nilsson2002]_, section 4.5
'Load distribution', where the number of packets in a switch is counted and averaged over a few
clock cycles so that the load signal does not oscillate (section 6.2.3 of the same thesis averages
over four cycles). The thesis uses the signal to steer routing between neighbours, whereas here
routing stays in dimension order and the signal only throttles the NICs.

``u_starve`` adds the ``occ_avg`` of the six link ports into a 10-bit sum (``STARVE_SUM``). A
16-bit counter, saturating at 65,535, is cleared in any cycle in which the sum is at or below
``STARVE_HI`` and counts up otherwise. The throttle turns on at the end of a cycle in which the sum
is above ``STARVE_HI`` and the counter already holds ``STARVE_CYCLES`` or more. It turns off, and
the counter is cleared, at the end of a cycle in which the sum is below ``STARVE_LO``. When both
conditions hold, the throttle turns off. While the
throttle is on, both NIC partitions get ``throttle`` high in the cycles in which a free-running
4-bit cycle count is below ``STARVE_SHARE``, so a share of 0, 4, 8, 12 or 15 masks 0, 1/4, 1/2,
3/4 or 15/16 of the cycles. A masked cycle raises no request, so it is neither a loss nor a drop.
The reset values keep the throttle off, because the sum cannot exceed 768.

Floorplan
=========

Die and partitions
------------------

The die is a 2:3 rectangle of 320 x 480 um. The west column holds X+, Y+, Z+ and NIC0 from north to
south, and the east column X-, Y-, Z- and NIC1, each east partition mirrored about its vertical
axis. The spine between the columns is 97.9 um wide. Links enter on the outer edges, the crossbar,
request, grant and report pins face the spine, and the AXI, clock and test pins are on the south
edge. The channels between the rows are 10 um, the most that the floorplan allows, and hold no
partition pins. Between each column and the die's side edge a link gap of 7.3 um holds rows for
the link ports' buffers and the hold buffers ahead of the partitions' receive pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - um
     - width
     - height
   * - edge margins, link gaps
     - 2 x 7.3
     - 2 x 3
   * - partitions
     - 2 x 103.7
     - 4 x 111.2
   * - spine, channels
     - 97.9
     - 3 x 10
   * - die
     - 320
     - 480

The router is planned at 243,254 cells, the count to which the RTL synthesizes with
``NUM_VC`` at 8, which is 26,527 cells in each partition (run ``port-route-5``) and 31,038 in the
spine, the eight partitions and the PLL counted as one cell each (run ``top-route-27``). The partition's outline is sized from its synthesized area, as the budgets document derives
it (section Outline), and was fixed at the RTL freeze at 103.68 x 111.24 um.

The plan started from an estimate of about 310,000 cells, with 34,000 in each partition and 38,000
in the spine, made for six VCs. A partition was taken as about 8,000 scan flops (0.36 um\ :sup:`2`
each), mainly the head-record FIFOs (128 records of 22 bits), the next pointers and flags of the
128 entries and the five 327 to 384-bit pipeline registers, and 26,000 other cells of about 0.09
um\ :sup:`2`. The cells then took about 5,260 um\ :sup:`2` and the six SRAMs 1,685 um\ :sup:`2`, so
62% utilization needed about 11,200 um\ :sup:`2`, or 101 x 111 um.

The synthesized partition has 78% of the estimated cells. The estimate expected four VCs to take
about a third off a partition, so it gave the state kept for each VC a large share. In the RTL the
per-VC head-record FIFOs and entry lists hold about ``ALLOW`` = ``DEPTH/NUM_VC`` entries each, so
together they stay near the 128 entries of the buffer at any VC count, and the 320-bit datapath
does not depend on the VC count. The trial synthesis (run record Trial synthesis and VC count)
found four VCs 1% below six and eight VCs 11% above six, and at eight VCs 26,842 cells with 6,892
flops, against the 8,000 flops and 26,000 other cells of the estimate. The estimate gives no
breakdown of its other cells, so the rest of the difference cannot be assigned to a part of the
design.

The cell ceiling, 68,000 cells for a partition and 76,000 for the top, is not the estimate. It is
set at twice each level's estimate, because synthesis settings alone move the count by about half.

The six SRAMs stand in one row along the partition's north edge as three facing pairs, each pair's
pin edges towards a 12 um channel. A pair is 8.36 + 12 + 8.36 = 28.7 um wide, so the row is about
86 x 34 um. It leaves about 75 um of the partition's height open on M1 to M6 for the flow from the
link side to the spine side. The link logic lies on the outer side and the crossbar registers on
the spine side.

A partition has 674 pins on its outer edge (328 receive inputs, 9 credit and ready outputs, 328
transmit outputs, 9 credit and ready inputs) and 792 on its spine edge (392 outputs and 400
inputs). Pins on a vertical edge use M4 and M6, which give about 2,300 and 1,700 tracks along
111 um, so the outer edge is lightly used. The spine-edge pins are put in the north part of the
edge where they can be.

Spine
-----

The spine width is set by the PLL. The PLL body with its 10 um halo is 68 x 80 um, and two
channels of 15 um beside it give 97.9 um. Through these channels the spine-edge pins of the NIC
partitions that stand beside the halo reach the rest of the spine. A NIC partition has 34 um of
spine edge above the halo, which gives about 620 pin sites at one pin on every other M4 and M6
track, so about 170 of its 792 pins stand beside the halo. A 15 um channel holds about 960
vertical tracks on M3, M5 and M7.

Each crossbar input bus runs the height of the spine, interleaved bit by bit, so that each 8:1
selector sits under its eight inputs at the height of its destination pair. The selectors of the
NIC pair stand in the band above the halo, with the clock mux, the divider and the AXI registers.
The allocator sits at mid-height.

The spine synthesizes to 31,038 cells against the estimate of 38,000, which took them as mostly
multiplexers of about 0.12 um\ :sup:`2`. The crossbar selects each of the 327 bits of an output
by an AND-OR of the eight inputs under one-hot selects, and the allocator's state for each output
VC and each input VC is the part that follows the VC count. Four VCs took 12% off a six-VC spine
in the trial synthesis, which gave 23,965 spine cells at eight VCs. The count rose to 31,038 over
the top's setup closure, which added the hint copies, judged the allocator's requests per output
and set a synthesis limit on the request paths (run record Top setup closure). The estimate gives
no count of cells for each crossbar bit, so the difference is not assigned further. The spine's
cells fill under a tenth of its 46,700 um\ :sup:`2`, so the spine is set by wiring and not by
cells.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - vertical tracks across 97.9 um
     - pitch
     - tracks
     - usable
   * - M3
     - 0.036 um
     - 2,719
     - 50%, 1,360
   * - M5
     - 0.048 um
     - 2,040
     - 80%, 1,630
   * - M7
     - 0.064 um
     - 1,530
     - 60%, 920
   * - total
     -
     - 6,289
     - 3,910

The usable share takes off the cell pin access and local routing on M3, the straps on M5, and the
clock trunk and the via stacks to M8 on M7. At mid-height the eight crossbar input buses cross
with 327 wires each (2,616), and about 100 more carry configuration, occupancy, events and scan to
and from the north rows, about 2,700 in all. That uses 69% of the usable tracks and leaves 31%.

PLL and south edge
------------------

The PLL is fixed at the south end of the spine, between the NIC partitions, by its bumps and its
reference. Its halo reaches the die edge, so ``ref_clk`` is joined to ``REFCLK`` on the PLL's south
side by a routed wire of about 10 um through the opening in the keep-out, with no buffer, and the
40 ps transition limit is met by the wire alone. The south edge carries 164 pins (112 AXI, 13
clock, reset and PLL, 39 test), which stand on M5 beside the halo.

PLL keep-out
------------

The PLL and its 10 um halo are a placement blockage. Routing blockages on M1 to M7 cover the body
and the halo, except short openings where the PLL's nets reach its pins. M8 and M9 carry power
only, so no signal wire crosses the PLL below M8. The VDD straps are cut around the body and the
halo.

Clock tree
==========

The clock root is the mux at the PLL's north edge. A trunk on M7, at double width and spacing,
runs up the spine and branches so that the four partition rows get equal wire lengths. The north
row's clock pins are about 340 um up the spine from the root and 55 um across to the partition's
spine edge, and the other taps are matched to that length of about 400 um. Each row's tap drives
the clock pins of both partitions of the row and a subtree for the spine registers there.

The link adapters and the NIC are balanced to an insertion delay of 650 ps from the PLL output,
and the port budgets count from the mean clock arrival at the router's registers. If the router's
registers were clocked earlier than the adapters', the difference would come off each input path
of the links. All router registers, spine and AXI registers included, are therefore built to an
insertion delay just under the cap of 650 ps, with a target of 610 ps at SS. The mean arrival is
then the adapters' 650 ps less at most 40 ps, and that residue is part of the budget derivation.
The partition's clock tree (planned about 250 ps, read from its abstract) is subtracted from the
target to give the delay to each partition's clock pin, about 360 ps.

The skew at the port registers is held to 120 ps by the matched trunk, the identical trees of the
eight partitions and the matched spine subtrees. Because spine and partition registers sit at the
same latency, paths between them see no systematic skew.

Power
=====

The partitions use M1 and M2 rails and M5 and M6 straps, and their supply pins are the M6 straps.
M5 straps cross each SRAM, whose supply pins are M4 stripes. The top adds M8 and M9 straps fed at
the VDD and VSS bumps, and joins the partitions' M6 pins through M7. The PLL's VDDA has separate M8
and M9 straps from its two bumps, and the VDD straps are kept off the PLL and its halo.

The bumps stand on a 40 um array with VDD and VSS alternating, and the two VDD sites over the PLL
keep-out carry VDDA. Each bump is modelled as a 16 um square pad that joins every M9 strap of its
net that it covers, so the drop analysis feeds each such strap at points 2 um apart over the
pad's height. The VSS and VDDA pads over the PLL land on M9 straps drawn over the PLL's own
supply pins. A single feed point per bump overstates the drop, because the thin M9 straps then
bring each bump's current together at one place.

The partitions draw nine tenths of the top's power, and the drop analysis takes each partition's
current at the middle of its M6 supply pins, so the top's grid is sized for that load rather than
for the spine's. The floorplan draws M8 pairs every 20 um and one set of M9 pairs, which serve the
spine alone; the ECO stage draws the grid again on the routed layout with its reinforcement. M8
and M9 carry no signals and are then as dense as the rules allow for 1.6 um straps: M8 pairs
every 5.6 um, and two sets of M9 pairs every 16 um, one in line with the PLL's ground pins and
one 4 um from it, which puts two or three straps of its net under each pad. Over the middle of
each partition's M6 pins stands an M7 pair whose straps are 0.096 um apart, so that the vias of
both supplies lie within 0.05 um of the place where the partition's current is taken; the top
routes no signal on M7 over the partitions. The other M7 pairs repeat every 21.6 um, as in the
spine. Drawn after routing, the reinforcement leaves the closed placement, clock tree and
routing as they are.

The static IR-drop limit of 3% on VDD is shared between the levels, because their drops add: 1%
inside a partition and 2% at the top. VDDA is held to 2%. Each SRAM is taken as 1.5 mW (48 in the
router, 72 mW) and the PLL as 6 mW. At 0.63 V the PLL draws about 9.5 mA and 2% is 12.6 mV, so the
VDDA path from the bumps must stay below about 1.3 ohm. The logic power is taken from the activity
of the sustained workload. The SRAM figure is an estimate, since the kit's SRAM model gives no
power.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - value
   * - clock and corner
     - 1.25 GHz at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
   * - AXI clock
     - 625 MHz, divided from the core clock, synchronous
   * - scan shift
     - 100 MHz from ``test_clk``, muxed after the PLL
   * - reference clock
     - 156.25 MHz, asynchronous
   * - uncertainty
     - setup 25 ps (PLL jitter included), hold 8 ps
   * - input and output delay
     - 320 ps on link ports, 400 ps on NIC ports, 880 ps on AXI
   * - modes
     - functional and scan shift, full scan, clock gating
   * - Vt mix
     - SLVT at most 32% of cells, LVT free
   * - size
     - planned 243,254 cells (26,527 per partition, 31,038 in the spine); ceiling 68,000 cells
       per partition and 76,000 at the top
   * - clock insertion delay
     - at most 650 ps (target 610 ps at SS)
   * - skew at port registers
     - at most 120 ps
   * - static IR drop
     - 3% on VDD (1% partition, 2% top), 2% on VDDA, 1.5 mW per SRAM
   * - latency
     - at most 9 cycles head in to out without contention (design 7)
   * - throughput
     - one flit per port per cycle, 3.2 Tb/s

References
==========

.. [Nilsson2002] E. Nilsson, *Design and Implementation of a hot-potato Switch in a Network on
   Chip*, MSc thesis, Royal Institute of Technology (KTH), 2002.
