.. ----------------------------------------------------------------------
.. r21_release11.rst    Release 1.1 signed off from a clean clone
.. ----------------------------------------------------------------------

================================================
r21: Release 1.1 signed off from a clean clone
================================================

Run r21 rebuilt release 1.1 from a fresh clone of commit 1561c72 with
``build/`` linked to an empty folder under ``/var/cache``. ``make
signoff`` passed all six steps with SIGNOFF PASS (28 passed, 3 of 3
goals), and ``make handoff RUN=r21`` wrote the package. Release 1.1 is
signed off on this run.

1 What changed since r19
========================

The RTL is the 1.1 freeze (70d3da5), unchanged. Three flow commits
followed run r19, each from a miss of r19 or r20
(``runs/r20_route_margin.rst``):

- 85f1989: the views read the parasitics before the constraints, so the
  models' port budgets count from a register picked on the extracted
  tree. r19's views had failed port hold for this reason alone.
- e864a44: the clock tree is built without the double-spacing rule on its
  root nets. r19 carried 661 such rules, one at each clock gate, and they
  held most of the route's late clock faults.
- 1561c72: the eco stage reads the committed SDC after its extraction,
  repairs setup by faster flavours as well as hold by slower ones, and
  takes several hold swaps a path by its shortfall. r20 had failed
  sign-off on one setup path and one port hold path.

2 How it ran
============

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran every stage at the
thread counts pinned in the Makefile (8, and 14 in the detailed route),
then the sign-off command and the project's checks, and ``make handoff
RUN=r21`` followed. The flow's stages up to the route gave the same files
and figures as r20's, whose clone had the same flow inputs; the eco
stage and everything after it are new. The table gives each stage's wall
time and peak memory from the flow's logs, against r19's.

======================  ==========  ===========  ==========  ===========
Stage                   r19 time    r19 memory   r21 time    r21 memory
======================  ==========  ===========  ==========  ===========
Synthesis               3 min       0.9 GB       4 min       0.9 GB
Floorplan to placement  11 min      1.7 GB       14 min      1.7 GB
Clock tree              6 min       2.3 GB       8 min       2.3 GB
Global route, repair    24 min      3.7 GB       24 min      3.7 GB
Detailed route          119 min     36.8 GB      22 min      17.0 GB
Fill, eco, final, GDS   7 min       3.7 GB       10 min      3.7 GB
Flow in all             2 h 50 min  36.8 GB      1 h 22 min  17.0 GB
======================  ==========  ===========  ==========  ===========

Until the detailed route, the sign-off command of r20's eco rerun ran
beside this flow with ``-j 7``, which slowed the clock tree and the
stages before it by a third to a half against r20's.

The whole ``make signoff`` took 1 h 46 min (6,363 s), and ``make handoff``
2 minutes.

3 Detailed route and eco
========================

The router's passes compare with r19's as follows.

=====  ==========  ==========
Pass   r19 faults  r21 faults
=====  ==========  ==========
0      34,644      30,004
1      5,966       5,186
2      4,876       3,827
3      329         110
4      23          2
5      4           2
6      0           0
=====  ==========  ==========

The route reached 0 in its seventh pass, one before the last allowed, so
the aim of two passes to spare is missed, as in r19 and r20. The two
faults of passes 4 and 5 lay between a scan-enable net in the converter
and VSS on M3.

The eco stage read the routed database as r20's had::

    MHE-ECO before: setup -10.9 ps, hold -1.6 ps, 0 slew violations
    MHE-ECO after: 63 swaps; setup 9.1 ps, hold 4.2 ps, 0 slew violations

Fifteen swaps sped the converter's select-to-magnitude path (LVT to SLVT),
three slowed the ``hom_ready`` path (LVT to RVT), and the rest slowed cells
on scan and register hold paths.

4 Result
========

``make signoff`` gave these results.

==================================  ===================================================
Step                                Result
==================================  ===================================================
``signoff run signoff/mhe.toml``    SIGNOFF PASS, 28 passed, 3 of 3 goals
``make views``                      pass, 8 of 8 views
``make triage``                     pass
``make check-layout``               pass, 6 of 6 checks
``make scan-sim``                   pass, 16 of 16 chains
``make four-state-sim``             pass, results equal to the model, 192 of 15,142
                                    flops unknown at the end
