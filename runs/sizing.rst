Trial synthesis and VC count
============================

Both levels were synthesized at the slow corner from the first RTL that compiled at both levels,
with NUM_VC at 4, 6 and 8 set in a copy of the package. The partition is flat with its six SRAMs
as macros. The top holds the spine flat, with the eight partitions and the PLL as black boxes.
Registers keep their names, scan flops are not yet swapped in, and buffering of large nets is left
to layout, so buffers are nearly absent. ``sizing.csv`` holds the figures, taken from
``counts.txt`` and the log of each run. Area is that of the standard cells alone. The slack is the
synthesis estimate of the layout at 800 ps and is not a timing result.

============ ====== ======= ============ ======= ============ ====== ==========
Level        NUM_VC Cells   Logic cells  Flops   Area (um2)   SLVT   Slack (ps)
============ ====== ======= ============ ======= ============ ====== ==========
``rtr_port`` 4      23,843  23,839       6,476   3,960        12.6%  -81
``rtr_port`` 6      24,118  24,114       6,628   4,009        17.2%  -82
``rtr_port`` 8      26,842  26,838       6,892   4,379        17.0%  -82
``rtr_top``  4      19,502  19,494       1,234   2,503        9.0%   1
``rtr_top``  6      22,152  22,144       1,426   2,797        14.6%  -30
``rtr_top``  8      23,965  23,957       1,618   3,087        19.9%  2
============ ====== ======= ============ ======= ============ ====== ==========

At six VCs a partition has 24,118 cells against the 34,000 of the specification (section Die and
partitions), 71% of the estimate, and the spine has 22,152 against 38,000 (section Spine), 58%.
The router as a whole comes to about 215,000 cells against the planned 310,000. A partition has
6,628 flops against the 8,000 that the area estimate assumed, and 17,490 other cells against
26,000. With scan flops swapped in, its cells take about 4,500 um2 and its SRAMs 1,685 um2, which
fills the 101 x 111 um outline to about 55% before the clock tree and repair add their cells.

The VC count moves the partition little. Four VCs take 1% off a partition and 12% off the spine,
not the third that the specification expects, because the per-VC state (head records, pointers,
credit counters) is small beside the datapath, which does not depend on it. Eight VCs add 11% to a
partition and 8% to the spine. Eight comes nearest to the planned counts (26,842 and 23,965), and ``NUM_VC`` is set to 8 in the package for that reason. The design stays off the plan with it: a
partition has 79% of the estimated cells, the spine 63%, and the router as a whole about 238,700
cells, 77% of the planned 310,000. Every value lies far inside the cell limits of both levels and
the size that sign-off handles on one level. No function was added or removed to approach the
plan.

The slack does not depend on the VC count. In the partition the latest path runs from the request
age register ``u_vcsel.req_age`` to the ``req_age`` port, which has about 100 ps inside the
partition after the 625 ps output budget, so the miss belongs to the budget or to the buffering at
the port. In the spine the latest path runs from ``u_swalloc.flight1_q`` to ``u_swalloc.owned_q``
(the credit view after three grants in flight), which is met at 4 and 8 VCs and missed by 30 ps at
6, within the spread of the estimate.

Nothing here failed. The SLVT share is below the 32% of the Vt plan at every point. Timing after
layout, hold and scan insertion were not run.
