Mutant runs
===========

Sign-off draws 30 mutants over all modules and 20 more in control logic, from each expression's own
text, so the draw repeats from run to run. The first runs on the finished bench fell short at both
levels, and every survivor got a better test; neither the design nor the draw was changed.

====================== ============== ============== ==============================================
Level                  First run      After tests    Survivor left
====================== ============== ============== ==============================================
``rtr_top``            22/30, 16/20   29/30, 20/20   ``pll_cfg[0]`` inverted at the PLL's CFG pin
``rtr_port``           25/30, 19/20   29/30, 20/20   a constant in a ring-pointer guard that only
                                                     unreachable pointer values (17 to 31) meet
====================== ============== ============== ==============================================

The tests added for the survivors: forwarded clock periods at the pins in every run and a
test-mode phase (test clock on both forwarded clocks, PLL-locked bit low, registers and a packet per
port on the test clock), single errors at every bit of every macro of every port with all counters
read and cleared, counters checked at the end of every run, ages one bit apart at every port and
after a lost request, a multi-flit packet on every input VC, partner sender resets on every port and
with the buffer full, and per-VC class changes with one class held at an output.

The PLL's configuration pins reach only the PLL, whose model ignores them, so that survivor cannot
be seen in simulation. Runs: ``build/signoff/mut_top2`` and ``build/signoff/mut_port`` of this
session, each about 13 to 14 minutes on four cores.
