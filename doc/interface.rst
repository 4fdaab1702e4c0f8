=======================
Nainsook-RTR interface
=======================

The router has eight flit ports, one AXI4-Lite port for its registers, the clock, reset and PLL
pins and the test pins. The flit ports are synchronous to the core clock, which is forwarded on
``clk_net_out``, and the AXI port is synchronous to the AXI clock, forwarded on ``clk_axi_out``.
Signals are active high unless their name ends in ``_n``. The credit buses are ``NUM_VC`` (8) bits
wide.

Flit ports
==========

Each of the six link ports has the prefix ``lnk_<d>_`` with d one of ``xp``, ``xn``, ``yp``,
``yn``, ``zp``, ``zn``, and the two NIC ports have the prefix ``nic0_`` and ``nic1_``. The receive
half (``rx``) carries flits into the router, and on a NIC port it is the injection side. The
transmit half (``tx``) carries flits out, and on a NIC port it is the ejection side.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - signal (after the prefix)
     - dir
     - width
     - meaning
   * - ``rx_valid``
     - in
     - 1
     - a flit is offered
   * - ``rx_vc``
     - in
     - 3
     - VC of the flit, below ``NUM_VC``
   * - ``rx_head``, ``rx_tail``
     - in
     - 1, 1
     - first and last flit of a packet (both set for a single-flit packet)
   * - ``rx_poison``
     - in
     - 1
     - the flit carries an uncorrectable error
   * - ``rx_flit``
     - in
     - 320
     - flit
   * - ``rx_active``
     - in
     - 1
     - the partner's sender is out of reset
   * - ``rx_credit``
     - out
     - 8
     - one credit for VC v in each cycle in which bit v is high
   * - ``rx_ready``
     - out
     - 1
     - the router's receiver takes flits
   * - ``tx_valid``, ``tx_vc``, ``tx_head``, ``tx_tail``, ``tx_poison``, ``tx_flit``
     - out
     - 1, 3, 1, 1, 1, 320
     - transmitted flit, with the same meanings as on the receive side
   * - ``tx_active``
     - out
     - 1
     - the router's sender is out of reset
   * - ``tx_credit``
     - in
     - 8
     - credit pulses from the partner's receiver
   * - ``tx_ready``
     - in
     - 1
     - the partner's receiver takes flits

All outputs are driven from registers. The ``tx_*`` flit signals are ignored while ``tx_valid`` is
low.

Flit format
===========

A packet is a head flit, any number of body flits and a tail flit, or a single flit with head and
tail both set. A body or tail flit carries 320 bits of payload. A head flit carries:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - 5:0
     - destination x
   * - 11:6
     - destination y
   * - 17:12
     - destination z
   * - 18
     - destination NIC (0 for NIC0, 1 for NIC1)
   * - 34:19
     - age in cycles, saturating at 65,535 (the NIC injects 0)
   * - 319:35
     - payload

The router changes only the age field of a head, which leaves with
min(65535, age_in + (t_out - t_in) + 1), where t_in and t_out are the cycles in which the head is
on the input and the output pins.
Without contention t_out - t_in is 7. The output port, the classes of output VC that a head may
take and the discard of out-of-range heads are given in the specification, section Routing,
dateline and age. A flit that arrives poisoned leaves poisoned, and a flit with an uncorrectable
buffer error leaves with poison set. A NIC output may use every VC.

Link protocol
=============

Each direction of a port has a sender and a receiver. The receiver drives a ready level and
returns credits, and the sender drives an active level, the flits and their VCs. The router is
the receiver on ``rx_*`` and the sender on ``tx_*``, and the partner (a link adapter or a NIC)
takes the other role on each.

Receiver rules
--------------

* A flit is taken in a cycle in which ``valid`` and the receiver's own ``ready`` are both high on
  the pins. In any other cycle the flit is ignored, no credit is returned for it and nothing is
  counted.
* Ready is high only while the receiver is out of reset, sees its partner's active level high, and
  is not draining. Once ready has fallen it stays low for at least three cycles, because the
  partner may still deliver flits decided under the old allowance for two cycles after the fall.
* One credit is returned for each flit taken, when its buffer entry is freed or when the flit is
  discarded. At most one credit per VC is sent per cycle, and a credit that meets another on one VC
  waits for the next cycle. No credit is lost.
