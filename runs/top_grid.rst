The top's supply grid for the partitions' load
==============================================

Starting point
--------------

The clean-clone ``make signoff`` of commit ``6938ce4`` (run ``clean-signoff-2``) passed every
check of both levels but the top's static drop: VDD 10.0% (70 mV at ``u_port_nic0``) and VSS 8.3%
(58.3 mV at ``u_port_xp``) against 2%. Sign-off counted each partition with the 67.22 mW of its own
run, 538 of the top's 590 mW, where earlier whole runs of the top had taken the partitions at
0 W. The floorplan's grid had M8 pairs every 20 um, one set of M9 pairs every 16 um in line with
the PLL's ground pins, and M7 pairs every 21.6 um, which left four M7 columns over a partition.

Diagnosis
---------

Sign-off's drop solver takes a hardened block's current at the middle of its supply pins. In its
current files of ``clean-signoff-2`` the two M7 columns beside the middle of ``u_port_xp``'s M6
pins carried 36.7 and 34.3 mA of the partition's 96 mA, and the rest came along the pins from the
outer columns. The router's own drop solver spreads a block's current along its pins instead; it
read 10.56% on the same layout, sign-off's 10.0%, so the comparisons below were read with the open
solver that sign-off runs, on the layout under study and with the instance powers of
``clean-signoff-2``. These exploration runs are not sign-off, and their figures only rank the
grids.

To find where the drop lies, the runs ``grid-try-1`` (below) were repeated with one layer's
resistance set near zero. On VDD, 1.95% in all, zeroing M6 gave 0.58%, M8 0.87%, M9 1.23%, M7
1.30% and the V6 to V8 vias 1.58%: the 0.54 um of M6 pin between the middle and the nearest M7
strap, the M8 straps that bring the current across to that column, and the M9 straps from the
bumps each held a few millivolts.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - run
     - grid (drawn at the floorplan, judged on the placed layout)
     - VDD
     - VSS
   * - (``top-eco-8``)
     - the floorplan's grid, on the routed layout
     - 9.66%
     -
   * - grid-try-1
     - M8 pairs every 5.6 um (1.6 um straps, 1.2 um apart), a second set of M9 pairs 4 um from the
       first, an M7 pair over the middle of each partition's pins, its straps 0.544 um apart
     - 1.95%
     - 1.99%
   * - grid-try-2
     - as grid-try-1, the middle pair's straps 0.096 um apart, so that each supply's vias come
       within 0.05 um of the middle
     - 1.47%
     - 1.59%
   * - grid-try-3
     - as grid-try-2, the second M9 set 5.36 um from the first (its straps nearer the middles,
       fewer of them fully under a pad)
     - 1.75%
     - 1.98%
   * - grid-try-4
     - as grid-try-2, M8 pairs every 20 um as before
     - 3.55%
     - 3.48%

Dense M8 is what carries the partitions' current across to the middle columns; the middle pair
with its straps close together takes the M6 part away; the second M9 set in line with the pads
gives each pad two or three straps of its net.

Drawn at the floorplan, the grid changed the whole top flow: the same netlist and views gave a
routed layout with setup at -57.1 ps in the flow's report (``top-route-29``, grid-try-2; 71,881
cells, 17.6% SLVT) and -52.8 ps without the dense M8 (``top-route-30``), against +6.8 ps for
``top-route-27``. Both worst paths are crossbar paths from NIC1 to the X partitions, with the
partitions' clock arrivals within 5.5 ps of each other: the new blockages moved placement and
repair, and the closed result was not repeated. M8 and M9 carry no signals, and the top routes no
signal on M7 over the partitions (no M7 wire of ``top-route-27`` lies within 1 um of either middle
column), so the grid can be drawn on the routed layout without touching a signal wire.

The ECO stage
-------------

``flow/rtr_top/grid_eco.tcl``, sourced by the ECO stage before its cell changes, takes out the
supply wiring and pins of VDD, VSS and VDDA, lifts the M7 routing blockages over the partitions,
and draws the grid again with the floorplan's scripts and ``TOP_GRID_REINFORCE`` set, which adds
the grid of grid-try-2. The floorplan draws the grid as before, and the top flow up to routing
gives the DEF of ``top-route-27`` to the byte.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - run
     - layout
     - setup / hold (ps)
     - VDD / VSS drop
   * - top-eco-8
     - ECO of ``top-route-27``: scan bypass and tie of the AXI divider, two transition changes
     - +9.4 / +5.0
     - 10.0% / 8.3% (sign-off)
   * - top-eco-9
     - as top-eco-8, with the grid drawn again; 3 cells placed, 8 nets routed again, detailed
       route and layout check clean
     - +8.9 / +5.3
     - 1.47% / 1.59% (open solver)

