The spine crossing on the final top
===================================

In cycle 5 a flit leaves the source partition's ``xo_*`` register, runs up or down the spine on
its input bus to the 8:1 selector at the height of the destination pair, and enters the
destination partition's ``xi_*`` register. Each port has 327 wires each way (the 320-bit flit,
head, tail, poison, valid and the 3-bit output VC). Of the 775 ps of the path, the budgets give
500 ps to the spine's wire and selection, 150 ps to the source partition and 125 ps to the
destination. The figures are read on the final layouts: the top of ``top-eco-8`` (the ECO of
``top-route-27``, with the AXI divider out of its scan chain) and the partition of
``port-route-5``.

Crossing delay by source partition
----------------------------------

Run ``risk-figures-2`` (``make risk-figures``) times both levels' netlists and routed parasitics
as one at SS in functional mode and takes, for each source partition, the worst setup path
through its ``xo_*`` pins. The timer lists no hierarchical pin, so the spine's share is counted
from the last pin inside the source partition (its output port buffer) to the first pin inside
the destination (its input port buffer): the spine's repeaters, the selector and every wire
between.

.. list-table::
   :header-rows: 1

   * - source
     - worst slack (ps)
     - spine's share of that path (ps)
     - destination register
   * - X+
     - +50.6
     - 482.7
     - NIC1 ``u_out.in_flit[149]``
   * - X-
     - +37.1
     - 512.8
     - NIC0 ``u_out.in_flit[188]``
   * - Y+
     - +35.0
     - 499.6
     - NIC0 ``u_out.in_flit[196]``
   * - Y-
     - +42.5
     - 468.7
     - NIC1 ``u_out.in_flit[128]``
   * - Z+
     - +45.9
     - 460.4
     - X- ``u_out.in_flit[149]``
   * - Z-
     - +35.1
     - 500.1
     - X- ``u_out.in_flit[63]``
   * - NIC0
     - +33.6
     - 500.4
     - X- ``u_out.in_flit[264]``
   * - NIC1
     - +24.5
     - 520.8
     - X+ ``u_out.in_flit[199]``

The worst crossing, NIC1 to X+ (south row to north row, the longest run)::

    last pin in the source partition  u_port_nic1/output2545/Y   arrival  720.2
    first pin in the destination      u_port_xp/input1818/A      arrival 1241.0
    spine 520.8; required 1308.4, slack +24.5

The spine takes 460 to 521 ps of the 500 ps that the budgets give it, and the longest runs,
between the NIC row and the north row, go over it by up to 21 ps. They still meet setup, by
24.5 ps, because the partitions use less than their shares at each end. Sign-off of the top by
the partitions' views passes setup with +9.4 ps at SS (``top-slack-17``), and the flat timing
check reads +6.8 ps worst between registers (``checks-8``); neither worst path is a crossing.

Track use
---------

``scripts/spine_tracks.py`` (part of ``make risk-figures``, run ``risk-figures-2``) counts the
routed signal wires of the final DEF that cross horizontal cuts through the spine, on the
vertical layers, against the layer's tracks between the partition columns (111.02 to 208.93 um).
Power straps are neither counted as wires nor taken off the tracks, so the shares are of all
tracks, not of the free ones.

::

    cut                   y um                M3                M5                M7               all
    row 1 middle         58.12    61 of 2720    2%    47 of 2040    2%    40 of 1530    3%   148 of 6290    2%
    gap 1-2             118.69  1306 of 2720   48%  1001 of 2040   49%   782 of 1530   51%  3089 of 6290   49%
    row 2 middle        179.27  1375 of 2720   51%   928 of 2040   45%   642 of 1530   42%  2945 of 6290   47%
    gap 2-3             239.84  1696 of 2720   62%  1194 of 2040   59%   809 of 1530   53%  3699 of 6290   59%
    row 3 middle        300.42  1723 of 2720   63%  1234 of 2040   60%   920 of 1530   60%  3877 of 6290   62%
    gap 3-4             361.00  1612 of 2720   59%  1146 of 2040   56%   806 of 1530   53%  3564 of 6290   57%
    row 4 middle        421.57  1257 of 2720   46%   910 of 2040   45%   688 of 1530   45%  2855 of 6290   45%

Rows are numbered from the south; the PLL fills the spine at the south row's middle. The busiest
cut, through the middle of the third row from the south (the Y row), carries 3,877 vertical
wires, 62% of all vertical tracks in the spine. The global route of ``top-route-27`` reports 3,246
gcell edges over their adjusted capacity, all of them with free tracks left, and the ECO's
routed layout check (``top-eco-8``) finds no violation.

Not checked: hold of the crossing paths alone (the boundary hold in the record of the clock by
partition row takes every path through a partition pin, crossings included), the crossing in
shift mode, and the tracks that power straps take.
