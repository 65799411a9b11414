.. ----------------------------------------------------------------------
.. r04_clock_tree.rst    First clock tree at six lanes
.. ----------------------------------------------------------------------

==================================
r04: First clock tree at six lanes
==================================

The flow took the RTL of commit d604172 through synthesis (95,402 cells),
wirelength-driven placement (94,843 cells without taps) and the clock tree
with post-tree repair. Global routing of the earlier placement showed no
overflow, 22.7% usage, and at the queue channel 375 of 668 M3 tracks and 56
of 246 free M7 tracks in use.

============================  ==================
Figure                        After the tree
============================  ==================
core_clk setup WNS at SS      +1.5 ps, TNS 0
hold WNS at FF                -71.7 ps
cells                         116,835
hold buffers                  17,418
SLVT                          413 (0.35%)
core_clk setup skew           312 ps
============================  ==================

The worst hold paths are scan hops from flops behind clock gates to free
flops, with about 140 ps of skew, because the tree builder balances gated
and free branches coarsely. The next run orders each chain within a
clock-gate branch and builds the tree from the plan's structure. The flow
changes of this run (clock-based exceptions removed after the scan swap,
supplies connected after placement) are not yet committed, because they
have not passed CI; routing has not run.
