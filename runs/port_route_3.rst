Partition timing margins
========================

Rebuilt from a clean checkout, the partition's flow report read -19.5 ps of setup at the slow
corner (``u_vcsel.s_age[3][2]`` to ``u_vcsel.req_entry[2]``), where the record of
``port-route-2`` gave +4.3 ps. Sign-off's slack check on that same layout (``port-margin-0``)
gave +4.3 ps of setup and +3.9 ps of hold, so the layout had not changed: the report timed the
routed database with placement estimates. It now reads the routed parasitics per corner. It
still reads output paths about 30 ps worse than sign-off, because it captures against the early
latency of the register that the budgets count from.

The runs below are sign-off's slack check (``func`` unless named, ps).

====================== ================================================ ======================= ====================== ==========
Run                    Change                                           Setup SS / TT / FF      Hold SS / TT / FF      Shift hold
====================== ================================================ ======================= ====================== ==========
``port-margin-0``      none                                             +4.3 / +48.6 / +65.6    15.3 / 8.9 / 3.9       3.9
``port-margin-1``      link inputs -80 ps minimum; 20 fF on the spine   +0.4 / +44.8 / +64.9    23.2 / 17.4 / 0.2      9.4
                       outputs; report from routed parasitics
``port-margin-2``      repair after global route (SLVT on late paths,   +7.4 / +45.9 / +66.4    22.9 / 18.0 / 7.4      10.3
                       SLVT hold buffers where the slow corner has
                       room)
``port-margin-3``      hold margin 12 ps                                +6.1 / +45.1 / +65.6    23.1 / 19.4 / 8.1      10.5
``port-margin-4``      hold room 32 ps                                  +8.2 / +44.9 / +66.3    22.6 / 19.5 / 8.0      11.8
====================== ================================================ ======================= ====================== ==========

``port-margin-4`` also passed electrical (13 of 13), clocks (10 of 10), sdc, constrained,
exceptions and routing. It had 40,995 cells with taps, 5,920.7 um\ :sup:`2` of cells, 68.7%
utilization and 22.0% SLVT. Its IR check was stopped while it built the gate-level bench, so the
drop was not measured there.

The minimum delay of -80 ps on the link inputs padded their hold inside the partition, for
the top's fast corner, where the inputs arrive up to 70 ps before the partition's mean clock
arrival (``top-route-2``). On the routed top (``top-route-9``) hold then passed by 10.4 ps, but
the NIC inputs missed setup by 90.8 ps at the slow corner (``nic0_rx_flit[11]``), and the link
inputs by 22.8 ps: the padding had taken about 210 ps at the slow corner. The partition's clock
arrives about 40 ps earlier than the spine's mean at the slow corner and about 70 ps later at
the fast one, so padding for the fast corner costs twice at the slow one. The minimum went back
to 0, and the top pads these inputs in the rows of its link gaps instead, at a hold margin of
35 ps.

The M5 straps were brought from a 5.4 um to a 3.6 um pitch, because the drop of
``port-route-2`` (0.996% against 1%) left no room for the power that the repair adds.

The whole sign-off of the partition with these settings and the 3.6 um M5 pitch (run
``port-route-4``, recorded with ``--record``)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rtr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +9.6 ps and hold +10.4 ps, 67.5 mW, and a static drop of 0.56% on VDD and 0.55% on VSS
against the partition's 1%. An earlier whole run of the same layout passed the same 27 checks
and failed only the record item, because the pending list still named it.
