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

===================================  ==============  ==============
Figure after the tree and repair     r06, 20 ps      r07, 6 ps
===================================  ==============  ==============
failing hold endpoints before repair 16,704          1,615
hold buffers                         15,582          2,902
repair time                          12 min          3 min
hold WNS at FF                       -52.9 ps        +1.4 ps
setup WNS at SS                      +0.3 ps         +0.5 ps
core_clk setup skew                  313.6 ps        313.6 ps
===================================  ==============  ==============

Hold now closes after the tree with about 12,700 fewer cells. The margin
of 6 ps is what flat timing in a parent was seen to take from a block's
hold, and sign-off judges hold against the SDC's 8 ps hold uncertainty on
top of it. Global routing of this tree was started in ``build/r07``.
