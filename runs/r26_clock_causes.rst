.. ----------------------------------------------------------------------
.. r26_clock_causes.rst    Causes of release 1.2's clock and margin losses
.. ----------------------------------------------------------------------

==============================================================
r26: Causes of release 1.2's clock and margin losses
==============================================================

Release 1.2 (runs r24 and r25) missed four aims that release 1.1 (run
r21) had met or come close to: setup at SS +4.5 ps (1.1: +9.1), clock
slew at TT 55.8 ps (1.1: 35.2), the homography's port-register skew
36.8 ps (1.1: 18.2) with sign-off's own port measure at 50.0 of 55.6 ps,
and hold at FF +4.6 ps inside (aim +6). Run r26 reads their causes before
the flow is changed. Nothing in it is a release.

1 What was run
==============

- The clock-tree stage on run r24's placement (its ``3_place.odb``; run
  r25 rebuilt r24's base bit for bit), each variant in its own build
  folder, with the flow's 8 threads:

  - A: the flow of release 1.2 (commit 6b1b46c), the spare flops among
    the tree builder's sinks. Its ``4_cts.odb`` is byte for byte r24's.
  - B: the spare flops off the clock nets while the tree is built
    (``flow/pre_cts.tcl``), each then joined to the leaf of its clock
    whose span grows least.
  - C: as B, with the join held to a 36 um leaf span, a leaf of their
    own for the spare flops that no leaf takes, hung on the upper net
    whose span grows least, and long leaves split.

- ``scripts/clock_leaves.py`` (arrival at every register clock pin at
  SS and FF, the leaf of each sink, its driver and span) on the tree
  databases of A, B, C and run r21, on placement parasitics, and on the
  final databases of runs r21 and r24 with their extraction.
- ``scripts/path_skew.py`` (launch and capture clock delay on the
  twenty worst paths, one corner loaded, the functional SDC) on the final
  databases of runs r21 and r24: setup at SS, hold at FF.
- The expanded clock path to ``u_output/hom_data[146]``,
  ``u_core_rst_sync/rst``, ``u_convert/g_slot[0].slot_q[0]`` and
  ``u_convert/round_q[0]`` at SS, on r24's tree database and its final
  database, and on r21's.

2 The tree builder's trees
==========================

The tree builder builds one tree for a clock's free-running registers
(the net ``core_clk_regs``, 1,992 sinks in r24 with the 93 core_clk
spare flops among them, 1,899 without) and hangs it, behind a chain of
delay buffers, on the tree that reaches the clock gates and the SRAMs
(``core_clk``, 184 sinks). Each clock gate's output is the root of a
tree of its own. 11,561 of the 13,553 core_clk flops are gated.

Insertion at SS, ps, placement parasitics at the tree stage:

====================================  ==========  ==========  ==========  ==========
Figure                                r21         A (r24)     B           C
====================================  ==========  ==========  ==========  ==========
core_clk mean (sd)                    452.9 (31)  479.9 (30)  477.6 (30)  479.6 (30)
free-running registers, mean          452.6       492.5       477.3       491.0
gated registers, mean                 452.9       477.7       477.6       477.7
free minus gated                      -0.3        +14.8       -0.3        +13.3
cfg_clk leaves over 40 um (largest)   0 (25.2)    3 (103.0)   1 (137.5)   0 (34.6)
core_clk leaves over 40 um (largest)  9 (79.8)    9 (80.1)    11 (157.9)  4 (80.1)
homography port registers             447.9-463   486.1-500   472.7-490   480.9-500
point port registers                  454.0-463   485.2-510   473.6-483   497.8-511
``u_core_rst_sync/rst``               463.0       491.8       473.6       497.8
``u_solver/u_add/s2_normalized[2]``   454.0       486.2       476.0       489.0
``u_solver/g_result[7].word[30]``     485.8       485.0       484.9       484.9
``u_convert/round_q[0]``              448.5       442.9       442.8       --
``u_convert/g_slot[0].slot_q[0]``     421.6       520.2       520.1       --
====================================  ==========  ==========  ==========  ==========

The repair after the tree (setup margin 0, hold margin 10 ps) began at
-19.6 ps of setup in A and -9.1 ps in B, and ended at +3.3 and +7.7 ps,
with hold at +5.9 and +9.7 ps and 3,152 and 3,271 hold buffers.

B's long leaves are its first join's: a spare flop joined a net that an
SRAM's clock pin or a further tree buffer shares (an SRAM's delay net
spanned 157.9 um), and cfg_clk's free tree has four leaves, so eight
cfg_clk spare flops joined one of them (137.5 um). C holds the join to
leaves of flops only and to a 36 um span; 48 spare flops in 32 groups
then got leaves of their own. Hung on the upper nets whose span grew
least, which were high in the tree, these loaded its upper levels and
made the free-running registers 13.7 ps later than in B. The flow
instead joins each spare flop to the leaf whose span grows least, and
the split of long leaves then gives the far ones a leaf buffer beside
them on the net that drives that leaf. C's four leaves over 40 um are
gated leaves that carry one of the tree builder's dummy loads, which C's
split did not count as leaves; the flow counts them now.

