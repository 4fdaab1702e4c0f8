Top placement, first netlist
============================

The first top netlist (eight VCs, 23,965 cells) was placed on the 320 x 480 um die with a
stand-in partition view of the planned size, carrying 250 ps of internal clock latency. Timing is
at SS with 5% OCV and 25 ps of setup uncertainty, with ideal clocks.

The worst paths came from the static configuration registers in ``u_regs`` to the far north-east
partition, and from the partitions' report registers to the allocator's ownership state::

    Startpoint: u_regs.cfg_node[11]$_DFFE_PP_
    Endpoint: u_port_xn (rising edge-triggered flip-flop clocked by clk_core)
    -158.1   slack (VIOLATED)

Without the partition's latency in the view, the allocator's own paths from the in-flight grant
registers through the VC pick to ``owned_q`` took about 1.13 ns. Global route showed 492
overflows in 405 gcells, all in the allocator band at mid-height.

Two RTL changes followed. The allocator's credit compare, its free-VC vector and its body view
are now registered one cycle ahead and chosen by the last cycle's grant, which counts four
grants in flight against a report one cycle older. The static configuration reaches each
partition row from its own copy.

===================================== =========== ===========
Figure                                Before      After
===================================== =========== ===========
Worst spine path (ps)                 -37.1       -14.4
Spine endpoints missing               594         6
WNS at placement, all paths (ps)      -158.1      -132.7
Configuration to far partition (ps)   -158.1      +150.8
===================================== =========== ===========

The remaining misses at placement were crossbar selects into the partitions and the far NIC
partition's request age into the allocator, both against the stand-in view. They are judged on
the routed top with the partition's real views.
