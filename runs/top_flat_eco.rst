ECO of the top aimed at flat timing
===================================

Cause
-----

On ``top-eco-14`` sign-off's timing of the top, which times each partition by its Liberty view,
passed (setup +0.1 ps, ``top-slack-23``), while the project's flat timing of both levels missed
setup by 19.6 ps at the slow corner, 792.8 ps negative in all (``checks-9``). Every miss was a
crossbar path from one partition's output register into another's input register, 137 of them
into the X+ and X- partitions, whose routes from the spine are the longest.

The two readings differ inside the capturing partition. Its Liberty view gives the inner clock
tree and input buffer at a crossbar pin as one setup value, which the timer takes as it stands,
while flat timing derates the inner clock tree (about 170 ps) early by the 5% OCV and reads the
input buffer and the partition's own hold buffers at their routed loads. On the worst end the
flat reading was 10 to 25 ps below sign-off's. Both readings are targets: the
partition and the top pass sign-off, and flat timing across both levels meets the same setup
and hold targets.

Mend
----

The ECO stage took flat ends in its path list. A flat path that ends inside a partition is listed
at the partition's pin where it enters, found from the partition's netlist (``make eco-list-top``
with ``TOP_ECO_BOUNDARY``), and the top's ports, whose budgets the flat check leaves to sign-off,
are left out. Each ECO starts from the routed ``top-route-34`` and aims each listed end at its own
reading plus the margin less the listed slack, so a flat slack taken on an ECO's result gives the
wrong aim; two changes followed from that. The flat ends of ``top-route-34`` itself were listed,
so that aim and reading refer to one layout, and from ``top-eco-18`` on each list keeps the last
and lowers every end that the last layout still reads under the 3 ps margin by its shortfall
(``--correct``), so that the next ECO aims further by what the last fell short. The loss between
the ECO's estimate and the routed result was up to 37 ps on an end whose driver was sized up
to a BUFx12f; the correction takes it up at the next run.

.. list-table::
   :header-rows: 1
   :widths: 14 40 24 22

   * - run
     - list
     - flat setup, slow func
     - sign-off's slack
   * - top-eco-14
     - the lists of top-slack-22 and top-slack-21 (164 ends)
     - -19.6 ps, -792.8 ps in all
     - passes, +0.1 / +1.1 ps (top-slack-23)
   * - top-eco-15
     - and the flat ends of top-eco-14 (228 setup, 131 hold); 451 sizes, 786 hold buffers
     - -15.5 ps, -215.7 ps
     - setup -1.0 ps at 2 ends (top-slack-24)
   * - top-eco-16
     - and the flat ends of top-eco-15 and the ends of top-slack-24 (253, 147)
     - -13.3 ps, -208.9 ps
     - passes (top-slack-25)
   * - top-eco-17
     - and the flat ends of top-route-34 (476, 538)
     - -10.1 ps, -131.3 ps
     - setup -0.5 ps; hold -0.9 ps at 21 NIC0 inputs, shift FF (top-slack-26)
   * - top-eco-18
     - corrected by the flat ends of top-eco-17 and by top-slack-26 (497, 593); 582 sizes,
       1,006 hold buffers
     - -11.3 ps, -65.6 ps
     - passes, +3.2 / +2.0 ps (top-slack-27)
   * - top-eco-19
     - corrected by top-eco-18 and top-slack-27 (502, 593)
     - -7.6 ps, -20.4 ps
     - hold -1.3 ps at ``u_regs.count_uncorr[0]`` (top-slack-28)
   * - top-eco-20
     - corrected by top-eco-19 and top-slack-28 (510, 599)
     - -5.1 ps, -18.6 ps
     - hold -4.0 ps at the same end (top-slack-29)
   * - top-eco-21
     - corrected by top-eco-20 and top-slack-29 (512, 613); 629 sizes, 1,060 hold buffers,
       SLVT 25.92% of the logic cells
     - -10.2 ps, -13.8 ps over 4 ends
     - passes, +3.9 / +1.6 ps (top-slack-30)

   * - top-eco-22
     - corrected by top-eco-21 and top-slack-30, and transition rows for the loads of every top
       cell over 70 ps on the setup paths under the margin (40 pins); 55 transition changes
     - -24.3 ps
     - not run
   * - top-eco-23
     - as top-eco-22 with transition rows only on the failing paths (11 pins); 632 sizes,
       14 transition changes, 1,085 hold buffers
     - -2.0 ps, 4 ends
     - setup +0.7 ps; hold -0.2 ps at ``u_regs.count_corr[0]`` (top-slack-31)
   * - top-eco-24
     - corrected by top-eco-23 and top-slack-31, with its failing paths' transition rows (513, 654,
       27 pins); 636 sizes, 22 transition changes, 1,134 hold buffers, SLVT 26.01%
     - -1.7 ps, 1 end
     - passes, +2.4 / +3.5 ps (top-slack-32)
   * - top-eco-25
     - corrected by top-eco-24 and top-slack-32, a partition's pin listed for transition too
       (516, 654, 28 pins)
     - -2.5 ps, -4.8 ps over 4 ends
     - passes, +2.0 / +2.3 ps (top-slack-33)

