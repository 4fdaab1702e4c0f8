Partition placement, first netlist
==================================

The first partition netlist (six VCs at the time, 22,703 cells) was placed in the floorplan of the
specification at 0.8 ns, with scan flops swapped in, at SS with 5% OCV and 25 ps of setup
uncertainty. The outline came to 95.904 x 111.24 um for 62% utilization.

Before repair the worst path ran from ``hint_head[3]`` through the oldest-VC pick of
``u_vcsel`` to the read address of ``u_mem5``, and the next from ``u_rx.draining`` to the write
data of ``u_mem4``. The flow's own repair closed both.

========================== =========== ===========
Figure                     Placed      Repaired
========================== =========== ===========
WNS (ps)                   -67.7       +13.5
TNS (ps)                   -6,234      0
Hold (ps)                  -3.2        +3.0
Utilization                62.9%       62.9%
========================== =========== ===========

The run decided that the partition needs no further pipelining. A trial clock tree on the same
placement clocked the SRAMs 100 ps ahead of the registers (WNS -105 ps), which led to the SRAM
clock buffers of the routed partition (record ``port_route``). Detailed routing and sign-off were
not run on this netlist.
