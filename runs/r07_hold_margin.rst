.. ----------------------------------------------------------------------
.. r07_hold_margin.rst    Hold margin of 6 ps
.. ----------------------------------------------------------------------

=========================
r07: Hold margin of 6 ps
=========================

The placement of r06 (commit b94c8ba, RTL of d604172) was given a new
clock tree and repair with ``HOLD_SLACK_MARGIN`` lowered from 20 to 6 ps
(commit of this record), after r06 showed that a shift hop behind one hold
buffer holds by about 10 ps at FF without it. The tree itself is the same
as the second tree of r06.

=====================================  ==============  ==============
Figure after the tree and repair       r06, 20 ps      r07, 6 ps
=====================================  ==============  ==============
failing hold endpoints before repair   16,704          1,615
hold buffers                           15,582          2,902
repair time                            12 min          3 min
hold WNS at FF                         -52.9 ps        +1.4 ps
setup WNS at SS                        +0.3 ps         +0.5 ps
core_clk setup skew                    313.6 ps        313.6 ps
=====================================  ==============  ==============

Hold now closes after the tree with about 12,700 fewer cells. The margin
of 6 ps is what flat timing in a parent was seen to take from a block's
hold, and sign-off judges hold against the SDC's 8 ps hold uncertainty on
top of it.

Global routing (commit 6417def) had no overflow on any layer, with 27.3% of
the capacity used (M2 45.6%, M3 38.0%, M4 34.4%) and 911,652 um of wire.
The repair at global-route parasitics found 186 failing hold endpoints and
added 184 hold buffers in four minutes, and the whole stage took 32 minutes
against 2 h 35 min in r05.

================================  =========================================
Figure at global route            r07
================================  =========================================
setup WNS at SS                        +0.2 ps, TNS 0
hold WNS at FF                         +6.0 ps
hold buffers                           3,086 in all
instances                         107,217 with 4,400 taps
standard-cell area                14,691 um2 with taps
utilization with macros           59.8%
antenna violations                0 nets, 0 pins
================================  =========================================

On this database the sign-off groups size, structure, equiv, crossings
and gatesim (16 of 16) pass, and the scan shift simulation passes all 16
chains (245 s).
``scripts/check_layout.py`` passes utilization (59.5% as the specification
defines it), SLVT share (452 of 102,810 cells, 0.44%), pin sides, macros
and the clock tree (core_clk insertion 393 to 576 ps at SS and 226 to
326 ps at FF, worst port-interface spread 28.2 ps at the homography
registers against 55.6 ps), and fails the M7 reservation, whose wire test
needs a detailed route.

This database is the one that detailed routing continues from, in
``build/flow``.

The layout picture ``runs/mhe_global_route.png`` was drawn from this
database by ``scripts/layout_image.py``: macros in blue, cell density in
grey (darker is fuller), the reserved M7 columns as pale green bands and
pins as red ticks.