Hold on ``u_regs.count_uncorr[0]``, an AXI-to-core path within the spine, went the other way:
the ECO estimated +11.5 ps with its hold buffer in each run, and the routed layout read +2.1,
-1.3 and -4.0 ps as the sizes around it grew. With the correction the ECO of ``top-eco-21`` put a
second buffer there and sign-off reads it passing.

On ``top-eco-21`` flat timing missed setup on four ends, by 10.2, 2.2, 0.9 and 0.6 ps. The worst,
``u_port_xp/xi_flit[121]``, is on the crossbar from NIC0 to X+. The ECO had sized three buffers
on what its own timing read as that end's worst path, and estimated +37.1 ps; routed, its own
timing read +3.7 ps, and the flat path runs through two other buffers of the fan-out tree
(``rebuffer14248`` and ``rebuffer14247``, BUFx2 at 126 to 133 ps transition) that it left as they
were. Every flat miss since has the same shape: a chain of BUFx2 or BUFx3 repeaters that the
flow's repair left on a crossbar route 300 to 400 um long, each at 100 to 250 ps transition.

The path list therefore names those repeaters too. With ``TOP_ECO_PATH_SLEW`` (``--path-slew``),
the list gives the load of every top cell whose output transition exceeds that many ps on a path
to be mended a transition row, with that figure as its limit, and the ECO stage sizes its
driver to bring the transition under it. Taken over every path under the margin
(``top-eco-22``), it listed drivers of 200 to 250 ps whose aim no size reached; the ECO then put a
BUFx6f beside each of them, behind a BUFx24, and the flat miss grew to 24.3 ps. Taken over the
failing paths alone (``top-eco-23`` on), the sizes reached their aims on all but two nets, and the
flat miss fell to 2.0 ps. The correction of ``top-eco-24`` left one end, and that of
``top-eco-25`` three others: the miss moves between crossbar ends at a level of 1 to 3 ps from
one run to the next, so the runs stopped there.

``top-eco-24`` is the layout handed over: sign-off's timing passes (setup +2.4 ps, hold +3.5 ps,
``top-slack-32``), and flat timing misses setup on one end, ``u_port_xn/xi_flit[79]`` (NIC1 to
X-), by 1.7 ps, against 10.2 ps on ``top-eco-21``. Its list is ``flow/rtr_top/eco_paths.tsv``;
the list of ``top-eco-21`` runs at commit ``6071981``, and that of ``top-eco-14`` stays beside
it as ``eco_paths_top_eco_14.tsv`` (it runs as ``eco_paths.tsv`` at commit ``0efe6a3``).

Sign-off
--------

The top's whole run on ``top-eco-21`` (``top-signoff-4``, commit ``6071981``, 133 minutes at
``-j 4``, alone) passed 28 checks and ended SIGNOFF OPEN on ``levels``: the top's build of
``top-eco-15`` had merged the partition's GDS again, with new dates in its record headers, after
``port-signoff-8`` had judged the earlier file.

In the tree of ``top-eco-24`` the partition's whole run came first (``port-signoff-9``, commit
``cac82fb``, 74 minutes; the partition's GDS was not merged again by any of the top's ECO runs,
as its checksum showed after each), and the top's whole run followed with no flow step between
(``top-signoff-5``, commit ``831b815``, 140 minutes at ``-j 4``, alone)::

    PASS  slack        42 of 42 items passed, 2234 s
    PASS  ir           3 of 3 items passed, 4666 s
    PASS  mutants      2 of 2 items passed, 7880 s
    PASS  drc          3 of 3 items passed, 8356 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=6741.2 ... power_mw=606.8 period_ns=6.4 setup_slack_ns=0.002446 hold_slack_ns=0.0035
    SIGNOFF PASS rtr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop there is VDD 1.54%, VSS 1.59% and VDDA 1.23%. Mutants: 28 of 30 caught, control 16 of 20
with 2 proved equivalent; the six survivors are listed in the README's weaknesses. Flat timing,
which sign-off does not judge, stays a listed miss at -1.7 ps (``checks-11``).
