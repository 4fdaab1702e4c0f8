=================================
Nainsook-RTR integration notes
=================================

The router is delivered as one hard block, ``rtr_top``, of 320 x 480 um. It holds the eight port
partitions, the spine and the network PLL, routes its signals on M1 to M7 and carries its power
grid on M8 and M9, with the bumps of its supplies above it. These notes are for the chip team
that places it, connects it, supplies it and brings it up. The ports, the protocol and the
registers are specified in the interface document, and the floorplan and clocking are derived in
the specification.

Figures measured on a layout name the run that made them. The layouts that are handed over are
the top of ``top-eco-40`` (the ECO of ``top-route-36`` after a clock stage, with the AXI divider
out of its scan chain and the supply grid drawn again with its reinforcement) and the partition of
``port-eco-3`` (the ECO of ``port-route-11``); their hand-off passes its checks (``handoff-7``). Figures named
``checks-8``, ``handoff-4``, ``ci-trial-3``,
``clean-signoff-3`` and ``grid-try-2`` were read on the layouts before the mends at the ports
(``top-eco-9`` and ``port-route-5``), whose partition had no hold queue, and are kept until these
layouts have their own readings.

Outline and placement
=====================

The block is a 2:3 rectangle with its origin at the lower left. The partitions stand in two
columns of four rows, the east column mirrored about the vertical axis, with a link gap of 7.344 um
to each side edge and channels of 9.912 um between the rows. The spine between the columns is
97.902 um wide (x from 111.024 to 208.926 um), and the PLL stands at its south end.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - row
     - west partition
     - east partition (mirrored)
     - lower edge (um)
     - upper edge (um)
   * - north
     - ``u_port_xp`` (X+)
     - ``u_port_xn`` (X-)
     - 365.952
     - 477.192
   * - second
     - ``u_port_yp`` (Y+)
     - ``u_port_yn`` (Y-)
     - 244.800
     - 356.040
   * - third
     - ``u_port_zp`` (Z+)
     - ``u_port_zn`` (Z-)
     - 123.648
     - 234.888
   * - south
     - ``u_port_nic0`` (NIC0)
     - ``u_port_nic1`` (NIC1)
     - 2.496
     - 113.736

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - object
     - lower left (um)
     - upper right (um)
   * - die
     - 0, 0
     - 320, 480
   * - west partitions
     - 7.344, row edge
     - 111.024, row edge
   * - east partitions
     - 208.926, row edge
     - 312.606, row edge
   * - PLL body (``u_pll``, 48 x 60 um)
     - 136.08, 10
     - 184.08, 70
   * - PLL keep-out (body and 10 um halo)
     - 126.08, 0
     - 194.08, 80

Every partition is 103.68 x 111.24 um, the outline fixed at the RTL freeze.

Pins
====

Every signal pin lies on the west, east or south edge, and the north edge has none. Link and NIC
pins stand on the side edges, each at the height of the partition pin that it feeds and on that
pin's layer (M4 or M6), so that the wire across the link gap runs straight. Each has a buffer in
the rows of the link gap. The AXI, clock, reset, PLL and test pins stand on M5 on the south edge
beside the PLL keep-out. The AXI pins and the pins that reach a west partition stand west of it,
and the others east of it. ``ref_clk`` alone stands below the PLL, at x = 160.092 um, straight
under ``REFCLK``. Pins are 0.3 um long.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``lnk_xp_*``, ``lnk_yp_*``, ``lnk_zp_*``, ``nic0_*``
     - 2,696
     - M4 and M6
   * - east
     - ``lnk_xn_*``, ``lnk_yn_*``, ``lnk_zn_*``, ``nic1_*``
     - 2,696
     - M4 and M6
   * - south
     - ``axi_*``
     - 112
     - M5
   * - south
     - ``ref_clk``, ``pll_cfg``, ``rst_core_n``, ``rst_axi_n``, ``clk_net_out``, ``clk_axi_out``
     - 13
     - M5
   * - south
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 39
     - M5

