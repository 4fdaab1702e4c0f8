The top's closure on the rebuilt partition
==========================================

Starting point
--------------

Sign-off's slack check of ``top-route-11`` (run ``top-slack-3``) missed setup by 11.3 ps on the far
NIC row's requests into the allocator and hold by 8.45 ps on the register block's reads of the
root-clocked divider's phase. That layout used a partition netlist synthesized before the last
changes of the partition's constraints, and a clean checkout synthesizes the partition to
26,527 cells, not 26,539. Every run below starts from a clean build of the committed files, so
the partition under the top is the one that a clean checkout makes (its sign-off: record of the
partition's sign-off, run ``port-route-5``).

Runs
----

Figures are the flow's own, at the slow corner: worst setup slack after the clock tree stage
(with repair's 40 ps margin not counted) and after routing, read on the routed parasitics.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - run
     - change
     - tree (ps)
     - routed (ps)
     - worst ends after routing
   * - top-cts-1
     - partitions on designed branches, spine rows trimmed (645/670 ps); allocator held in a region
       at mid-height
     - -45.6
     -
     - 269 of 362 ends from ``u_port_xn`` into the allocator
   * - top-cts-2
     - as top-cts-1, allocator free
     - -83.8
     -
     - NIC0, X- and NIC1 into the allocator
   * - top-cts-3 to 5
     - spine and partitions at 655/665, allocator free, and 660/660 with the region
     - -46.6, -63.2, -24.2
     -
     -
   * - top-route-13
     - region, 660/660, gated branches under 665 ps
     - -42.9
     - -136.5
     - crossbar NIC0 to X+, repeaters kept out of the spine's middle
   * - top-route-14
     - region guides the global placement only; branch count fixed, drivers fixed
     - -47.9
     - -65.1
     - crossbar Y+ to NIC1: 419 um at 1.30 ns/mm against 0.32 ns/mm for the router's best wires
   * - top-route-15
     - as top-route-14, allocator free
     - -101.0
     - -86.8
     - allocator requests
   * - top-route-16
     - allocator free; repair may trade area for speed (tools' hook)
     - -63.4
     - -65.9
     - ``u_clkrst.axi_toggle`` through the counters' clear logic; requests -62.3; crossbar -34.5
   * - top-route-17
     - region guide, repair settings, divider's scan input out of repair
     - -16.9
     - -124.9
     - crossbar Z- to X-: 1.57 ns/mm after routing
   * - top-route-18
     - as top-route-17 at the router's high effort
     -
     - -113.0
     - crossbar
   * - top-route-19
     - as top-route-17 with repair on the global routes
     -
     - stopped
     - global routing overflowed (125,651) after the repair's buffers
   * - top-route-20
     - allocator free, repair settings, phase register (RTL), cells joined to the bands' regions
     - -59.5
     - -50.4
     - crossbar and requests
   * - top-route-21
     - as top-route-20, cells left to legalization
     - -56.6
     - -39.0
     - hints into the partitions -39.0, allocator's own registers -38.7 (326 um routes over 56
       um), ``u_starve.count`` from the AXI registers -35.4
   * - top-route-22
     - as top-route-20 with bare partition branches (pins 30 ps earlier)
     - -64.0
     - -63.9
     -

Diagnosis
---------

The allocator's region shortened the far rows' requests and lengthened the crossbar: with it, the
crossbar's repeaters stood outside the spine's middle and its 340 um wires ran at 1.3 to 1.6
ns/mm after routing, where the estimate at the tree had them close. Without it, the requests of
the far rows stay the worst ends. The router's repair priced area at 1.2% for 1% of the period
by default and stopped on the crossbar with BUFx2 chains; the spine's cells fill under a tenth of
its rows, so the tools' hook prices area at 20%. The reference layout ``top-route-11`` read the
same crossbar at 0.97 ns/mm with 27 ps to spare (read with ``report_failing_paths`` on its own
views).

Two RTL changes after the freeze came out of these runs: the divider feeds only the clock gate
(sign-off's hold miss of ``top-slack-3``), and the phase that the register block reads comes from
a core register (``top-route-16``). Both keep the phase's value in every cycle: a short
simulation of the clock and reset block alone, run outside the bench and not kept in the project,
matched the divider in every cycle after the fourth from all eight start states of the three
toggles, and the same comparison against the divider's inverse mismatched in 253 of 257 cycles.
The bench and sign-off's checks of the design ran on the changed RTL in the whole run of the top.

Final layout
------------

``top-route-21`` was rebuilt in the main build from the committed files and came out the same
to the tenth of a picosecond (-39.0 ps, -1,997.9 ps in all). Sign-off's slack check of it
(``top-slack-4``) read setup -120.9 ps on the scan input of the root-clocked AXI divider, which
chain 17 feeds from ``u_regs.axi_rdata[5]`` on the AXI tree, 112 endpoints in all, and hold
-7.1 ps on the NIC inputs in shift mode. ``make eco-list-top`` wrote its path list into the flow
(``flow/rtr_top/eco_paths.tsv``), and the ECO stage (``top-eco-1``) made 91 setup changes and put
125 hold buffers on the routed database; its incremental route and the layout check found no
violation. Sign-off's slack check of the result (``top-slack-5``):

.. list-table::
   :header-rows: 1

   * - figure
     - top-slack-3 (top-route-11)
     - top-slack-4 (top-route-21)
     - top-slack-5 (top-eco-1)
   * - setup, SS func (ps)
     - -11.3
     - -120.9
     - -68.9
   * - endpoints missing setup
     - 7
     - 112
     - 39
   * - hold, FF (ps)
     - -8.45
     - -7.1
     - +0.2
   * - transition over the limit
     - none
     - 4 pins, 0.3445 ns
     - 4 pins, 0.3445 ns

The worst ends of ``top-slack-5``::

    u_clkrst.axi_div$_DFF_P_  -0.0689   (scan input, from u_regs.axi_rdata[5])
    u_port_xn                 -0.0388   (hint_head[9])
    u_port_yp                 -0.0201
    u_port_yn                 -0.0184
    u_port_xp                 -0.0175

A first ECO that also ran ``repair_design`` for the transition limits buffered 9,587 nets, and its
incremental route was not clean; that step is left off. Holding ``scan_en`` low in sign-off's
functional mode did not take the divider's scan input out of the setup check, and its crossing
check then took the scan inputs for asynchronous ports; the mode stays as it was.

The project's checks on the final layouts (run ``checks-2``): clock insertion 644.8 ps worst and
576.0 ps mean over 58,497 sinks at SS (limit 650 ps); port-register skew 5.0 ps over the 175 AXI
port registers, the only ones that the check found then (after its fix, run ``checks-3``: 73.1 ps
at SS and 35.0 ps at FF over 2,879 port registers of both levels); flat timing setup -83.2 ps and hold +11.1 ps
between registers; SLVT 16.1% in the partition and 29.2% at the top.

What limits the top
-------------------

Three kinds of attempt left the same two misses. Placement (the allocator held, guided or free)
moved the worst ends between the far rows' requests, the hints and the crossbar; the router's
repair pricing and the ECO closed the crossbar, the requests and hold. The hints into the far
partitions and the divider's scan input stand: the first is a path of about 60 um whose launch
is the spine's late clock against the partitions' early one (the spine's registers arrive 30 to
43 ps after the partitions' in each row), the second a scan connection from a register on the AXI
tree into a flop at the tree's root, 600 ps earlier, which only the chain's order can shorten.

Whole sign-off run
------------------

The whole run of the top with ``--record`` on ``top-eco-1`` took four starts. The first, with the
functional mode holding ``scan_en`` low, was stopped when its crossing check failed on the scan
inputs, and the mode was set back. The second and third, at ``-j 8``, lost a compile each to the
kernel's out-of-memory killer: the bench's compile while the project's checks and the hand-off ran
beside it, and, with the run alone on the machine, the coverage compile, which ran beside the
bench's compile (about 19 GB each) and the DRC deck (13 GB) on the machine's 47 GB. The fourth,
``top-signoff-1``, ran at ``-j 4`` and was stopped unfinished at the end of the working time,
after 110 minutes: lock, placement, size, structure, design, grid, crossings, LVS, equivalence
and power had passed (LVS traced the metal to the cells' and the partitions' pins, equivalence
compared with ``scan_en`` at 0); slack, electrical and the rest had not reported. No row of the
top stands in ``runs/signoff.csv``, and ``signoff/pending`` says so. Sign-off's slack and
electrical checks of the same layout (``top-slack-5``) give its timing, and the IR drop of the
top was last measured on an earlier layout (``top-ir-2``). A whole run of the top wants the
machine to itself at ``-j 4``, for about three hours or more.

Clean-clone rebuild and its ECO
-------------------------------

The build that held ``top-route-21`` and ``top-eco-2`` was lost with its machine, and a clean clone
of commit ``40ebb9e`` built every level again (``top-route-23``). The partition came out as in
``port-route-5`` (26,527 cells), but the top did not: it synthesized to 31,038 cells and its
routed layout reads -26.6 ps (-454.3 ps in all) in the flow's report, against -39.0 ps for
``top-route-21``, and the path list of ``top-slack-4`` named a net (``_44934_/A``) that the new
netlist lacks, so the ECO stopped at once, as it should. The likely cause is the rule that does
not start the top's synthesis again when the partition's views are newer: the lost build's top
netlist was probably synthesized from an earlier partition view. It was not proven, since the lost
build cannot be compared. ``top-eco-2`` and the figures of ``top-slack-6`` and ``checks-4`` therefore
describe a layout that the committed files no longer make.

Sign-off's slack and electrical checks of ``top-route-23`` (``top-slack-7``, ``-j 8``, 4 minutes)
and of its ECO (``top-eco-3``, with the path list regenerated from ``top-slack-7``):

.. list-table::
   :header-rows: 1

   * - figure
     - top-slack-7 (top-route-23)
     - top-slack-8 (top-eco-3)
   * - setup, SS func (ps)
     - -75.6 (divider's scan input)
     - -26.7 (same end), 1 endpoint
   * - hold, FF func and shift (ps)
     - -32.4 (``u_regs.starve_hi`` into ``u_starve``), 46 and 147 endpoints
     - met
   * - output hold, FF shift (ps)
     - -12.6 (``axi_rdata``), 17 endpoints
     - -13.4, 18 endpoints
   * - transition over the limit
     - 4 pins, 0.3473 ns
     - none (electrical passes)

The ECO put 306 hold buffers on the starvation detector's counters and elsewhere, swapped the
divider's flop to SLVT and sized the buffer before its scan input; its incremental route and the
layout check found no violation, SLVT rose to 27.3%. Two ends stand. The divider's scan input is
fed from ``u_regs.axi_rdata[11]``, launched on the AXI tree at 660 ps and captured at the root at
840 ps, with 139 ps of clock-to-output; the ECO could not speed that register, because its output
``axi_rdata[11]`` misses hold in shift mode and the ECO's hold guard bars any change that makes a
missed hold worse. The output holds are ports, which the ECO mends only when the path list names
them, and sign-off's report lists the five worst hold paths of each view, all of them inside the
spine in ``top-slack-7``. A second ECO with a list from both reports, and a scan order that feeds
the divider from an AXI register near it with a light load, are the next steps; neither was run.

The whole run of the top was not started on this layout: it takes about three hours or more at
``-j 4``, which the working time did not leave. The project's checks (``make checks``) were not run
on ``top-eco-3`` either.

The divider's scan feeder and scan flops that repair may size
-------------------------------------------------------------

Sign-off leaves ``scan_en`` free in the functional mode, so the AXI divider's scan input, clocked
at the root, is timed at the core period from a register on the AXI tree: about 110 ps remain for
that register's clock to output and the wire. The flow had kept that input out of repair with a
setup exception written for a mode that holds ``scan_en`` low, which sign-off no longer uses. Two
changes address the cause: the scan stitching moves the light-load AXI flop nearest the root to
just ahead of the divider in the chain and, in the layout, beside the root (synchronizer stages
excluded, so that each synchronizer's stages stay together); and the exception is gone, so the
flow's repair works on that input like on any other.

The first layouts with a moved feeder missed setup elsewhere, by up to 95 ps, on spine registers
that one-times scan flops launch across long wires (366 of the 431 ends of ``top-slack-10`` start at
``u_swalloc.body_taken_q[54]``, a flop with 281 ps of output slew). Synthesis bars scan flops so
that its flops have scan twins, and the flow kept that bar, so repair could buffer such a net
but never size its flop. The repair after the clock tree and after global routing may now size
scan flops to x2, x3 and x4 (``TOP_REPAIR_FLOP_CELLS``); ``top-route-27`` has 1,091 of them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow's setup (ps), WNS / TNS
     - sign-off (ps)
   * - top-route-24, top-slack-9
     - feeder nearest the divider's placed spot, 75 um from the root
     - -78.0 / -7,250.8
     - setup -82.6 (divider's scan input), hold -27.0, output hold -10.7, 2 pins over transition
   * - top-route-25, top-slack-10
     - feeder moved beside the root (a synchronizer's second stage, 73 um from its first)
     - -95.3 / -11,163.7
     - divider's scan input +38.3; setup -92.4, 431 ends; hold -18.1; 9 pins over transition
   * - top-route-26 (no sign-off run)
     - as top-route-25, with scan flops sizeable by repair
     - -61.7 / -7,181.2
     - 
   * - top-route-27, top-slack-11
     - both, synchronizer stages kept out of the feeder choice
     - +6.8 / 0
     - setup +9.4, hold +5.0; 6 pins on the ``test_mode`` net at 0.381 ns, limit 0.32 ns
   * - top-eco-4, top-slack-12
     - ECO with the list of top-slack-11
     - +6.8 / 0
     - slack and electrical pass: setup +9.4 (SS func), hold +5.0 (FF shift)

The ``test_mode`` net is held constant in both modes, so the flow's repair leaves it, and the
placement script sizes its inverter once and keeps it from later sizing. The ECO may now size
such a driver when the list names its net, but no stronger inverter lowered the transition at the
far pins, which is mostly the wire's; so the ECO puts a buffer beside the driver for each group of
listed pins, one for the five gates west of the PLL and one for the clock mux's select, and the
routed result passes. The path list now comes from sign-off's table of every endpoint's slack,
which names every end under the margin (3 ps), not only the five worst paths of each view.

The project's checks on ``top-eco-4`` and ``port-route-5`` (``checks-5``) all pass: clock insertion
643.4 ps worst and 567.8 ps mean over 58,498 sinks at SS; port-register skew 91.4 ps at SS and
19.9 ps at FF; flat timing +6.8 ps setup (slow func) and +11.1 ps hold (fast shift) between
registers, boundary paths +7.3 ps setup and +1.9 ps hold; scan shift and X after reset pass; SLVT
16.1% in the partition and 29.0% at the top. The flat check also times the top's ports against
its own mean clock arrival and reads the AXI inputs' hold in slow shift at -34.2 ps; sign-off
judges the ports, against its reference register, and passes them, so the flat figure there is
reported, not judged, and the ECO list was taken from sign-off's table alone.

Whole sign-off run on top-eco-4
-------------------------------

``signoff run signoff/rtr_top.toml -j 4 --record`` on ``top-eco-4`` (``top-signoff-2``, commit
``7c48c4f``) ran alone on the machine for 2 hours 12 minutes and ended in SIGNOFF FAIL: 27
checks passed, among them bench, coverage, mutants, gate-level simulation, equivalence, LVS, DRC
on 308 windows, IR, slack and electrical; two failed::

    FAIL  clocks       9 of 10 items passed, 6232 s
            fail port_skew/shift/SS/clk_test: 0.57078 ns (at most 0.5), u_clkrst.axi_div$_DFF_P_/CLK
            at 0.1798, mean 0.7506; 1 of 2078 port registers over
    FAIL  levels       0 of 1 items passed, 0 s
            fail rtr_port: no run of its own has judged this GDS; see 'signoff help levels'

The first is the AXI divider as the last flop of scan chain 17: it drives ``scan_out[17]``, so
it counts as a port register, and it is clocked at the root, 571 ps before the test clock's mean
arrival, where sign-off allows 500 ps. No place in a chain suits a flop clocked 600 ps ahead of
every other: last, it is a port register; anywhere else, the next flop would see that skew as
hold. The fix is to leave the divider out of the chains, as the reset synchronizers are; in shift mode the
clock gate that it enables is held open, so a chain does not need it. The second is the build:
the machine had been reset, and the partition's own whole run had judged the GDS of an earlier
build (``port-route-5``), not the one rebuilt here, so the partition's whole run was started
again on it. The run wrote its 20 figures to ``runs/signoff.csv``; IR drop at the top is 1.81%
on VDD, 1.75% on VSS and 1.23% on VDDA.

The divider out of the chains, tried
------------------------------------

With the divider left out of the chains (and the feeder's move dropped with it) the top was laid
out again (``top-route-28``). It came out with the crossbar's repeaters too weak again: -46.6 ps
in the flow's report, and in sign-off (``top-slack-13``) -41.1 ps on 166 setup ends from NIC0 to
X+, -11.5 ps of hold on 382 link inputs at FF in shift mode and the same ``test_mode`` net over
its transition limit. The ECO with that list (``top-eco-5``) left -10.0 ps on 12 crossbar ends
(``top-slack-14``): it had aimed at +3.1 ps, and its incremental route took 13 ps back. With the
ECO aiming at 15 ps (``top-eco-6``, 540 setup changes, 683 hold buffers, SLVT 20.3%) sign-off's
slack and electrical checks pass (``top-slack-15``: setup +5.6 ps, hold +3.0 ps), but the
project's checks do not (``checks-6``): the latest clock sink, ``u_regs.ring_core[15]``, arrives
at 675.6 ps against the 650 ps limit, and flat timing misses setup by 4.7 ps at the partitions'
boundary. That layout was therefore not adopted, and the handed-over top stays ``top-eco-4``, on
which every project check passes and sign-off's clocks check misses as above; the settings of
these runs were not kept. The clock tree of the new placement was not examined further for lack
of time: why the register block's core registers land 32 ps later than on ``top-route-27`` is the
first question for the next attempt, which keeps the divider out of the chains.

The partition's rerun on this build (``port-signoff-6``) passed 27 checks, but the kernel killed
the compile of its coverage check for memory while the runs above went on beside it; it was
started again alone (``port-signoff-7``) and ended in SIGNOFF PASS after 51 minutes, so the
top's levels item waits only for the top's next whole run.

The divider out of its chain by the ECO
---------------------------------------

The third attempt keeps the layout that closed (``top-route-27``) and takes the divider out of
chain 17 in the ECO stage on the routed database (``ECO_SCAN_BYPASS``), so that neither the
placement nor the clock tree is made anew. What the divider's output fed in the chain, the buffer
of ``scan_out[17]``, now reads the net of the divider's scan input, which its feeder beside the
root drives; the divider's scan input reads its data net, its own inverted output, so that it
toggles in shift as in function; and its scan enable is held low by a tie cell beside it
(``ECO_SCAN_TIE``). The tie is needed: with only the first two changes (``top-eco-7``) sign-off
still counted the divider as a port register, through ``scan_en`` at its scan enable, and read
the same 0.571 ns (``top-slack-16``)::

    OPEN  clocks       9 of 10 items passed, 2964 s
            fail port_skew/shift/SS/clk_test: 0.57077 ns (at most 0.5), u_clkrst.axi_div$_DFF_P_/CLK
            at 0.1798, mean 0.7506; 1 of 2078 port registers over

With the tie (``top-eco-8``) the ECO routed 8 nets again and placed 3 cells (the tie and the two
transition buffers of ``top-eco-4``); the detailed route and the layout check found no
violation. The rest of the layout is that of ``top-eco-4``: the ECO's own timing reads the same
figures before and after, and the project's checks (``checks-8``) move by 0.2 ps at most, since
the router also moved some wires near the clock root::

    PASS clock-insertion: max 643.2 ps, min 46.4 ps, mean 567.7 ps over 58498 sinks (limit 650 ps, slow)
    PASS port-skew: worst spread 91.4 ps (slow) of 2 corners, limit 120 ps
    PASS flat-timing: worst setup 6.8 ps (slow func), worst hold 11.1 ps (fast func)
    PASS scan-shift: top, 18 chains, 58397 of 58398 scan flops shifted, 1 left out by name, 4 flops
         without scan, chain lengths 1038 to 3520, parity as the lengths give

The scan shift check now takes the flops that belong in no chain by name (the divider) and fails
where such a flop is still chained; its case shows it failing on a chained flop named so.
Boundary hold at the top's ports in fast shift mode reads +0.9 ps in the flat check (``checks-8``)
against +1.9 ps on ``top-eco-4`` (``checks-5``), on a NIC1 input whose external delay counts from
the mean arrival.

Sign-off's slack, electrical and clocks checks on ``top-eco-8`` (``top-slack-17``, at ``-j 4``)
all pass; the divider is no longer a port register, and the slack figures are those of
``top-eco-4``::

    PASS  slack        42 of 42 items passed, 393 s
    PASS  electrical   13 of 13 items passed, 393 s
    PASS  clocks       10 of 10 items passed, 3139 s
    figures: period_ns=6.4 setup_slack_ns=0.009429 hold_slack_ns=0.00497

``make handoff`` and its view check pass on the new layout (``handoff-2``), and ``make
risk-figures`` gives the risk records' figures on it (``risk-figures-2``): every figure within
1 ps of ``risk-figures-1``, but the flat timer's port paths, whose reference register moved with
the mean arrival (the NIC1 input's hold in shift mode +0.9 ps, ``nic1_tx_vc`` +13.7 ps).

A first ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``6938ce4``
(``clean-signoff-1``) rebuilt both levels to the same final DEFs, but the kernel killed the
partition's coverage compile for memory (20 GB resident) while the layout views, the risk
figures and the clocks check above ran beside it in the working tree; the partition's run
ended in SIGNOFF FAIL with 26 checks passed, and ``make signoff`` stopped before the top's run.
It was started again on a fresh clone with nothing else on the machine.

Whole sign-off from a clean clone
---------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_PORT_CORES=8`` on a fresh clone of commit
``6938ce4`` (``clean-signoff-2``), alone on the machine, rebuilt both levels to GDS, gave the
same final DEFs as the working tree, and ran the partition's whole run at ``-j 8`` and then the
top's at ``-j 4``, each with ``--record``. The partition ends in SIGNOFF PASS (27 checks, 37
minutes)::

    SIGNOFF PASS rtr_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top passes every check but one, ``ir``::

    PASS  power        4 of 4 items passed, 4091 s
            note: each rtr_port counts with the 67.22 mW of its own run
    FAIL  ir           1 of 3 items passed, 4501 s
            fail drop/VDD: 9.9973 % (at most 2), 70 mV at u_port_nic0 (59.184, 58.473)
            fail drop/VSS: 8.335 % (at most 2), 58.3 mV at u_port_xp (59.184, 421.545)
    PASS  clocks       10 of 10 items passed, 5938 s

The drop is new, and so is its load. With the partition's own run now on the same GDS, sign-off
counts each partition with the 67.22 mW of that run, 538 mW of the top's 590 mW; ``top-signoff-2``,
where that run was missing, took the partitions at 0 W and read 1.81% on 52 mW. The drop solver's
current files show how the partitions' current reaches them: each partition takes its 96 mA
through 84 vias from four M7 columns (15.6, 33.7, 31.5 and 15.2 mA), and all of it then flows
along the partition's M6 pin straps to their middles, where the solver sinks a block's current;
the strap segments next to the middle carry about 3 mA each, some 40 mV on the straps alone.
The partition draws that current through its own M5 straps all along the straps, so this part
is the solver's lumping of the block more than the layout. The rest is not: the spine's own cells
read up to 2.3% (0.684 V at the die's north edge) on the top's M7 to M9 grid and 40 um bump
array, which the earlier whole runs judged against the spine's load alone. A grid that carries the whole load
(wider or denser M8 and M9 straps, which carry no signals, and more points under each bump) is
the fix; it changes the floorplan stage and so the whole top flow, and it was not started in
this session. Both items stand in ``signoff/pending``.

The top's run took 2 hours 19 minutes and ended::

    PASS  mutants      2 of 2 items passed, 7321 s
    PASS  drc          3 of 3 items passed, 8315 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rtr_top (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's checks that ``make signoff`` runs last all pass on the clone, with the figures of
``checks-8``. The whole ``make signoff`` took 3 hours 2 minutes (10,896 s). Both runs wrote their
figures to ``runs/signoff.csv``: the partition's equal those of ``port-signoff-7``; the top's power
is now 595.7 mW, with the partitions.
