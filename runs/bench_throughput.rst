Throughput on a permutation and the VC class rule
=================================================

The workload run drives a random permutation at one flit per port per cycle with link partners
that interleave the flits of all eight VCs. With the first class rule (class 0 until the
dateline, class 1 after, class 0 again on a turn, class 0 for ejection) it delivered 15,870 of
16,000 flits in a 2,000-cycle window (3,174 Gb/s in the simulator, 3,166 under sign-off).

Tracing port 4 to output 6 showed 30 missing grants. 18 were cycles with only heads waiting while
the four class-0 VCs of the output were bound to packets whose next flit had not arrived; 12 came
from head losses just after the port's own previous head took the last free VC. Only outputs that
offered one class to the traffic fell short (turns and ejection).

The class rule was changed, after a review of its own (design review, third part): ejection and
routes that do not cross a dateline may take either class, the hop after the wrap link takes
class 1, and an either-class head takes class 0 first.

========================= ============ ============
FIGURE                    Before       After
========================= ============ ============
throughput_gbps           3,166        3,200
turn_wrap_gbps                         3,200
enter_crossing_gbps                    3,197
uniform_gbps              1,872        1,862
latency_cycles            7            7
========================= ============ ============

Figures are from ``signoff run --only bench`` on the top. The enter_crossing permutation keeps a
small loss (eight interleaved VCs meet the four class-0 VCs), measured only with credits returned
at once; a longer credit loop is not measured.