Each flit port has 674 pins, which are 328 receive inputs, 9 credit and ready outputs, 328
transmit outputs and 9 credit and ready inputs. The 5,556 signal pins are placed by the top's pin
script, and their exact positions are those of the routed layout.

Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - net
     - pins
     - use
   * - ``VDD``
     - M9 straps
     - core supply, 0.63 V at the slow corner, for the spine and the partitions
   * - ``VSS``
     - M9 straps
     - ground of the core and of the PLL
   * - ``VDDA``
     - M9, over the PLL's own supply pins
     - PLL supply at core voltage, 6 mW, about 9.5 mA at 0.63 V

The bumps stand on a 40 um array from (20, 20) um, eight columns by twelve rows, with VDD and VSS
alternating so that the site at (20, 20) carries VDD. The two VDD sites over the PLL keep-out, at
(140, 60) and (180, 20) um, carry VDDA. The array therefore has 46 VDD, 48 VSS and 2 VDDA bumps.
Each bump is taken as a 16 um pad joining every M9 strap of its net that it overlaps. The M9 straps
are 1.6 um wide, in two sets of VSS and VDD pairs every 16 um: one in line with the PLL's ground
pins and one 4 um east of it, so that the straps alternate in twos, 4 um apart. The M8 straps are
1.6 um wide in pairs every 5.6 um. Over the middle of each partition's M6 supply pins an M7 pair
stands with 0.096 um between its straps, besides the M7 pairs every 21.6 um. The ECO stage draws
this grid on the routed layout. The drop figures below assume these sites and pads,
so the chip's bump plan must keep them, and it must keep VDDA on its own two bumps, separate from
VDD. The limit of 2% on VDDA allows about 1.3 ohm from the bumps to the PLL's pins.

A partition takes 69.0 mW, its six SRAMs taken at 1.5 mW each (``port-signoff-15``). The PLL is taken
as 6 mW. The whole routed top takes 609.7 mW on the workload run, each partition counted with
its own run's power (``top-signoff-10``).

Keep-outs and layers
====================

The PLL and its 10 um halo (126.08 to 194.08 um in x, 0 to 80 um in y) hold no cells. Routing
blockages on M1 to M7 cover the body and the halo, with short openings where the PLL's own nets
reach its pins, and the core VDD straps are cut back around them. M8 and M9 carry power only.

The router uses M8 and M9 for its power grid over its whole area, and M7 over the partitions
carries only their supply. The chip routes no signal over the block, and places nothing in it.

Clocks
======

The router makes its own core clock from the reference and forwards it, with the AXI clock, to
the link adapters, the NIC and the AXI master.

.. list-table::
   :header-rows: 1
   :widths: 16 8 20 56

   * - pin
     - dir
     - frequency
     - notes
   * - ``ref_clk``
     - in
     - 156.25 MHz
     - asynchronous reference, wired to the PLL's ``REFCLK`` by a routed wire of about 10 um
       with no buffer. The chip's driver must give a transition of at most 40 ps at the pin.
   * - ``clk_net_out``
     - out
     - 1.25 GHz
     - core clock, for the link adapters' and the NIC's interface registers. It leaves the clock
       root through 16 delay cells.
   * - ``clk_axi_out``
     - out
     - 625 MHz
     - AXI clock, high for 400 ps of every 1,600 ps, because the clock gate passes every second
       core pulse. It leaves the gate through 15 delay cells. The AXI master must be clocked from
       it and not from a divider of its own, whose phase could differ.
   * - ``test_clk``
     - in
     - 100 MHz
     - scan clock, selected after the PLL while ``test_mode`` is high. Both forwarded clocks then
       carry it.

The PLL multiplies the reference by eight. ``pll_cfg`` reaches the PLL's ``CFG`` pins without a
register, because a register on a clock that the PLL makes could not set it before lock. Its value
is given by the PLL's data sheet, and it must be stable before the reference starts and for as
long as the PLL runs. Both forwarded clocks stop when the PLL loses its reference.