* When the partner's active level falls, the receiver drains. Each packet that was open on an input
  VC (head taken, no tail yet) is ended with a poisoned tail (head 0, tail 1, poison 1, payload
  zero), and the rest of a packet being discarded is no longer awaited. No credit is sent while
  draining, and credits owed for flits taken before the fall are dropped. Ready rises again when
  the buffer is empty and the partner's active level is high.
* After ready rises, credits start from zero.

Sender rules
------------

* The sender holds one credit counter per VC. While the receiver's ready is low the counters are
  zero. When ready rises they are loaded with ``ALLOW`` (16). A flit sent takes one
  credit and a credit pulse adds one.
* A flit on VC v is sent only while the receiver's ready is high and the counter of v is above
  zero.
* The flits of a packet are sent in order on one VC, and packets on one VC are not interleaved.
  The head is sent first.
* When ready falls, the counters are cleared and the rest of any packet that was open on a VC is
  not sent. The sender resumes on that VC with a new head after ready has risen.
* Active is high while the sender is out of reset.

Router timing at the pins
-------------------------

The router registers ``rx_active``, ``tx_ready`` and ``tx_credit`` at the pin before using them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event at the router's pins
     - response
   * - head on ``rx_*`` in cycle 0, no contention
     - head on ``tx_*`` in cycle 7, credit on ``rx_credit`` in cycle 6
   * - ``tx_ready`` low from cycle T
     - flits may still appear on ``tx_*`` in cycles T and T+1, and none from T+2
   * - ``tx_ready`` rises in cycle T
     - allowance loaded at the end of T+1, first flit on ``tx_*`` in T+3 at the earliest
   * - ``tx_credit`` pulse in cycle T
     - counted in the allocator's view from cycle T+3
   * - ``rx_active`` low from cycle T
     - ``rx_ready`` and ``rx_credit`` low from cycle T+2, flits in T and T+1 still taken if
       ``rx_ready`` was high
   * - ``rx_ready`` falls in cycle T
     - ``rx_ready`` low in T, T+1 and T+2 at least
   * - ``rx_active`` high from cycle T, buffer empty, out of reset
     - ``rx_ready`` high from cycle T+2, or later if the three cycles low have not passed
   * - core reset ends, R the first cycle with ``STATUS[1]`` low
     - ``tx_active`` high from R+1, ``rx_ready`` high from R+3 at the earliest
   * - ``rst_core_n`` falls in cycle F
     - ``rx_ready``, ``rx_credit``, ``tx_valid`` and ``tx_active`` low from cycle F+4
   * - ``tx_credit`` pulse in cycle T on a VC with no credit left
     - its next flit on ``tx_*`` in T+9 at the earliest

A credit pulse is counted only in a cycle in which ``tx_ready`` is high and was high in the cycle
before. In the first cycle of ready the allowance is loaded instead, and a pulse in that cycle is
not counted. A counter never exceeds ``ALLOW``, and a pulse that would take it above is dropped.
For one VC to run at one flit per cycle, each credit must be back on ``tx_credit`` within 9 cycles
of its flit's cycle on ``tx_*`` (see the specification, section Credit loop).

AXI4-Lite port and registers
============================

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 44

   * - signal
     - dir
     - width
     - meaning
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``axi_awaddr``, ``axi_awprot``
     - in
     - 12, 3
     - byte address, protection (ignored)
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - always OKAY (0)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``axi_araddr``, ``axi_arprot``
     - in
     - 12, 3
     - byte address, protection (ignored)
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - read data, always OKAY (0)

The port takes one write and one read at a time, and the two may overlap. Address bits 1:0 are
ignored. AW and W may be accepted in either order or in the same cycle. ``axi_awready`` is high
while no write address is held and ``axi_wready`` while no write data is held. The write takes
effect at the end of the cycle in which the later of the two is accepted, ``axi_bvalid`` is high
from the next cycle until ``axi_bready``, and both ready outputs are high again in the cycle after
the B handshake. A read accepted in cycle C returns the register's value in cycle C, with
``axi_rvalid`` high from C+1 until ``axi_rready``, and ``axi_arready`` is high again in the cycle
after the R handshake. A value on the core clock is read as it stands in the second core cycle of C. Unmapped addresses read as zero and ignore writes, and read-only registers
ignore writes. Bits not listed read as zero.

