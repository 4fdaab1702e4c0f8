The latency bound on the final layouts
======================================

A head on the input pins in cycle 0 is on the output pins in cycle 7, against the
specification's limit of nine cycles, and the two spare cycles are held for a register in the
spine crossing or on the grant. This record reads the slack of each cycle at SS on the final
layouts, the top of ``top-eco-8`` (the ECO of ``top-route-27``, with the AXI divider out of its scan
chain) and the partition of
``port-route-5``, to show which cycle would have to take one of those registers.

The SRAM read takes two cycles. VC selection presents the read address to the six
``fakeregfile_128x64`` macros at the end of cycle 2, and the read data is registered in the port
at the end of cycle 3. The spine crossing is cycle 5, from the source partition's ``xo_*``
register through the crossbar to the destination's ``xi_*`` register.

Slack by cycle
--------------

Worst setup slack at SS in functional mode, in ps. The partition column is the partition's own
sign-off against its budgets (``port-route-5``), the top column sign-off of the top with the
partition's views (``top-slack-17``, read from its table of every endpoint), and the flat column
both levels' netlists timed as one (``risk-figures-2``, ``make risk-figures``).

.. list-table::
   :header-rows: 1

   * - cycle
     - path ending in the cycle
     - partition
     - top
     - flat
   * - 1
     - link pins to the input register, write data into the SRAM
     - +32.4 (``wdata_in``)
     - +23.0 (``nic0_rx_flit``)
     - +54.3 (link pins), +28.0 (``wdata_in``)
   * - 2
     - hints from the allocator through VC selection to the VC state and the SRAM read address
     - +6.3 (VC state), +10.4 (``raddr_in``)
     - +9.4 (``hint_head`` into Z+)
     - +9.0 (Z+ VC state), +13.9 (NIC1 ``raddr_in``)
   * - 3
     - requests into the allocator
     - +6.8 (``req_age`` pin)
     - +27.0 (NIC1 ``req_vc``)
     - +26.1 (NIC1 ``req_vc``)
   * - 3
     - SRAM read data into ``u_read.word``
     - +428.8
     -
     - +443.4
   * - 4
     - SEC-DED correction into ``xo_*``
     - +55.6
     -
     - +47.8
   * - 5
     - crossbar, ``xo_*`` to ``xi_*``
     - +7.0 (``xo_flit`` pin), +6.3 (``xi_valid`` pin)
     - +29.8 (NIC1 to X+)
     - +24.5 (NIC1 to X+)
   * - 6
     - output stage to the link pins
     -
     - +89.5 (``nic1_tx_vc``)
     - +13.7 (``nic1_tx_vc``, against the flat timer's own port reference)

The flat lines of ``risk-figures-2``::

    1 link pins into the partitions      +54.3  lnk_xn_rx_flit[302] -> u_port_xn/u_rx.in_flit[302]$_DFF_P_/D
    1 write data into the SRAM           +28.0  u_port_nic1/u_rx.open_in[4]$_SDFFE_PP0P_/QN -> u_port_nic1/u_mem3.u_ram/wdata_in[0]
    2 hints into the partitions          +9.0  u_swalloc.hint_head[34]$_DFF_P_/QN -> u_port_zp/u_vcsel.s_age[4][14]$_DFFE_PP_/D
    2 read address into the SRAM         +13.9  u_port_nic1/u_vcsel.c_age[1][6]$_DFFE_PP_/QN -> u_port_nic1/u_mem5.u_ram/raddr_in[4]
    3 requests out of the partitions     +26.1  u_port_nic1/u_vcsel.req_vc[1]$_DFF_P_/QN -> u_swalloc.free_q[9]$_DFF_P_/D
    3 read data out of the SRAM          +443.4  u_port_yn/u_mem0.u_ram/rdata_out[9] -> u_port_yn/u_read.word[9]$_DFF_P_/D
    4 correction into the xo registers   +47.8  u_port_nic1/u_read.word[377]$_DFF_P_/QN -> u_port_nic1/u_read.xo_flit[17]$_DFF_P_/D
    5 crossing, xo to xi                 +24.5  u_port_nic1/u_read.xo_flit[199]$_DFF_P_/QN -> u_port_xp/u_out.in_flit[199]$_DFF_P_/D
    6 output stage to the link pins      +13.7  u_port_nic1/u_out.tx_vc[1]$_DFF_P_/QN -> nic1_tx_vc[1]

Every cycle meets setup at both levels and flat. The top's worst endpoint of all, +9.4 ps, is
the hint into Z+ of cycle 2.

SRAM figures are estimates
--------------------------

The kit's macro has a timing view at the typical corner only, and every corner reads it. Its
read access is 218 ps and its setup on the address, enables and data is 50 ps, flat over slew
and load. Every figure above that ends at a macro pin or starts at ``rdata_out`` rests on those
two numbers, so the SRAM's rows of the table are estimates, not sign-off figures.

Which cycle gives
-----------------

Cycle 3's read data keeps 443 ps flat, so the read itself could take about three times the
typical figure at SS before it fails. Cycle 2 keeps the least: 6.3 ps inside the partition
against its budgets, 9.4 ps at the top and 9.0 ps flat, and any growth of the macro's setup
time at SS comes straight off its read-address half. A faster clock would take cycle 2 first,
then cycles 1, 3 and 5, which keep 23 to 30 ps at the top, while cycle 4 keeps about 48 ps. Cycle 2,
the read address and VC state behind the hints, is therefore the stage that would have to give,
and the crossing of cycle 5 the next.

A register on the grant and the hints at the partition's pins, one of the two uses for which
the specification keeps its spare cycles, would take the spine wire out of cycle 2, at the cost
of hints one cycle older. A register in the crossing would relieve cycle 5. Either register adds
one cycle to the grant-to-pins time of the credit loop (four cycles now), so the 16-cycle
allowance would leave two cycles for the link in both directions instead of three, and a partner
would have 8 cycles instead of 9 to return each credit. With both, the zero-load latency reaches
the limit of nine cycles. The specification treats either register as an architecture change,
and neither is made.

Not checked: the SRAM at its own slow and fast corners, the cycle-6 register-to-register paths
inside the partition, and the latency in simulation on the final netlists.
