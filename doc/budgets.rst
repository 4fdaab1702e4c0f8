==================
Partition budgets
==================

The port partition ``rtr_port`` is hardened once and placed eight times, so one set of
constraints serves every copy. Each of its ports gets an input or output delay that stands for
the part of the clock period spent outside the partition. Every budget counts from the mean clock
arrival at the registers, as the specification's port budgets do, and every path between
registers is one core period of 800 ps, of which the setup uncertainty takes 25 ps. The shares
below therefore add up to 775 ps:

* partition: the time inside ``rtr_port`` between its pin and its register (clock to output and
  port buffer for a registered output, buffer, logic and setup for an input);
* wire: the buffered spine wire between the partition pin and the spine logic, taken at the slow
  corner as about 35 ps for each 100 um of M5 or M7 (an estimate until the top is routed);
* spine: the spine's own logic and registers.

The constraints are ``constraints/rtr_port.func.sdc`` and ``constraints/rtr_port.shift.sdc``.
Input and output delays have a minimum of 0, so the partition repairs its own hold against a
launch at the mean arrival. The crossbar inputs are the exception, as described below. The outputs toward the spine are loaded with 20 fF, the wire and buffers that
they drive at the top, rather than the 4 fF of the specification, so that their drivers are
sized for it.

Link ports
==========

The link ports (``rx_*``, ``tx_*``) are registered at the outer edge and face the link adapter
or the NIC directly, with only the top's link gap between the partition pin and the die pin.
They take the top's budgets unchanged: 320 ps on the six link copies and 400 ps on the two NIC
copies. Because one view serves all copies, the partition is held to the larger outside share,
400 ps, and the link copies keep 80 ps in hand.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside
     - Partition
   * - ``rx_valid``, ``rx_vc``, ``rx_head``, ``rx_tail``, ``rx_poison``, ``rx_flit``, ``rx_active``, ``tx_credit``, ``tx_ready``
     - in
     - 400
     - 375
   * - ``rx_credit``, ``rx_ready``, ``tx_*``
     - out
     - 400
     - 375

The router's registers are built to an insertion delay just under that of the adapters, which are
balanced to the specification's 650 ps. The mean arrival that the budgets count from is therefore
up to 40 ps earlier than the adapters' clock. That residue comes out of the adapter's 320 ps on
the inputs and is gained on the outputs, and it is the adapters' to carry.

The link inputs keep a minimum delay of 0. Their hold at the top is repaired at the top, in the
rows of the link gaps, against the clock arrivals of the routed top: padding inside the partition
to -80 ps (run ``top-route-9``) held hold at the top but cost the NIC inputs 90 ps of setup at the
slow corner, because the padding's delay there is about two and a half times its delay at the
fast corner.

Switch allocator
================

A request is registered at the spine edge in cycle 2 and arbitrated by ``u_swalloc`` in cycle 3,
so the allocator gets nearly the whole period. The grant and the hints come from allocator
registers and feed VC selection, which reselects and presents the SRAM read address in the same
cycle, so they arrive early and the partition keeps most of the period. The allocator sits at
mid-height of the spine, up to about 200 um from the farthest partition pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Partition
     - Wire
     - Spine
     - SDC delay
   * - ``req_*``, ``cr_count``, ``cr_ready``
     - out
     - 150
     - 100
     - 525
     - 625
   * - ``gnt_valid``, ``gnt_ovc``, ``hint_head``, ``hint_idle``, ``hint_body``
     - in
     - 575
     - 100
     - 100
     - 200

On the final layouts these budgets are the ones that bind the top. Sign-off by the partition's
views reads the hints into the far partitions 17 to 39 ps short (``top-slack-5``), where the
spine's registers that launch them arrive 30 to 43 ps after the partitions' registers in each
row (record of the clock by partition row), and the requests into the allocator about 11 ps
short. Flat timing across both levels reads the requests' class 3 to 9 ps worse than sign-off by
views (record of flat timing against sign-off at the boundary). An output delay of 635 ps in place
of 625 ps for ``req_*``, ``cr_*``, ``occ_avg`` and ``ev_*`` (a partition share of 140 ps) would
give the partition that margin; the partition of ``port-route-4`` met it with 4.7 ps to spare, but the
budget is not changed, because the partition's recorded sign-off (``port-route-5``) counts
against the present one. The hints' budget gives the spine 100 ps; on these layouts the spine
spends about 140 ps of it from a launch clock 30 to 43 ps late, which only the clock offset
between the spine and the partitions, or a register stage, can return.