==================================  ===================================================

The same commit's eco stage, run on r20's clone from its routed database
with ``-j 7`` beside this run's flow, gave the same sign-off figures, as
the equal route predicts.

5 Figures of 1.0 and 1.1
========================

The table compares r21 with r18 (release 1.0) and r19, from the sign-off
command unless named.

=================================  ==================  ==================  ==================
Figure                             1.0, r18            1.1, r19            1.1, r21
=================================  ==================  ==================  ==================
Synthesized standard cells         95,676              79,621              79,621
Registers                          17,131              15,142              15,142
Placed cells (taps aside)          104,871             86,982              86,760
Cell area um2                      14,732              12,773              12,741
Die area um2                       38,631              35,047              35,047
Setup at SS                        +18.2 ps            +9.6 ps             +9.1 ps
Hold at FF, func and shift         +3.45 ps            +6.68 ps            +4.41 ps
Models' port hold at FF, worst     +10.7 ps            -11.0 ps            +3.2 ps
Worst data slew at SS              0.306 ns            0.295 ns            0.313 ns
Clock slew at TT (limit 60)        59.7 ps             37.9 ps             35.2 ps
Port-register skew at SS           9.8 ps              18.3 ps             18.2 ps
Wire length um                     764,325             689,658             675,262
Vias                                                   1,001,849           984,025
Power at TT                        52.84 mW            48.63 mW            48.61 mW
 clock network                     6.34 mW             4.78 mW             4.79 mW
 registers                         5.39 mW             3.75 mW             3.75 mW
 combinational logic               5.75 mW             4.74 mW             4.71 mW
 SRAM macros                       35.36 mW            35.36 mW            35.36 mW
IR drop VDD, VSS                   1.12%, 1.16%        1.00%, 1.16%        1.00%, 1.16%
SLVT share (check_layout)          0.41%               0.35%               0.37%
DRC markers judged                 0 (82 windows)      0 (74 windows)      0 (74 windows)
Router faults, pass reaching 0     0, pass 6           0, pass 6           0, pass 6
Detailed route time                87 min              119 min             22 min
Mutants, control mutants           30/30, 14/20        29/30, 15/20        29/30, 15/20
Line, branch coverage              99.0%, 98.5%        99.0%, 98.6%        99.0%, 98.6%
Frame cycles, worst solve          81,979, 550         81,978, 550         81,978, 550
Stall triage setup, hold, fanout   +343.5, +37.5, 10   +360.2, +21.3, 16   +360.8, +23.9, 16
Broadcast triage setup, hold       +381.0, +6.4        +487.5, +7.2        +478.5, +10.5
=================================  ==================  ==================  ==================

What moved between r19 and r21, and why:

- The placement is r19's; only the route and the eco differ. Without the
  clock rule the route is shorter (675,262 against 689,658 um) and took
  a sixth of the time. The global-route stage repaired differently on the
  new estimates, and 222 fewer cells were placed in the end; the parts of
  that difference were not traced.
- Setup fell by 0.5 ps and hold by 2.3 ps. Both worst paths are the ones
  that the eco stage mended, the converter's select-to-magnitude path at
  +9.1 ps and ``hom_ready`` at +4.41 ps; the flavour swaps cannot add
  the buffers that would give the port more.
- The models' worst port hold is +3.2 ps, at the point input and the
  homography ready interface, where r19's views had read -11.0 ps from a
  wrongly picked reference register.
- The worst data slew rose to 0.313 ns on a converter input, on the new
  route.
- SLVT cells rose from 306 to 318 with the eco's setup swaps.

Against 1.0 the reasons of r19's record stand: the three RTL changes
took 16,055 synthesized cells and 4.2 mW, the new outline follows the
cell area, and the clock slew fell with the leaf buffers.

6 Not run or not met
====================

- The detailed route's aim of two passes to spare was missed (section 3).
- No second rebuild from scratch was run; the r20 clone's eco and
  sign-off from 1561c72 agree with this run.
- A fresh clone of the release commit b536a5a gave all twelve stage
  hashes, from the netlist to the views, equal to this run's, and ``make
  handoff RUN=r21`` was run again on it, so that the manifest names that
  commit and version 1.1. CI on a fresh clone of b536a5a with an empty
  HOME passed 5 of 5 steps in 16.2 minutes (971 s).