The link adapters and the NIC are balanced to an insertion delay of 650 ps from the PLL output.
Every register and SRAM clock pin of the router is held under that cap, with a target of 610 ps
at the slow corner. Delay cells ahead of the AXI tree and of the two forwarded clocks bring these
to the core registers' insertion delay. The arrivals below count from ``u_pll/CLKOUT`` at the slow
corner, midway between early and late arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 20 24 16

   * - figure
     - limit
     - measured
     - run
   * - latest sink
     - 650 ps
     - 643.2 ps
     - ``checks-8``
   * - mean over all sinks
     - target 610 ps
     - 567.7 ps
     - ``checks-8``
   * - earliest sink (the AXI divider's flop at the root)
     -
     - 46.4 ps
     - ``checks-8``
   * - sinks of both levels
     -
     - 58,498
     - ``checks-8``
   * - partitions' clock pins
     -
     - 359.1 to 367.2 ps, the north row earliest
     - ``risk-figures-2``
   * - skew at the port registers
     - 120 ps
     - 91.4 ps slow, 20.0 ps fast, over 2,879 port registers of both levels
     - ``checks-8``
   * - arrival at ``clk_net_out`` and ``clk_axi_out``
     -
     - not recorded
     -

The port budgets count from the mean arrival at the router's registers. The specification allows
that mean to lie up to 40 ps before the adapters' 650 ps. On ``top-eco-8`` it lies 82.3 ps
before it (``checks-8``). Counted from the adapters' own clock, the adapters and the NIC therefore
have 82.3 ps less than their share on the router's inputs and 82.3 ps more on its outputs; this
is an open item.

Port budgets
============

Each port's input or output delay is the part of the period spent outside the router. It counts
from the mean clock arrival at the router's registers in each corner, and the partner must meet
it on its side. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs carry 4 fF in sign-off.
Sign-off's constraint check passes at both levels (``port-route-5``, and the top's whole run).

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - clock
     - outside, maximum
     - minimum
   * - ``lnk_*``
     - core
     - 320 ps of 800 ps
     - 0
   * - ``nic0_*``, ``nic1_*``
     - core
     - 400 ps of 800 ps
     - 0
   * - ``axi_*``
     - AXI
     - 880 ps of 1,600 ps
     - 0
   * - ``scan_en``, ``scan_in``, ``scan_out`` (functional mode)
     - core
     - not timed for setup
     - 0, hold timed
   * - every data and scan port (shift mode)
     - test
     - 4,000 ps of 10 ns
     - 0
   * - ``rst_core_n``, ``rst_axi_n``
     - none
     - 800 ps to the synchronizer
     - no hold check
   * - ``pll_cfg``
     - none
     - 800 ps to ``CFG``, static
     - no hold check

The setup uncertainty of 25 ps includes the PLL's jitter. The partition's own budgets are given in
the budgets document.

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
and returns the registers to their reset values. The throttle stays on until the sum falls below
``STARVE_LO``, and ``STARVE_SHARE`` at 0 stops its masking meanwhile, so software writes
``STARVE_LO`` before ``STARVE_SHARE``. After an AXI reset, software must write ``NODE``, ``RING`` and the ``STARVE`` registers again before the next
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

Test
====

Scan uses ``test_clk`` at 100 MHz with ``test_mode`` held high for the whole test. ``test_mode``
selects the test clock after the PLL, opens the AXI clock gate and holds both resets inactive, so
shifting needs neither the PLL nor the reset pins. The clock mux is an AND-OR gate on a static
select, so ``test_mode`` may change only while ``rst_core_n`` and ``rst_axi_n`` are both asserted.
A change at any other time can cut a clock pulse.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - pin
     - dir
     - width
     - use
   * - ``test_clk``
     - in
     - 1
     - scan clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - high for the whole test, changed only while both resets are asserted
   * - ``scan_en``
     - in
     - 1
     - shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - chain 2p + i is chain i of port p (ports 0 to 7 from X+ to NIC1), chains 16 and 17 are
       in the spine

