=================================
Nainsook-RTR integration notes
=================================

These notes are for the chip team that places the router, connects it to the link adapters and
the NIC, and brings it up. The ports, the protocol and the registers are specified in the interface
document, and the clocking and floorplan in the specification.

Clocks
======

The router makes its own core clock. The 156.25 MHz reference enters on ``ref_clk`` at the south
edge and is wired to the PLL's ``REFCLK`` with no buffer. The chip's driver of ``ref_clk`` must
give a transition of 40 ps or less at the pin, since the PLL's reference input is timed with the
router's short wire alone. The PLL multiplies the reference by eight to 1.25 GHz. ``pll_cfg``
reaches the PLL's ``CFG`` pins without a register, because a register on a clock that the PLL makes
could not set it before lock. Its value is given by the PLL's data sheet, and it must be stable
before the reference starts and for as long as the PLL runs.

Two clocks leave the router:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - pin
     - frequency
     - use
   * - ``clk_net_out``
     - 1.25 GHz
     - core clock, for the link adapters' and the NIC's interface registers
   * - ``clk_axi_out``
     - 625 MHz
     - AXI clock, for the AXI master

The link adapters and the NIC are balanced to an insertion delay of 650 ps from the PLL output. The
router's registers are built to just under that figure (610 ps at SS), so the mean clock arrival at
the router is at most 40 ps earlier than at the adapters. The input and output delays of 320 ps on
the links, 400 ps on the NIC ports and 880 ps on AXI count from that mean arrival, and the adapters
and the NIC must meet them on their side. The AXI port is on the divided clock, so the AXI master
must be clocked from ``clk_axi_out`` and not from a divider of its own, whose phase could differ.

Both forwarded clocks stop when the PLL loses its reference. In test mode they carry the test clock.

Reset and configuration
=======================

Both reset inputs are asynchronous in assertion and synchronized inside the router at release. A
reset must be asserted for at least two cycles of the clock it resets, and the AXI domain is reset
only while its clock runs. The PLL's ``LOCK`` takes part in the core reset, so the core stays in
reset until the PLL has locked. The bring-up sequence is:

#. Hold ``rst_core_n`` and ``rst_axi_n`` low, set ``test_mode`` low and ``pll_cfg`` to its value.
#. Start ``ref_clk``. The clocks start on ``clk_net_out`` and ``clk_axi_out`` when the PLL locks
   (32 reference cycles in the model).
#. Release ``rst_axi_n`` at least four cycles of ``clk_axi_out`` after the clocks start. AXI
   requests are accepted a few cycles later, once the synchronized release has passed and the
   ready outputs have risen.
#. Read ``STATUS`` and check that bit 2 (locked) is set.
#. Write ``NODE`` and ``RING``, and the ``STARVE`` registers if the throttle is wanted.
   ``STATUS[0]`` is then set.
#. Release ``rst_core_n``. The stretched core reset ends 16 cycles after the synchronized release,
   and every partition and the spine leave reset two cycles later, at the edge at which
   ``STATUS[1]`` falls. The core samples ``NODE`` and ``RING`` for the last time one cycle before.
#. The router's ``tx_active`` levels rise and the partners raise their ready levels. The router
   then loads its allowances and traffic can start.

The node coordinates must lie inside the ring sizes, and each ring size must be 1 to 63. The core
takes ``NODE`` and ``RING`` only when its reset ends. They may be written again at any time without
effect until the next core reset.

A core reset alone may be applied at any time, also in mid-traffic. The registers keep their
values, and the flits held in the router are lost. An AXI reset alone leaves the traffic running
but returns the registers to their reset values, which also turns the throttle off. After an AXI
reset, software must write ``NODE``, ``RING`` and the ``STARVE`` registers again before the next
core reset, or the router will route as node (0, 0, 0) in rings of size 1. ``STATUS[0]`` shows
whether the configuration has been written since the AXI reset.

Link partners
=============

Each link adapter and each NIC port is a partner on one flit port and must follow the link protocol
in both directions. The rules that the router relies on are:

* The partner drives the router's ``rx_active`` high only while its sender is out of reset, and
  lowers it when that sender is reset.
