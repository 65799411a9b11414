.. ----------------------------------------------------------------------
.. r06_clock_tree_by_branch.rst    Scan order and tree balance
.. ----------------------------------------------------------------------

=============================================
r06: Scan order by clock branch, tree balance
=============================================

The RTL is that of commit d604172, as in r04 and r05. Two clock trees were
built from one placement, in which ``flow/scan_stitch.tcl`` orders each
chain by leaf clock net and 30 um tile. Only 596 of the 16,646 shift hops
then cross from one leaf clock net to another.

Both trees were built with ``-balance_levels``. The first also took the
SRAM clock pins off the net before the tree and hung each on the nearest
leaf net of the register tree afterwards. The second left the SRAMs on the
tree builder's macro tree (commit b94c8ba). Arrivals are at SS with
placement parasitics, from the clock port to the register clock pin.

===============================  ==============  ==============  ==============
Figure                           r04             r06, first      r06, second
===============================  ==============  ==============  ==============
gated flops, arrival             397 to 583 ps   401 to 519 ps   not read
free flops, arrival              481 to 538 ps   436 to 492 ps   not read
SRAM clock pins, arrival         433 to 573 ps   482 to 597 ps   not read
hold buffers after the tree      17,418          16,975          15,582
hold WNS at FF after repair      -71.7 ps        -99.2 ps        -52.9 ps
setup WNS at SS after repair     +1.5 ps         +16.0 ps        +0.3 ps
===============================  ==============  ==============  ==============

With the SRAMs hung on register leaves, their clock arrived about 80 ps
after the converter flops that write them, and the worst hold paths were
the queue macros' ``wd_in`` pins at -99 ps against the macros' 50 ps hold
time. The second tree therefore keeps them on the macro tree.

Ordering the chains by branch barely reduced the number of hold buffers,
which stayed close to the number of failing hold endpoints (16,154 in the
first tree, 16,704 in the second). In the routed database of r05, 13,693
of the 16,646 scan inputs and 521 functional D inputs are driven by a hold
buffer. So nearly every shift hop needs a buffer at the 20 ps hold margin
(``HOLD_SLACK_MARGIN``), also inside one branch, and skew between branches
is not the main cause. The margin is. On the global-route database of the
second tree, with placement parasitics at FF, the 2,860 scan inputs driven
straight from a QN have a median hold slack of 23.8 ps, and the 6,080
behind one hold buffer a median of 30.1 ps. The buffers there (BUFx2 in
RVT) take 17 to 27 ps at FF, so most of those hops would hold by about
10 ps without their buffer. A margin of 5 to 10 ps, which still covers the
few picoseconds that flat timing in a parent adds, would drop most of
these buffers. The sample covers 9,645 of the 16,646 scan inputs, since the
script stopped at an unconnected net.

The second tree was routed globally with the flow of commit b94c8ba. No
layer overflowed (27.8% usage), and the repair at global-route parasitics
found 1,046 failing hold endpoints, against 4,305 in r05, and added 1,488
hold buffers in 25 minutes. The flow then reads setup +0.1 ps at SS and
hold +12.1 ps at FF, with 121,080 instances (116,673 cells without taps,
15,697 um2 with taps). So the second tree carries about 17,070 hold
buffers, against 24,679 in r05, until r07 lowered the margin. Its detailed
routing was stopped after a few minutes, because two detailed routes of
this size (about 28 GB each) do not fit in the machine's memory side by
side with the one of r05.