The setup and hold figures are sign-off's slack check (``top-slack-17`` for ``top-eco-8`` as
recorded, ``top-slack-18`` for ``top-eco-9``, worst at SS func and at FF shift): the denser M8 over
the spine's M7 wires took 0.5 ps of setup. ``top-slack-18`` passed slack, electrical, grid and
macros (42, 13, 9 and 11 items); its routing and antenna checks were stopped unfinished to give
the machine to the whole run.

Whole runs
----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_PORT_CORES=8`` from a clean clone of commit
``94d95a8`` (run ``clean-signoff-3``) gave both final DEFs of the working tree again, byte for
byte. The partition's whole run, which ``make signoff`` starts beside the top's synthesis and
flow, ended in ERROR on gatesim after 29 minutes: the kernel killed the gate-level compile
(``cc1plus``) for memory. Its other checks had passed, drc and ir among them. ``make signoff``
then runs no sign-off of the top, so the top's whole run was started by hand in the clone,
alone on the machine, at ``-j 4`` with ``--record``. It took 2 hours 6 minutes and ended::

    PASS  ir           3 of 3 items passed, 4061 s
    PASS  drc          3 of 3 items passed, 7587 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rtr_port: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

With no run of the partition in the clone, sign-off counted the partitions at no power (58.1 mW
for the top), so its drop figures there (VDD 1.17%, VSS 1.45%, VDDA 1.23%) are the spine's alone
and do not judge the grid against the partitions' load. Setup was +8.9 ps and hold +5.3 ps, as in
``top-slack-18``; DRC and LVS pass on the reinforced grid. With ``--record`` the run wrote the
top's figures to ``runs/signoff.csv``, the power among them at 58.1 mW, which leaves the
partitions out; the partition's figures there are still those of ``clean-signoff-2``.

A second whole run of the top in the same clone (``top-signoff-3``) had the partition's run of
``clean-signoff-2`` copied in, since the partition's DEF, netlist, constraints and RTL are the
same. Sign-off did not take it: the partition's GDS of the two clones differs in 1,452 bytes, the
dates in the records' headers, though KLayout compares the two layouts equal, and a block's run
counts only on the same file. Its power and drop checks again counted the partitions at no power
(VDD 1.17%, VSS 1.45%), and the run was stopped after 72 minutes with 20 checks passed, to give
the machine to CI. A run of the partition in the same tree, alone, then the top's, alone, takes
about three hours, which this session had no longer left.

Hand-off on the reinforced grid
-------------------------------

``make handoff`` on ``top-eco-9`` and ``port-route-5`` (run ``handoff-4``, 2 minutes) wrote every
view again, and its check passed; among its lines::

    PASS pins of rtr_top: 5556 signal pins and supplies VDD, VDDA, VSS agree in LEF, netlist and Liberty
    PASS GDS of rtr_top: die, pin shapes and labels match rtr_top.lef, every cell present
    PASS flat-timing: worst setup 5.3 ps (slow func), worst hold 11.1 ps (fast func)

Flat timing across both levels lost 1.5 ps of setup to the denser M8 (+6.8 ps in ``checks-8``).

CI on the reinforced grid
-------------------------

``.ci/run`` with an empty ``HOME`` in a clean clone of commit ``7e80590``, alone on the machine
(run ``ci-trial-3``), took 61 minutes and ended ``25 passed, 0 failed, 0 skipped``. Its project
checks on ``top-eco-9``::

    PASS clock-insertion: max 645.3 ps, min 46.5 ps, mean 572.6 ps over 58498 sinks (limit 650 ps, slow)
    PASS port-skew: worst spread 88.3 ps (slow) of 2 corners, limit 120 ps
    PASS flat-timing: worst setup 5.3 ps (slow func), worst hold 11.1 ps (fast func)
    PASS scan-shift: every chain of both levels

The denser M8 over the clock's M7 wires took the worst insertion from 643.2 to 645.3 ps, 4.7 ps
under the cap.