Crossbar
========

A flit leaves the source partition's ``xo_*`` register, crosses the spine to the 8:1 selector of
its destination and enters the destination partition's ``xi_*`` register in cycle 5. The path
therefore holds two partition shares. The selector for each bit sits at the height of its
destination pair, so the longest wire runs from the north row to the south row, about 450 um
(175 ps), and the selection takes about 100 ps. The spine share of 500 ps leaves over 200 ps for
detours around the PLL and for the selector's fan-in.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - This partition
     - Wire and selection
     - Other partition
     - SDC delay
   * - ``xo_*``
     - out
     - 150
     - 500
     - 125
     - 625
   * - ``xi_*``
     - in
     - 125
     - 500
     - 150
     - 650

The crossbar inputs have a minimum delay of 60 ps, in both modes. Their 125 ps at the slow
corner leave room for the port buffer and the wire to the register, but not for hold buffers as
well, because the derates take about 35 ps of the window at the slow corner and 25 ps at the fast
corner. The shortest real path, from the source partition's ``xo_*`` register through its port
buffer, the spine wire and the 8:1 selector, takes more than 60 ps at the fast corner, so the
partition is held to that minimum and the top repairs hold on the spine side where a path is
shorter. The crossbar input registers stand in a fence along their pins at the spine edge, so
that the wire from the pin to the register stays short.

Occupancy, events and throttle
==============================

``occ_avg`` feeds the sum in ``u_starve`` and the event pulses feed the saturating counters in
``u_regs``, which stands beside the PLL at the south end, up to about 400 um from the north row.
``throttle`` is registered in ``u_starve`` and reaches only the NIC copies, which stand at the
south end.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Partition
     - Wire
     - Spine
     - SDC delay
   * - ``occ_avg``, ``ev_corr``, ``ev_uncorr``, ``ev_discard``
     - out
     - 150
     - 150
     - 475
     - 625
   * - ``throttle``
     - in
     - 475
     - 200
     - 100
     - 300

Configuration and reset
=======================

``cfg_node`` and ``cfg_ring`` come from the configuration copy of the partition's row, which is
final when the partition leaves reset, and ``port_id`` is a tie-off, so all three are static in
operation. They still get a budget rather than an exception, because the row copy changes up to
the edge at which the partition leaves reset, and the partition registers it at its pins.
``rst_n`` comes from the reset register of the partition's row and enters one register inside the
partition.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Partition
     - Wire
     - Spine
     - SDC delay
   * - ``cfg_node``, ``cfg_ring``, ``port_id``
     - in
     - 475
     - 200
     - 100
     - 300
   * - ``rst_n``
     - in
     - 375
     - 300
     - 100
     - 400

Scan
====

The scan ports run from the test pins at the south edge to every partition. In the functional
constraints they keep a budget like the other spine ports, and the top holds their setup as a
false path, because ``scan_en`` stays low and the scan data ports carry nothing then. In the shift
constraints every port of the partition, the scan ports included, gets 4000 ps of the 10 ns test
period outside, and ``scan_en`` is left free so that shift and capture are both timed. The
crossbar inputs keep their minimum of 60 ps there too.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Partition
     - Wire
     - Spine
     - SDC delay
   * - ``scan_en``, ``scan_in``
     - in
     - 375
     - 300
     - 100
     - 400
   * - ``scan_out``
     - out
     - 375
     - 300
     - 100
     - 400

Outline
=======

The partition's height is the top's row pitch less its 10 um channel, 111.24 um (412 cell rows).
Its width follows from the synthesized area, sized by ``flow/rtr_port/outline.tcl`` to 62%
utilization of the core, which is the die less 1.08 um on every side. The area counted is the
synthesized cells, the growth of every flop into its scan twin, one buffer for each port, 3% of
the cell area for repair of slew and fanout, the well taps and the six SRAMs (1685 um2). The width
is rounded up to 0.432 um, the common step of the sites (0.054 um) and the M5 tracks (0.048 um).
The outline is frozen with the RTL, when the file that the script writes is committed and named
by ``PORT_OUTLINE``.
