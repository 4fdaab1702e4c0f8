Function at the ports: the mends and their layouts
==================================================

Cause and mend
--------------

Five faults at the router's ports broke rules of the interface and the specification on legal
input. Each is mended at its cause, and each has a bench case that fails on the RTL before the
mend (commit ``7236964``) and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause and mend
     - bench case, before the mend
   * - packets lost at a partner's ready fall
     - Heads granted in the three cycles before the allocator saw the registered ready fall met
       ready low at the output stage and were discarded after their buffer entries and credits
       had been freed. The output stage now holds such flits in a three-entry queue, sends them
       first once the allowance is loaded and ages held heads; ``cr_ready`` stays low while the
       queue holds a flit and one cycle after, and nothing is granted while it is low.
     - resets run, ready_fall_xp and ready_fall_nic0 at T = 3, 4 and 5: "FAIL packet lost
       (credit returned in cycle 6, head never taken on the output)"; in random traffic "packet
       of port 6 VC 0 seq 24 for output 2 lost"
   * - a VC starved behind two refused outputs
     - Only the output of the last loss was passed over, in the one replay, so two refusals
       alternated. Each port now keeps a pass-over set of refused outputs, left by an output as
       soon as the allocator reports it idle (``hint_idle``), cleared 16 cycles after the last
       loss, and set aside when no other VC is ready.
     - passover run, two_refused: "FAIL Y- sent no flit to Z+ in cycles 20 to 200";
       two_refused_credit: "gap of 19 cycles"
   * - STATUS[2] low in the first read after an AXI reset
     - The lock synchronizer on the AXI clock was cleared by the AXI reset. It has no reset now.
     - resets run, status_axi_reset for resets of 2 to 5 cycles: "first read 0x00000000,
       expected 0x00000004"
   * - the starvation counter kept counting across a dip to ``STARVE_HI``
     - The counter was cleared only below ``STARVE_LO``. It is cleared at or below ``STARVE_HI``.
     - throttle run, starve_dip: "throttle on 84 cycles after STARVE_HI was 99 again, expected
       290 to 315"
   * - a wrong age after a wait past 131,072 cycles
     - The record behind the front one took its age from a 17-bit birth cycle that wraps. A sweep
       now marks records of age 65,536 or more as old, and an old record leaves at 65,535.
     - age run (new): "head 1 (age 65000): FAIL left with age 438 after 66509 cycles"

The pass-over set took three forms. The first, without the idle hint, kept an output in the set
after it had fallen idle; a design review of the change showed X+ idle for 6 cycles while NIC0
held a grantable head for it (bench case idle_output, 8 cycles in idle_output_four), and the
protocol model with three outputs showed 5. The second cleared the set whenever a selection found
nothing, which wasted that cycle and then retried the refused outputs in age order. In the form
built, the passed-over VCs are selected when no other VC is ready. Keeping the set without that
fallback left the order run's age-order case with a gap on Z-.

The hold queue added 980 flops and about 480 um2 of cells to each partition. The outline sized
from the synthesized area grew to 115.776 um (``port-route-6``), which no longer fit the top's
floorplan (FLW-0913, 130 pins between 123.12 and 126.08 um on M5) and broke the partition's die
area goal. The outline is now frozen at the planned 103.68 x 111.24 um.

Bench
-----