Byte strobes are honoured on the read-write registers. A write to a counter clears it, whatever its
strobes and data. Any write to ``NODE`` or ``RING`` sets ``STATUS[0]``, whatever its strobes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 12 44

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x00010808
     - [7:0] ``NUM_VC``, [15:8] ports (8), [31:16] map version (1)
   * - 0x004
     - NODE
     - RW
     - 0
     - [5:0] x, [13:8] y, [21:16] z
   * - 0x008
     - RING
     - RW
     - 0x00010101
     - [5:0] kx, [13:8] ky, [21:16] kz
   * - 0x00C
     - STATUS
     - RO
     -
     - [0] NODE or RING written since the AXI reset, [1] core in reset, [2] PLL locked
       (synchronized), [3] throttle on
   * - 0x010
     - STARVE_HI
     - RW
     - 0x3FF
     - [9:0] upper threshold of the occupancy sum
   * - 0x014
     - STARVE_LO
     - RW
     - 0
     - [9:0] lower threshold
   * - 0x018
     - STARVE_CYCLES
     - RW
     - 0xFFFF
     - [15:0] cycles above the upper threshold before the throttle turns on
   * - 0x01C
     - STARVE_SHARE
     - RW
     - 0
     - [3:0] masked share of NIC request cycles, in sixteenths (0 disables)
   * - 0x020
     - STARVE_SUM
     - RO
     - 0
     - [9:0] current sum of the six link ports' average occupancy
   * - 0x100 + 0x10 p
     - OCC[p]
     - RO
     - 0
     - [7:0] four-cycle average buffer occupancy of port p
   * - 0x104 + 0x10 p
     - CORR[p]
     - RO, write clears
     - 0
     - [15:0] flits with a corrected SRAM error, saturating
   * - 0x108 + 0x10 p
     - UNCORR[p]
     - RO, write clears
     - 0
     - [15:0] flits with an uncorrectable SRAM error, saturating
   * - 0x10C + 0x10 p
     - DISCARD[p]
     - RO, write clears
     - 0
     - [15:0] packets discarded for an out-of-range destination, saturating

The reset values of STATUS, STARVE_SUM, OCC and the counters follow the state of the core. The
counters, STARVE_SUM and OCC are cleared by the core reset and not by the AXI reset. ``NODE`` and
``RING`` are sampled by the core while its reset lasts, for the last time at the first edge after
the stretched reset ends (see the specification, section Static configuration), and the STARVE
registers are used as they change. STATUS[1] falls at the edge at which the partitions and the
spine leave reset.

Clock, reset, PLL and test pins
===============================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - signal
     - dir
     - width
     - meaning
   * - ``ref_clk``
     - in
     - 1
     - 156.25 MHz PLL reference, wired to the PLL alone
   * - ``pll_cfg``
     - in
     - 8
     - static PLL configuration, passed to ``CFG`` without a register
   * - ``rst_core_n``
     - in
     - 1
     - core reset, asynchronous assertion, synchronized release
   * - ``rst_axi_n``
     - in
     - 1
     - AXI reset, asynchronous assertion, synchronized release
   * - ``clk_net_out``
     - out
     - 1
     - forwarded core clock (1.25 GHz)
   * - ``clk_axi_out``
     - out
     - 1
     - forwarded AXI clock (625 MHz)
   * - ``test_clk``
     - in
     - 1
     - 100 MHz scan clock
   * - ``test_mode``
     - in
     - 1
     - selects ``test_clk``, opens the AXI clock gate and holds both resets inactive. It may
       change only while ``rst_core_n`` and ``rst_axi_n`` are both asserted
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - chains 0 to 15 in the partitions (chain 2p + i is chain i of port p), 16 and 17 in the
       spine

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - clock
     - input and output delay
   * - ``lnk_*``
     - ``clk_core``
     - 320 ps
   * - ``nic*``
     - ``clk_core``
     - 400 ps
   * - ``axi_*``
     - ``clk_axi``
     - 880 ps

The delays are counted from the mean clock arrival at the router's registers, which is within
40 ps below the 650 ps to which the adapters and the NIC are balanced.

Resets at the ports
===================