* The partner's receiver drives the router's ``tx_ready``. It keeps ready low while it is in reset
  and while it sees the router's ``tx_active`` low, and it reacts to a low ``tx_active`` of any
  length. When the router's core reset ends, the partner's ready is therefore low, and the router
  loads its allowance on the next rising edge.
* After raising ready, the partner's receiver must have room for ``ALLOW`` flits (16) on
  each VC, returns one credit for each flit it has taken and freed, and starts its credits from
  zero. It never returns more credits than flits taken.
* The partner's receiver ignores flits in any cycle in which its ready is low. The router may still
  send a flit in the cycle in which ``tx_ready`` falls at its pins and in the next, so ``tx_ready``
  must stay low at the router's pins for at least two cycles, and the partner must not take
  those two flits.
* When its ready is low, the partner's sender sends nothing and holds no credits. When the router's
  ready falls, the partner drops the rest of any open packet and starts again with a head. Flits
  that it decided under the old allowance must reach the router's ``rx_*`` pins no later than two
  cycles after ``rx_ready`` falls there. The router keeps ``rx_ready`` low for at least three
  cycles and ignores them.
* For one VC to carry a flit in every cycle, each credit must reach ``tx_credit`` within 9 cycles
  of its flit's cycle on ``tx_*``. With two routers joined through a pair of adapters this leaves
  3 cycles for the two directions of the link together. With n VCs in use in turn, a link of up to
  16n - 13 cycles in both directions together keeps full rate.

The adapters carry the ready and active levels with the flits. A level that they carry with a long
latency delays the start of traffic and the recovery from a reset, but the flits decided before a
ready fall must still keep to the two windows above, at the router's pins.
The NIC injects heads with age 0 and may use all VCs. On ejection the router may also use all VCs.
A packet that a reset cuts reaches the NIC with a poisoned tail, and the NIC must drop it.

PLL supply and keep-out
=======================

The PLL is supplied on VDDA, at core voltage, from its own two bumps at the south end of the spine.
It takes 6 mW. The router carries VDDA on its own M8 and M9 straps, and the VDD straps are cut
around the PLL and its 10 um halo. The static drop on VDDA is limited to 2%, which at 0.63 V and
6 mW allows about 1.3 ohm from the bumps to the PLL pins. The chip's bump plan must provide the two
VDDA bumps at the PLL and keep VDDA separate from VDD.

No cell is placed in the PLL's halo and no signal wire crosses the PLL or its halo below M8. Inside
the router this is held by placement and routing blockages. Above the router the chip routes no
signals, because the router uses M8 and M9 for its power grid.

Test
====

Scan uses ``test_clk`` at 100 MHz with ``test_mode`` held high for the whole test. ``test_mode``
selects the test clock after the PLL, opens the AXI clock gate and holds both resets inactive, so
shifting does not need the PLL or the reset pins. The clock mux is an AND-OR gate on a static
select, so ``test_mode`` may change only while ``rst_core_n`` and ``rst_axi_n`` are both asserted.
A change at any other time can cut a clock pulse. There are 18 chains, two per partition (chain
2p + i is chain i of port p) and two in the spine. The reset synchronizers and the PLL are outside
the chains. The AXI clock divider's phase flop, clocked ahead of both clock trees, is the last flop
of chain 17. The chain lengths are given with the netlist.

Hand-off views
==============

The Makefile builds the hand-off views from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - the router with its eight partitions, with the PLL left as a black box for its own layout
   * - LEF
     - abstract of ``rtr_top`` with pins and blockages, and of ``rtr_port`` and ``netpll``
   * - Liberty
     - timing of ``rtr_top`` at the SS and FF corners, and the PLL's views
   * - netlist
     - the routed netlist of ``rtr_top`` and ``rtr_port``
   * - SPEF
     - parasitics of the top and of the partition
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

The partition budgets and the flat timing report across both levels are handed over with them. The
kit's SRAM has a typical timing model only, so SRAM paths at the SS and FF corners rest on the
typical model and are estimates. The PLL's views are written from the clocking team's sheet and are
estimates until the PLL's own views replace them.
