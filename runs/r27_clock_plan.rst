.. ----------------------------------------------------------------------
.. r27_clock_plan.rst    Release 1.3's clock plan on run r24's placement
.. ----------------------------------------------------------------------

====================================================
r27: Release 1.3's clock plan on run r24's placement
====================================================

Run r27 built release 1.3's clock-tree stage and global route on run
r24's placement (the stages up to placement copied from r24's build,
whose content hashes equal the flow's), in its own build folders, to
judge each change at the tree and at global route before the detailed
route (specification section 14). It found and fixed four faults of the
new steps; the fixed flow is the one that the release run builds. Its
attempts, in order:

====  =================================================  ==============================================
Try   What ran                                           What it showed
====  =================================================  ==============================================
D1    spare flops joined to the leaf of least growth     the free tree's root lost one delay buffer;
      with a 36 um limit, else a leaf of their own on    setup after the tree's repair +22.4 ps, hold
      the upper net of least growth; balance of the      +5.0 ps; 32 own leaves hung high in the tree
      port registers judged leaf by leaf                 (run r26's variant C)
D2    as D1, with the tree builder's dummy loads not     a leaf of their own on the nearest net that
      counted as loads; own leaves on the nearest        drives leaves stood up to 56 um from it, and
      net that drives leaves                             a cfg_clk group found no such net (FLW-0982)
D3    each spare flop joined to the leaf of least        34 leaves split, the far spare flops on
      growth, long leaves split by k-means               leaf buffers of their own; k-means grew up to
                                                         24 groups out of 27 flops
D4    split by groups grown within the span limit        34 leaves split into 2 to 8; the point
                                                         interface's balance, judged leaf by leaf,
                                                         spread it from 17.4 to 31.8 ps
D5    balance kept only where the interface's worst      the timer read a swapped buffer's net
      register comes nearer the target, one target       without its wire (the reset synchronizer's
      for each clock                                     leaf 30 ps early), so swaps were misjudged
E     each trial estimated again; at most six leaves     the tree stage and the global route below;
      and eight moves an interface                       the global route's balance, with moves routed
                                                         again, took 16 minutes and a repair after it
                                                         stopped with EST-0104 in D5's global route
====  =================================================  ==============================================

1 Tree stage (E)
================

Figures from the stage's log (the flow's session, SS, placement
parasitics, 5% derates):

- 101 spare flops joined leaves of their clocks; 34 leaves over 36 um
  split (the cfg_clk leaf that took the cfg_clk spare flops, 137.5 um
  with 27 flops, into 8; converter meta_clk leaves of 80.1 and 65.4 um
  into 3; 22 gated solver leaves of 36 to 40 um into 2); 1,355 leaves,
  the largest 35.9 um, none over 40 um.
- The free tree's registers at 503.1 ps against the gated registers'
  501.7 ps; with the drift of 15 ps, one delay buffer (27.2 ps) came out
  of its root: 480.2 against 501.7 ps.
- Port registers: one target of 482.4 ps for core_clk's two interfaces.
  The homography's registers spread 26.2 ps after the balance (473.4 to
  499.6 ps, the reset synchronizer's flop the latest), the points' 18.4 ps
  (481.2 to 499.6 ps), the ring's 6.7 and 3.7 ps.
- The repair after the tree, with 12 ps of setup margin: setup +7.7 ps
  before it and +13.9 ps after, hold -97.3 ps before and +6.4 ps after,
  3,217 hold buffers (r24: +3.3 and +5.9 ps, 3,152).

2 Global route (E)
==================

No overflow (M2 53.4%, M3 44.7%). The stage's repairs with 12 ps of
setup margin and, at the slot registers, 3 ps more hold uncertainty
inserted 558 slew buffers and 1,014 hold buffers, and ended at setup
+14.2 ps and hold +4.8 ps with the SDC's uncertainty. The port
registers' balance, run there with moves routed again, moved 6
homography registers and changed no figure of it (spread 19.6 ps, 496.2
to 515.8 ps); it took 16 minutes. The flow now tries only the leaves'
flavours there, after the repairs, with no route.

3 Detailed route, eco stage and sign-off's timing (E)
=====================================================

E's detailed route reached no fault after its seventh pass (30,256,
5,053, 3,817, 125, 22, 8, 0; three of the ten allowed passes spare) in
18.7 minutes at 14 threads. The eco stage read setup at -35.8 ps on one
solver path (``u_solver/add_ir[26]`` to ``u_solver/add_a[21]``) and
hold at -1.1 ps on its extraction, and made 317 flavour swaps (13 for
setup, 304 for hold): setup +16.6 ps, hold +1.2 ps after them, with 32
hold paths left without a cell to slow.

``signoff run signoff/mhe.toml --only slack,clocks`` with its own
``--out`` on E's final database (a partial run, not a sign-off):

==================================  ==================  ==================
Figure                              1.2 (run r24)       E
==================================  ==================  ==================
Setup at SS                         +4.5 ps             +16.6 ps
Hold at FF, func and shift          +4.6 ps             +1.19 ps
Clock slew at TT (limit 60)         55.8 ps             37.1 ps
Port skew, func, SS (55.6 allowed)  50.0 ps             23.7 ps
Port skew, func, FF                 38.1 ps             15.6 ps
==================================  ==================  ==================

Setup now limits at ``u_solver/u_mul/s1_save_carry[24]`` to
``u_solver/u_mul/s2_round_up``. The worst hold at FF is a scan hop
launched by a spare flop, ``spare_g04_sdfh0`` to
``u_solver/chain_value[14]/SI``, which read +20.4 ps on the global
route's parasitics; the four next hops launched by spare flops read
+11.8 to +15.2 ps there and +3.1 to +5.4 ps extracted. The eco stage may
not slow a spare. The flow therefore adds 15 ps of hold uncertainty, at
global route only, at the 99 registers whose scan input a spare flop
drives (commit 2cf97c5), which the release run builds.