A balance of the port registers' leaves by trying flavours and sizes of
their buffers was read wrong in its first form: after a swap, the timer
reads the buffer's net without its wire until the parasitics are
estimated again, 30 ps early on the reset synchronizer's leaf
(``u_core_rst_sync/rst``: 475.1 ps read after the swap, 508.1 ps once
estimated again). The flow estimates again after each trial.

3 Extraction against the tree stage
===================================

Insertion at SS, ps, on the final databases with their extraction:

====================================  ============  ============
Figure                                r21           r24
====================================  ============  ============
core_clk mean (sd)                    440.5 (37)    466.8 (38)
free-running registers, mean          448.2         496.4
gated registers, mean                 439.2         461.7
free minus gated                      +9.0          +34.7
drift of free minus gated from the    +9.3          +19.9
tree stage
homography port registers             438.6-464.6   472.4-515.2
``u_core_rst_sync/rst``               438.6         472.4
====================================  ============  ============

On the path to ``u_output/hom_data[146]`` in r24, every stage agrees
within 3 ps between the tree stage and the extraction except one: the
net from ``clkbuf_1_1_0_core_clk_regs`` to ``clkbuf_2_2_0`` and
``clkbuf_2_3_0``, whose pins stand about 35 um apart and whose route is
about 94 um (M4 to M6). The stage into ``clkbuf_2_2_0`` takes 63.4 ps
extracted against 33.4 ps estimated (r21: 56.3 ps extracted, same net).
That net feeds the east half of the free tree, with the homography's
registers and the solver's adder, so the free tree drifts later than the
gated trees from the tree stage to the extraction, by 9.3 ps in r21 and
19.9 ps in r24.

4 Worst paths on run r24's final database
=========================================

Launch and capture are the clock network delays that sign-off's report
prints (5% derates); skew is capture minus launch plus the common path's
pessimism given back.

=================================================  ============  ============
Setup at SS, twenty worst                          r21           r24
=================================================  ============  ============
worst slack, ps                                    +9.1          +4.5
mean skew, ps                                      -81.0         -98.9
``s2_normalized[2]`` to ``g_result[7].word[30]``:  +41.3         +4.5
slack, ps
same path: launch, capture, ps                     482.6, 431.6  526.8, 434.9
=================================================  ============  ============

The adder path's launch register is on the free tree and its capture
register is gated: its launch came 44.2 ps later and its capture 3.3 ps
later than in r21. The free tree's 14.8 ps at the tree stage (the spare
flops among its sinks) and its 19.9 ps of drift give 34.7 ps of it. The
lane accumulator paths (``acc_slot[0]`` to ``g_acc[*].acc_q``, skew
-113.6 ps) are gated on both ends.

===========================================  ============  ============
Hold at FF, twenty worst                     r21           r24
===========================================  ============  ============
worst slack, ps                              +4.4          +4.6
mean skew, ps                                +47.5         +60.6
converter pairs into ``g_slot[*].slot_q``    +57           +66 to +70
(skew, ps)
===========================================  ============  ============

The converter's slot registers are behind their own clock gates, whose
clock pins the tree builder reaches through three delay buffers more in
r24 than in r21: the gate of ``g_slot[0]`` at 440 ps against 336 ps at
the tree stage. The launching registers (``round_q``, ``mantissa_q``)
are behind the converter's stage gate at about the same time in both
runs. B and A give the slot registers the same arrival (520.1 and
520.2 ps), so this came with the placement of release 1.2, not with the
spare flops among the sinks.

5 Which change moved the leaves apart
=====================================

- The spare flops among the sinks (A against B): the free-running tree
  14.8 ps later than the gated trees at the tree stage (B: -0.3), the
  three cfg_clk leaves of 45 to 103 um behind the 55.8 ps clock slew,
  and the point and ring-input interfaces spread over two more leaves
  each (24.4 and 15.8 ps at the tree stage; B: 9.4 and 25.2).
- The routed tree's drift: the free tree 19.9 ps later again against the
  gated trees once extracted, from one upper net routed at nearly three
  times its pins' distance. With the 14.8 ps this is what made the
  homography's registers late against the mean (sign-off's 50.0 ps) and
  the adder path's launch late against its gated capture.
- The placement of 1.2 (A and B alike): the converter's slot gates
  reached 100 ps later, so the converter pairs hold by a larger skew.
- The reset synchronizer's flop sits on a leaf of its own about 30 ps
  before the homography's data registers once extracted (18.8 ps in run
  r25's figure), which is the rest of the interface's spread.

6 What the flow does with it
============================

Release 1.3's clock plan (specification section 14.1) follows these
causes: the spare flops are not sinks of the tree builder and join
leaves near them or leaves of their own; long leaves are split; the free
tree's root loses the delay buffers that the drift would make too many
(``MHE_FREE_TREE_DRIFT`` = 15 ps, between r21's 9.3 and r24's 19.9); the
port registers of each interface are balanced onto leaves of near arrival
at the tree stage and again on the global route's parasitics; and the
repairs keep 12 ps of setup and, at the slot registers, about 13 ps of
hold (section 14.2).