There are 18 chains, two in each partition and two in the spine. The reset synchronizers and the
PLL are outside the chains. The AXI clock divider's phase flop, clocked at the root ahead of
both clock trees, is outside them too: it is a scan flop whose scan input reads its own data input
and whose scan enable is tied low, so that it toggles in shift as in function, and the clock gate
that it enables is held open in shift. Chain 17 ends on the AXI register placed beside it, and a
lockup latch stands where a spine chain passes from the core clock to the AXI clock. The shift
simulation passed through every chain of both levels (``checks-8``): 58,397 scan flops in 18
chains of 1,038 to 3,520 flops, the partitions' chains 3,520 each; five flops stay outside the
chains (the four reset synchronizer flops and the divider).

IR drop
=======

The static drop of the two levels adds, so the limit of 3% on VDD is shared as 1% inside a
partition and 2% at the top, and sign-off holds each supply net of a level to its share. VDDA is
held to 2%. The figures count from the bump pads, so any drop ahead of the bumps is the chip's.
They rest on the logic activity of the sustained workload and on the 1.5 mW taken for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 14 20 24 26 16

   * - net
     - limit
     - partition
     - top
     - run
   * - VDD, floorplan's grid
     - 1% partition, 2% top
     - 0.56%
     - 10.0% (70 mV), missed
     - ``port-route-4``, ``clean-signoff-2``
   * - VSS, floorplan's grid
     - 1% partition, 2% top
     - 0.55%
     - 8.3% (58.3 mV), missed
     - ``port-route-4``, ``clean-signoff-2``
   * - VDD and VSS, reinforced grid, open solver outside sign-off
     - 1% partition, 2% top
     -
     - 1.47% and 1.59%
     - ``grid-try-2``
   * - VDD and VSS, reinforced grid, the partitions at 0 W
     -
     -
     - 1.17% and 1.45%
     - ``clean-signoff-3``
   * - VDDA
     - 2%
     -
     - 1.23% (8.6 mV at the PLL)
     - ``clean-signoff-3``, ``top-ir-1``
   * - VDD and VSS, reinforced grid, each partition at its run's 68.7 mW, ``top-eco-24``, the
       layout before the pass-over turns
     - 1% partition, 2% top
     - 0.59%
     - 1.54% (10.8 mV at ``u_port_xn``) and 1.59% (11.2 mV at ``u_port_xp``)
     - ``port-signoff-9``, ``top-signoff-5``
   * - VDD, VSS and VDDA, reinforced grid, each partition at its run's 69.0 mW, ``top-eco-35``
     - 1% partition, 2% top
     - 0.56%
     - 1.55% (10.9 mV at ``u_port_xn``), 1.60% (11.2 mV at ``u_port_xp``), VDDA 1.23%
     - ``port-signoff-14``, ``top-signoff-9``
   * - VDD, VSS and VDDA, reinforced grid, each partition at its run's 69.0 mW, ``top-eco-40``,
       the layout handed over
     - 1% partition, 2% top
     - 0.56%
     - 1.55% (10.9 mV at ``u_port_xn``), 1.60% (11.2 mV at ``u_port_xp``), VDDA 1.23% (8.6 mV at
       ``u_pll``)
     - ``port-signoff-15``, ``top-signoff-10``

The top's figures count each partition with the 67.2 mW of its own run, 538 of the top's 590 mW,
where that run is present. The drop solver takes each partition's current at the middle of its M6
supply pins; on the floorplan's grid, whose nearest M7 columns stood 11 um from that middle, the
worst points were those pins (``u_port_nic0`` on VDD, ``u_port_xp`` on VSS). The grid that is
handed over is the reinforced one that the ECO stage draws (section Supplies and bumps): an M7
pair over each partition's middle, dense M8 and a second set of M9 straps. Sign-off's drop check
on ``top-eco-24``, with each partition at its own run's power, passes it (``top-signoff-5``; the
same figures as ``top-ir-1`` on ``top-eco-14``).