A core reset alone holds ``rx_ready``, ``rx_credit``, ``tx_valid`` and ``tx_active`` low on every
flit port and ignores ``rx_valid`` and ``tx_credit``. Flits in the buffers are lost. The AXI port
keeps working, the counters read zero and STATUS[1] is high. An AXI reset alone holds the AXI ready
and valid outputs low and returns the registers to their reset values, and flit traffic goes on
with the configuration sampled at the last core reset. A partner's reset is seen as its active level
falling (its sender) or its ready falling (its receiver).

Collisions and order
====================

The table gives the outcome wherever two requests meet on one resource, address or cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two heads for one output in one cycle
     - the older (by packet age) is granted. The other port sees its loss two cycles later, its
       request of the following cycle is dropped, and it selects again passing over that output
       until its next grant, and after it until the output is seen idle or 16 cycles pass. While
       a port is granted nothing it tries its refused outputs in the order of their refusals, so
       an idle output for which it holds a grantable front flit waits at most five cycles while
       fewer than three outputs have refused it since its last grant, and 2k + 1 cycles with k
       such outputs (specification, VC selection)
   * - equal ages
     - the lower port number wins (X+ first, NIC1 last), and within a port the lower VC number
   * - a credit return and a grant on one output VC in one cycle
     - both apply. In the output stage a credit pulse and a flit sent on one VC in one cycle
       cancel, and the counter is unchanged. In the allocator a grant in cycle t is judged on the
       report of cycle t-1, and it is subtracted as in flight in cycles t+1 to t+4
   * - a discard credit and a buffer-read credit on one input VC in one cycle
     - both are kept in the pending-credit counter and leave on ``rx_credit`` in successive cycles
   * - a body request in the cycle right after its head's request
     - the head's grant writes the binding at the end of its cycle, and the body is allocated in
       the next cycle on the bound VC. If the head lost, the body's request is dropped and both are
       selected again
   * - a body or tail for an output whose partner's ready is low
     - not granted until ready has risen. The rest of a packet cut by the fall is then granted and
       discarded by the output stage, and its tail frees the output VC
   * - a flit offered while ``rx_ready`` is low
     - ignored, with no credit and no count
   * - a flit beyond the sender's credits, on a VC at or above ``NUM_VC``, or a body without its
       head
     - a protocol violation by the partner, with no specified outcome
   * - an AXI read and write of one register in one cycle
     - the read returns the value before the write
   * - AW before W, W before AW, or both together
     - the write takes effect at the end of the cycle in which the later one is accepted, and B
       follows in the next cycle
   * - a counter event and a clearing write in one cycle
     - the clear is registered at the end of the write's AXI cycle and applied one core cycle
       later. Events up to the end of the write's AXI cycle are removed and later ones counted.
       Exactly one event position is lost, the event of the core cycle that ends with the write's
       AXI cycle, which a read accepted with the write does not show either
   * - a counter event on a counter at 0xFFFF
     - the counter stays at 0xFFFF
   * - a write to NODE or RING that takes effect at the last sampling edge
     - the core samples the value before the write
   * - a core reset during a packet
     - the router's flits of the packet are lost. The upstream partner sees ``rx_ready`` fall and
       stops the packet. The downstream partner sees ``tx_active`` fall and ends the packet with a
       poisoned tail
   * - an AXI reset during a packet
     - no effect on flits
   * - the partner's sender reset during a packet (``rx_active`` falls)
     - the router ends the packet with a poisoned tail, forwards the flits it holds, sends no
       credits, and raises ``rx_ready`` when empty and the partner is active again
   * - the partner's receiver reset during a packet (``tx_ready`` falls)
     - the rest of the packet is discarded up to its tail, and packets not yet started wait until
       ready rises and the allowance is loaded
   * - the first cycle after the core reset
     - ``rx_ready``, ``tx_active``, ``tx_valid`` and ``rx_credit`` are low, so a flit offered is
       ignored. A ``tx_ready`` already high loads no credits, and a ``tx_credit`` pulse is counted
       as in any later cycle. AXI accesses proceed, and the counters read zero
   * - the first cycle after the AXI reset
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low. A request held valid is
       accepted from the second cycle. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are
       high from the third AXI cycle after the one in which ``rst_axi_n`` rises
   * - the first cycle after a partner's reset (its active level rises)
     - ``rx_ready`` rises two cycles later at the earliest, and credits start from zero