``make sim-verilator`` on commit ``f0ae96b``: all twelve runs pass in 28.4 s. Latency 7 cycles,
credit return 6 cycles, 3,200 Gb/s on the permutation and on the X+ turn with eight interleaved
VCs, 3,195 Gb/s where eight interleaved VCs meet four, 2,012 Gb/s under uniform traffic (1,878
before the mends).

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - what
     - result
   * - port-route-6
     - hold queue, outline from the synthesized area
     - 115.776 um wide, 67.0%; the top's floorplan fails
   * - port-route-7
     - outline frozen at 103.68 um
     - 75.3%, routing clean; sign-off's slack passes (port-slack-1)
   * - top-route-31
     - the top on port-route-7
     - before its ECO setup -52.5 ps (slow), hold -52.6 ps (fast shift); stopped for the idle
       hint
   * - port-route-8, port-eco-1
     - idle hint pins; ECO of three request outputs
     - 74.3%; one end 3.2 ps short in sign-off's slack (port-slack-2), then passing
       (port-slack-3)
   * - top-route-32
     - the top on port-eco-1
     - before its ECO setup -65.4 ps, hold -25.2 ps; stopped for the fallback selection
   * - port-route-9, port-eco-2
     - fallback selection; ECO with 20 ends within 5 ps of sign-off's slack
     - 75.2%, routing clean; three ends up to 1.3 ps short after an ECO with the older list
       (port-slack-4), every corner passing after this one (port-slack-5)
   * - top-route-33, top-eco-10
     - the top on port-eco-2; ECO with no listed path
     - before the ECO setup -126.8 ps (slow), hold -29.9 ps (fast shift); after it, in sign-off's
       slack, 36 ends miss by 175 ps in all, worst -39.3 ps (top-slack-19)
   * - top-eco-11
     - ECO of top-route-33 with the 72 ends of top-slack-19 within 3 ps
     - routing clean; 24 ends miss by 151 ps in all, worst -40.5 ps (top-slack-20)

The worst remaining ends were the two paths from the idle hint's register copy of the X+ and X-
row to those partitions, 40.5 and 39.8 ps short. The register's data came from the allocator's
winners, late in the cycle, so it stood near the allocator, and its output then crossed to the row
through four buffers (136 ps). Each partition needs the hint 333 ps before its clock, because the
hint passes the fallback selection before the arbiter of the VCs. The other misses lay on the
allocator's body views (``body_idle_q``, up to 13 ps), which the ECO could not mend by sizing. The
idle hint is now taken from the allocator's requests instead of its winners, one arbitration stage
earlier and equal in function, so that each copy can stand by its row.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - what
     - result
   * - top-route-34, top-eco-12
     - the idle hint from the requests; ECO with the list of top-slack-20
     - before the ECO setup -41.4 ps; after it 3 setup ends up to 6.1 ps short and 15 AXI read
       data outputs up to 10.0 ps short of hold in fast shift mode (top-slack-21)
   * - top-eco-13
     - ECO with the 47 ends of top-slack-21; a hold buffer for an output port now goes ahead of
       the port's own buffer, where the stage had stopped (RSZ-3003)
     - 2 setup ends up to 1.6 ps short; electrical passes (top-slack-22)
   * - top-eco-14
     - ECO with the 164 ends of top-slack-22 and top-slack-21
     - sign-off's timing group passes: setup +0.1 ps at SS in func mode, hold +1.1 ps at FF in
       shift mode (top-slack-23)

The project's checks on ``top-eco-14`` and ``port-eco-2`` (``checks-9``) pass but for flat timing,
which misses setup by 19.6 ps in slow func mode on the crossbar into the X- partition's input
register (792.8 ps negative in all); hold is +7.6 ps. Not run on these layouts: a whole sign-off
run of the top, the hand-off's checks and the records of the mission's risks. The top's
DRC, LVS and function checks are therefore not judged on ``top-eco-14``.

Sign-off
--------

The partition's whole run ``port-signoff-8`` (commit ``d43d411``, 96 minutes at ``-j 4``) passes 28
checks: SIGNOFF PASS, setup +2.8 ps, hold +7.3 ps, drop 0.59% at 68.7 mW, bench, coverage, mutants
and both gate-level simulations among them. Three earlier whole runs on the mended RTL failed
before it: the sign-off simulator rejected a decrement inside the age run's loop condition, two
compiles were killed for memory while the top's ECO ran beside them, and the mutants' simulator,
which reads the RTL through Yosys, saw the ready-fall cases' samples a cycle apart until they were
taken mid-cycle. Three mutants survive within the bars: two in the sweep of the head records and
one in the bound of the committed slot's read.

On ``top-eco-14`` sign-off's power and drop checks, with each partition at the 68.7 mW of its own
run, read 606 mW in all and a drop of VDD 1.54% (10.8 mV at ``u_port_xn``), VSS 1.59% (11.2 mV at
``u_port_xp``) and VDDA 1.23%, all within the 2% of the top (``top-ir-1``). No whole run of the top
was made on ``top-eco-14``.
