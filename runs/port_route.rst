Partition to GDS and sign-off
=============================

The partition with eight VCs was routed on M1 to M6 and signed off twice. The first run
(netlist of 08:00) failed setup by 18 ps at SS on the crossbar inputs (``xi_flit[117]`` to
``u_out.in_flit[117]``) and hold in shift mode by 29 to 30 ps on the same inputs, and its bench
did not run because the partition configuration lacked the PLL model.

Fixes before the second run:

* The ``xi_*`` registers are fenced along their spine-edge pins, where the placer had left them up
  to 70 um away.
* The ``xi_*`` inputs carry a minimum input delay of 60 ps (the crossbar register and selector
  at the top lie before them), so that hold buffers no longer break their 125 ps setup share.
* Each SRAM clock pin is driven by its own buffer beside the macro from the net above the nearest
  ungated leaf. Hanging the pins on a leaf clocked the SRAMs about 70 ps late.
* A narrow M5 routing block along each SRAM pin edge, because the pins sit 24 nm from the macro's
  own M4 supply stripes, and access from M5 gave 335 router violations.

Second run (RTL at the VC class change)::

    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 22 items passed
    FAIL  mutants      1 of 2 items passed
    SIGNOFF FAIL rtr_port (not signed off): 24 passed; failed: coverage, mutants, gatesim, record

==================== ============= ======================
Figure               Run 1         Run 2
==================== ============= ======================
Setup slack SS (ps)  -18.1         +4.3
Hold slack (ps)      -30.4         +3.9 (FF)
Router violations    0             0
Cells                              35,974
Cell area (um2)                    5,595.7
Utilization                        66.3%
Die (um)                           103.68 x 111.24
Clock skew (ps)                    24
Port skew (ps)                     12
Power (mW)                         66.7
IR drop                            0.996% (limit 1.0%)
==================== ============= ======================

Gate simulation stopped on an allocator assertion at the first core edges in every start
state, because a delayed reset register can start inactive; the assertions now wait for a reset
seen since power-up. Coverage failed because the RTL changed during the run. Mutants caught 25
of 30 (bar 26). Hold at FF is 3.9 ps, just under the 4 to 6 ps that flat timing tends to take
from a block, and the IR drop leaves 0.004 points of margin.
