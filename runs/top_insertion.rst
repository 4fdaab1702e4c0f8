The top's clock insertion and flat timing on the mended partition
=================================================================

The top laid out again on the partition with the pass-over turns (``top-eco-35``, record of the
pass-over turns) missed two of the project's checks (``checks-12``): the clock insertion delay
reached 664.8 ps against the limit of 650 ps, and flat timing across both levels missed setup by
5.5 ps on crossbar paths from the NIC partitions to the X partitions. The partition's layout
(``port-eco-3``) and the RTL stay as they are; the mends are on the routed top.

Cause
-----

The insertion delay of ``checks-12`` by partition row, at the slow corner, midway between early
and late arrival (ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - clock pin
     - latest sink
   * - NIC0, NIC1
     - 410.6, 412.7
     - 651.5, 653.9 (the partitions' SRAM clocks)
   * - Z+, Z-
     - 405.3, 406.7
     - 645.9, 647.6
   * - X and Y rows
     - 392.9 to 394.9
     - 633.4 to 636.1
   * - spine
     - -
     - 664.8 (``u_regs.node_core[6]`` to ``[11]``)

Each partition reaches its SRAM clocks 241 ps after its pin, so the pins must stay under about
409 ps. The two rows nearest the trunk's foot, NIC and Z, have the longest wires from their
branch's delay cell (``BUFx4``, SLVT) to the two pin drivers: 82 to 87 ps of transition at the
NIC drivers and 67 to 71 ps at the Z drivers, against 56 to 66 ps in the X and Y rows. That put
their pins 12 to 20 ps after the others', and the NIC partitions' SRAMs over the limit.

The six registers of the register block hang on a clock gate behind a ``BUFx4`` (LVT) that row 0's
tap wire feeds with 118 ps of transition, and a ``BUFx8`` (LVT) after the gate: 80 ps in the first
buffer, 664.8 ps at the registers.

The flat misses were the crossbar's longest paths, between the south rows (NIC, Z) and the north
row (X). The NIC pins lagged the X pins by 18 ps, which those paths lost in the NIC-to-X direction
and gained in the other, where 3 to 8 ps more slack stood.

Mend
----

A clock stage on the routed top (``flow/rtr_top/clock_eco.tcl``, ``ECO_CLOCK_CELLS``) gives the
named clock cells other masters ahead of the timing ECO, which then starts from its layout: the
NIC and Z rows' delay cells become ``BUFx4f`` (SLVT), the two buffers and the gate of the six
registers their SLVT twins, and the gate of ``u_regs.node_core[12]`` to ``[17]``, the next latest
branch of row 0, its SLVT twin. A Vt twin keeps its wires; only the delay cells' nets are routed
again. The timing ECO's path list is then corrected from flat timing and sign-off's slack of each
result, as for ``top-eco-35``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - run
     - change
     - clock insertion (max, mean)
     - flat setup, slow func
   * - top-eco-36
     - first form of the clock stage: the buffer ahead of the registers' gate sized to ``BUFx6f``
       (SLVT), which routed row 0's tap wire again; list of ``top-eco-35``
     - 658.4 ps at ``u_regs.node_core[13]``, 608.4 ps (``checks-13``): all 18 loads of the
       rerouted tap wire 12 ps later
     - not run
   * - top-eco-37
     - Vt twins on that branch, the wire kept; list of ``top-eco-35``
     - 646.8 ps at NIC1's SRAMs, 608.8 ps (``checks-14``)
     - -14.6 ps, X- to NIC1
   * - top-eco-38
     - list corrected by the flat timing of ``top-eco-37`` and ``top-slack-41``
     - 647.2 ps, 608.1 ps (``checks-15``)
     - -2.4 ps, X- to NIC1; sign-off's slack +5.1 ps setup, +2.6 ps hold (``top-slack-42``)
   * - top-eco-39
     - list corrected again by ``top-slack-42`` and the flat timing of ``top-eco-38``
     - 646.3 ps, 607.6 ps (``checks-16``)
     - -5.7 ps, X- to NIC1; sign-off's slack +3.3 ps, +3.3 ps (``top-slack-43``)
   * - top-eco-40
     - list corrected by ``top-slack-43`` and the flat timing of ``top-eco-39`` with a setup margin
       of 6 ps (hold ends at 3 ps), and the loads of drivers over 70 ps of transition on the
       failing flat paths listed for transition
     - 648.8 ps at NIC1's SRAM clocks, 610.4 ps (``checks-17``)
     - **+1.2 ps** (Y- to Z-), hold +7.2 ps; sign-off's slack +3.8 ps setup, +3.5 ps hold
       (``top-slack-44``)

The end that stayed worst from ``top-eco-37`` to ``top-eco-39``, X- into NIC1 on bit 181, shows why
the list alone did not converge. In each of those runs the ECO's first choice on that path was to
size ``rebuffer6511`` from ``BUFx2`` to ``BUFx10`` (SLVT), which its own estimate before routing
put at 37 ps of gain, above any aim. Once legalized and routed, its own timing read the end at
7.5 ps (``top-eco-38``) and 5.1 ps (``top-eco-39``), against 6.5 ps before, because the larger
input loads the ``BUFx2`` ahead of it, which then drove 28 fF with 127 ps of transition. Lowering
the end's listed slack raised the aim but not the choice. Listing the slow drivers' loads for
transition makes the ECO size those drivers as well; with it, and the margin of 6 ps against ends that move from one
routing to the next (an unlisted end, ``u_port_xp/xi_flit[191]``, went from +1.7 to -10.0 ps in
the ECO's own timing between ``top-eco-37`` and ``top-eco-38``), flat timing passed.

On ``top-eco-40`` the project's checks all pass (``checks-17``): clock insertion 648.8 ps at
NIC1's SRAM clocks, 646.3 ps in the spine (``u_regs.ring_core``), 610.4 ps in the mean;
port-register skew 42.1 ps (SS) and 60.9 ps (FF); flat timing setup +1.2 ps (slow func), hold
+7.2 ps (fast func); scan shift of every chain, X-propagation, Vt mix (17.6% and 21.8% SLVT) and
the feed points. The ECO made 646 setup changes, 13 transition changes and 996 hold buffers, its
routing and layout check clean. The partitions' pins sit 2.5 to 3.8 ps later than on
``top-eco-39`` (NIC1 407.5 against 405.0 ps, X+ 397.7 against 393.9 ps) with the same clock
stage, which the ECO's routing gives, so the insertion delay keeps 1.2 ps under its limit.

Sign-off
--------

The partition's whole run (``port-signoff-15``, commit ``c879e7b``, 80 minutes at ``-j 5``) and
then the top's on ``top-eco-40`` (``top-signoff-10``, commit ``82f5487``, 130 minutes at
``-j 8``) end in SIGNOFF PASS, the top's ``levels`` check reading the partition's run. The top's
excerpt::

    PASS  slack        42 of 42 items passed, 378 s
    PASS  ir           3 of 3 items passed, 4582 s
    PASS  drc          3 of 3 items passed, 6813 s
    PASS  mutants      2 of 2 items passed, 7037 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rtr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack +3.8 ps, hold +3.5 ps, 609.7 mW on the workload run, static drop VDD 1.55%, VSS
1.60%, VDDA 1.23%. The hand-off of these layouts passes its checks (``handoff-7``).
