Clock arrival and boundary hold by partition row
================================================

The core clock leaves the mux at the PLL's north edge, in the south of the spine, and climbs the
spine on the M7 trunk. Each partition row has its own designed branch and each row of the spine
its own subtree. The north pair (X+, X-) is the farthest from the PLL. The figures are read on the
final layouts: the top of ``top-eco-8`` (the ECO of ``top-route-27``, with the AXI divider out of
its scan chain) and the partition of
``port-route-5``.

Run ``risk-figures-2`` is ``make risk-figures`` on these layouts: both levels' netlists and
parasitics timed as one, with the functional constraints at SS and FF and the shift constraints
at FF. Arrivals count from ``u_pll/CLKOUT``, midway between early and late, in ps. A spine
register belongs to the row whose partitions stand nearest to it in height.

Clock arrival
-------------

.. list-table::
   :header-rows: 1

   * - row (west, east)
     - clock pins, SS
     - partition registers, SS, min / mean / max
     - spine registers of the row, SS, min / mean / max (count)
     - partition / spine mean, FF
   * - north (X+, X-)
     - 359.1, 359.6
     - 545.2 / 562.0 / 589.3
     - 581.4 / 597.9 / 606.6 (637)
     - 344.2 / 355.7
   * - second (Y+, Y-)
     - 362.3, 363.0
     - 548.6 / 565.5 / 592.9
     - 589.4 / 595.3 / 608.3 (642)
     - 345.2 / 352.8
   * - third (Z+, Z-)
     - 365.8, 366.5
     - 552.0 / 568.8 / 596.1
     - 582.9 / 608.6 / 643.2 (742)
     - 347.5 / 355.7
   * - south (NIC0, NIC1)
     - 365.7, 367.2
     - 552.0 / 569.2 / 597.0
     - 618.8 / 641.0 / 642.8 (60)
     - 346.5 / 339.1

The AXI divider at the root (46.4 ps at SS) is left out of the spine figures. The project's clock
insertion check on the same layouts (``checks-8``) reads 643.2 ps worst, 6.8 ps under the 650 ps
cap, and a mean of 567.7 ps over 58,498 sinks::

    PASS clock-insertion: max 643.2 ps, min 46.4 ps, mean 567.7 ps over 58498 sinks (limit 650 ps, slow)

The designed branches bring the north pins in 6.1 to 8.1 ps ahead of the NIC row's at SS, so the
farthest row is not the late one. Every partition has about 229.5 ps from its clock pin to its
latest register. The spine's registers of the link rows stand 30 to 40 ps (mean against mean) after the row's
partition registers at SS; the south row's spine registers are the AXI and register block beside
the PLL, on the late AXI tree, where the latest sink of the design stands (``u_regs.ring_q[17]``).

Boundary hold at FF
-------------------

Worst hold slack of any path through a partition pin of the row, in ps, from ``risk-figures-2``.
The flat timer counts the top's port budgets from its own mean arrival; sign-off counts them from
its reference register, and its worst hold of the whole top is +5.0 ps, at FF in shift mode
(``top-slack-17``).

.. list-table::
   :header-rows: 1

   * - row
     - into, func
     - out of, func
     - into, shift
     - out of, shift
   * - north
     - +43.3
     - +36.3
     - +34.6
     - +40.6
   * - second
     - +37.8
     - +35.2
     - +29.1
     - +35.2
   * - third
     - +39.1
     - +28.9
     - +30.4
     - +28.9
   * - south
     - +9.6
     - +47.9
     - +0.9
     - +37.9

The worst path into each row comes from the top's link or NIC ports, which the budgets hold at a
minimum delay of 0 from the mean arrival; out of the rows it is a request into the allocator or
an event counter of the register block. The NIC row is the tight one::

    fast func   into the NIC row   +9.6  nic1_rx_flit[86] -> u_port_nic1/u_rx.in_flit[86]$_DFF_P_/D
    fast shift  into the NIC row   +0.9  nic1_rx_flit[86] -> u_port_nic1/u_rx.in_flit[86]$_DFF_P_/D

Where the limits meet
---------------------

The latest sink is 6.8 ps under the 650 ps cap, and the latest partition register 53.0 ps under
it. The mean, 567.7 ps, lies 82 ps before the 650 ps to which the link adapters and the NIC are
balanced, where the specification's budget derivation allows 40 ps (target 610 ps). The
partitions hold 56,416 of the sinks, so the mean is theirs. Moving the partitions' branches
later by the 42 ps that the target wants would bring their latest registers to about 640 ps,
under the cap, but take about the same from the NIC row's input hold at FF, which keeps +0.9 ps
in shift mode here (flat) and +5.0 ps at sign-off; it would need more hold buffers in the link
gap. That is an estimate from the arrivals above and was not run. The 120 ps port-register skew
does not bind: ``checks-8`` reads 91.4 ps at SS and 20.0 ps at FF over 2,879 port registers.

Not checked: the forwarded clocks at ``clk_net_out`` and ``clk_axi_out``, the arrivals at TT,
and boundary hold at SS in shift mode.