SRAM timing view
================

The kit's ``fakeregfile_128x64`` has a timing view at the typical corner only. Sign-off, the
flow and the project's checks time its paths at the slow and fast corners with that view, so
every figure that passes through one of the 48 SRAMs is an estimate. The figures concerned are:

* Setup and hold of the write address, data and enable in cycle 1, of the read address in
  cycle 2 and of the read data into the port's register in cycle 3. The first placed partition
  had its worst paths at the read address and the write data (``port-place-1``).
* The partition's Liberty views at the slow and fast corners, which carry those paths into the
  top's timing and into the flat timing across both levels.
* The SRAM's clock-pin load and arrival, which enter the insertion delay above.
* The power. The kit's model gives none, so the 1.5 mW for each SRAM in the power and IR figures
  is an assumption.

The kit's simulation model has the wrong ports, so every simulation of the router uses the
project's own model behind the wrapper. With the macro's own views at the slow and fast corners
and its power, the chip team must time the SRAM paths and check the drop again.

Hand-off views
==============

``make handoff`` builds the views from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - level
     - views
   * - ``rtr_top``
     - merged GDS, LEF abstract, routed netlist, Liberty and SPEF at the slow, typical and fast
       corners, constraints of the ``func`` and ``shift`` modes, and the flat timing reports
       across both levels at SS and FF in both modes
   * - ``rtr_port``
     - GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, constraints of
       both modes, and the budgets document
   * - ``netpll``
     - LEF, Liberty at the slow, typical and fast corners and the simulation model

The PLL's views are the project's estimates, written in ``views/``, until the PLL's own
views replace them. The PLL's model records ``CFG`` at lock for the bench, which reads the record
through the package ``rtr_pll_record_pkg`` that comes with it. ``scripts/check_handoff.py`` reads
the views back and checks them against each other (pins of LEF, GDS labels, netlists and Liberty;
Liberty timing of some port paths against the flat timing; every file present), and
``make handoff`` ends with it.

The merged GDS
--------------

The merged GDS holds the top's layout with the eight partitions' layouts placed in it. Two cells
have no layout, and the merge leaves them as empty cells:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - cell
     - instances
     - to be supplied by the integrator
   * - ``fakeregfile_128x64``
     - 48, six in each partition
     - the SRAM's layout, 8.36 x 33.6 um, with signal pins on one edge
   * - ``netpll``
     - 1, ``u_pll``
     - the PLL's layout, 48 x 60 um

The router's own layout checks ran without these two layouts, so the chip's checks are the first
with them in place. Their supply pins are the SRAM's M4 stripes, which the partition's M5 straps
cross, and the PLL's M9 pins for ``VDDA`` and ``VSS``.

Open items
==========

Both levels are signed off on the layouts handed over: the partition's whole run
(``port-signoff-15``) and then the top's (``top-signoff-10``) end in SIGNOFF PASS. Sign-off's
timing of both levels passes (``port-signoff-15``, ``top-slack-44``), and so do flat timing across
both levels (setup +1.2 ps, hold +7.2 ps), the top's clock insertion delay (648.8 ps against
650 ps) and the project's other checks (``checks-17``), and the hand-off (``handoff-7``). The item
below stands open in the project's list of misses.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - item
     - figure
     - run
   * - the partition's floorplan targets
     - 72.3% of the core placed, against the 62% start
     - ``signoff/pending``

The following are not misses of a check but are still open for the integrator:

* The arrival of the forwarded clocks at ``clk_net_out`` and ``clk_axi_out`` is not recorded.
* The hand-off's Liberty views of ``rtr_top`` carry its pins, loads and limits but no timing
  arcs, because the core clock starts at the PLL inside the top and no clock enters at a port.
  Its LEF abstract has the M9 supply pins; the M8 straps stand in it as obstructions.
* The PLL's views and the SRAM's timing and power are estimates, as given above.
