.. ----------------------------------------------------------------------
.. r18_release_rebuild.rst    Release rebuild from a clean clone
.. ----------------------------------------------------------------------

===========================================
r18: Release rebuild from a clean clone
===========================================

Run r18 is the rebuild of release 1.0. ``make signoff`` passed every step,
with SIGNOFF PASS from the sign-off command (28 passed, 3 of 3 goals), and
``make handoff RUN=r18`` wrote the package.

1 What changed since r15
========================

Run r15 (``runs/r15_release_rebuild.rst``) failed sign-off on two items:
one net's slew (0.367 ns against 0.32 ns at SS) and one shift-mode hold
path at FF (-0.58 ps). Commits 5ced135 and 87820e8 changed the global-route
stage at both causes; the RTL, the constraints and every stage up to the
clock tree are those of r15.

- **Slew.** The global-route stage repaired slew with a 20% margin and then
  repaired hold, and the hold buffers were placed without that margin: four
  of them stood in the queue channel up to 38 um from INVx1 drivers in the
  converter. ``flow/post_grt.tcl``, the stage's closing hook, now repairs
  slew again, then setup and hold, then slew once more, each followed by a
  legal placement and an incremental global route.
- **Shift hold.** A scan input's hold counts from the clock's mean arrival
  at the registers, and each timer picks its own reference register for
  that mean. In r15 the eco stage timed ``scan_in[2]`` against the clock
  pin of a converter register and read +3.1 ps; sign-off, in shift mode,
  used an ingest register and read -0.58 ps, because the chain's first flop
  sits behind a clock gate, 64 ps after its reference. ``flow/pre_grt.tcl``
  now puts an HB4xp67 delay cell behind each scan input's ``scan_en`` gate.
  The scan inputs have no setup need for this time (shift runs at 100 MHz,
  and the gate holds them at 0 in the functional mode).
- **Eco margin.** The eco stage's hold margin went from 3 to 6 ps
  (``flow/eco.mk``).

A trial of the new hook on r15's global-route database (routed again from
scratch in the trial, so its slack differs from the stage's) found 54 nets
over the slew margin, left no pin over its limit, and brought hold back to
the 10 ps margin with 164 buffers.

A first attempt, r17, ran only the first form of the hook (slew repair
once, commit 5ced135) from r15's clock-tree database. It was stopped by the
end of a working session during its global route and gave no result.

2 How it ran
============

The repository was cloned fresh at commit 989f085 into a new folder, with
``build/`` linked to an empty folder under ``/var/cache``, and ``make cts``
ran synthesis, floorplan, placement and the clock tree at the thread count
pinned in the Makefile (8). Since these stages do not read the files that
the two later commits change, the clone was then brought forward to
87820e8 before the global route, and ``make final`` ran the rest (14
threads in the detailed route). The placed and clock-tree databases are
byte for byte those of r15 (``cmp`` of ``3_place.odb`` and ``4_cts.odb``),
so the first stages repeat exactly. ``make signoff SIGNOFF_ARGS="--record
-j 14"`` then ran the sign-off command, the views, the triage, the layout
checks, the scan shift and the four-state run, and ``make handoff RUN=r18``
wrote the package.

The table gives each stage's wall time and peak memory, from the flow's
logs.

======================  ==========  ===========
Stage                   Wall time   Peak memory
======================  ==========  ===========
Synthesis               3 min       0.9 GB
Floorplan to placement  12 min      1.9 GB
Clock tree              7 min       2.5 GB
Global route, repair    29 min      4.0 GB
Detailed route          87 min      41.6 GB
Fill, eco, final, GDS   9 min       4.1 GB
Flow in all             2 h 27 min  41.6 GB
make signoff            32 min
make handoff            3 min
======================  ==========  ===========

Of the 29 minutes of global route, the closing hook took 3. Its first
slew repair found 20 nets over the margin and buffered 17; the timing
repair then found no setup miss and 16 hold endpoints under the margin,
which 17 buffers mended; the last slew repair found none. The stage ended
at +1.9 ps of setup on its own parasitics (r15: +0.4 ps), with no overflow
on any layer.

The detailed router's passes compare with r11's and r15's as follows.

=====  =============  =============  =============
Pass   r11 faults     r15 faults     r18 faults
=====  =============  =============  =============
0      35,731         36,466         36,612
1      5,431          5,559          5,622
2      3,943          4,186          4,153
3      176            116            141
4      35             7              4
5      1              1              4
6      1              1              0
7      0              0
=====  =============  =============  =============

The route reached 0 faults in its seventh pass, one before the last
allowed.

The eco stage read -36.1 ps of setup and +0.4 ps of hold on its own
extraction before its swaps. The setup figure lies on the ``scan_en``
tree's ``SE`` pins, under the 2,000 ps bound that only the flow's SDC sets
(``constraints/mhe_func.sdc``, implementation branch): its tree took
2,309 ps to the worst pin against 2,273 ps required. Sign-off holds
``scan_en`` constant in each mode, so it does not time this bound. The
stage made 45 swaps, all for hold, and left +3.5 ps of hold and no slew
violation.

3 Result
========

``make signoff`` ended with every step passed. The sign-off command's
summary (``runs/r18_signoff.txt``)::

    SIGNOFF PASS mhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The steps of ``make signoff`` gave these results.

==================================  ===================================================
Step                                Result
==================================  ===================================================
``signoff run signoff/mhe.toml``    SIGNOFF PASS, 28 passed, 3 of 3 goals
``make views``                      pass, 8 of 8 views (``scripts/check_views.py``)
``make triage``                     pass
``make check-layout``               pass, 6 of 6 checks
``make scan-sim``                   pass, 16 of 16 chains
``make four-state-sim``             pass, results equal to the model, 192 of 17,131
                                    flops unknown at the end
==================================  ===================================================

4 Figures against r11 and r15
=============================

The table compares r18's figures with r11's (which r12 and r14 repeat) and
r15's, all from the sign-off command unless named.

=============================  ==============  ==============  ==============
Figure                         r11             r15             r18
=============================  ==============  ==============  ==============
Synthesized cells              95,429          95,676          95,676
Placed cells (taps aside)      103,305         104,803         104,871
Cell area um2                  14,620          14,722          14,732
Die area um2                   38,631          38,631          38,631
Setup at SS                    +29.4 ps        +11.2 ps        +18.2 ps
Hold at FF, func               +3.35 ps        +3.76 ps        +3.45 ps
Hold at FF, shift              +3.35 ps        -0.58 ps        +3.45 ps
Worst data slew at SS          0.307 ns        0.367 ns        0.306 ns
Clock slew at TT (limit 60)    43.6 ps         54.5 ps         59.7 ps
core_clk port skew at SS       16.3 ps         13.1 ps         9.8 ps
Mean core_clk arrival at SS    383 ps          410 ps          407 ps
Wire length um                 756,775         763,874         764,325
Power at TT                    52.71 mW        52.84 mW        52.84 mW
IR drop VDD, VSS               1.10%, 0.94%    1.12%, 1.16%    1.12%, 1.16%
DRC markers judged             0               0               0
Router faults                  0               0               0
Mutants, control mutants       30/30, 14/20    30/30, 14/20    30/30, 14/20
Line, branch coverage          99.0%, 98.5%    99.0%, 98.5%    99.0%, 98.5%
Frame cycles, worst solve      81,979, 550     81,979, 550     81,979, 550
=============================  ==============  ==============  ==============

What moved and why:

- The two failed items pass: the worst data slew is 0.306 ns (a converter
  input, not a queue net), and shift hold equals functional hold, +3.45 ps
  on an accumulator-to-snapshot path; no scan input is near the worst.
- Setup rose by 7 ps and the cell count by 68 (the hook's buffers and the
  16 delay cells); the route differs from r15's after the clock tree, so
  the worst paths differ too.
- Functional hold fell from +3.76 to +3.45 ps, on a path that the eco
  stage's 6 ps margin reached but could slow by one flavour only.
- The worst clock pin's slew at TT rose from 54.5 to 59.7 ps, 0.3 ps under
  the 60 ps limit, on ``g_group[1].u_group/g_lane[0].g_used.u_lane/stall_q``.
  The tree is r15's. On the eco stage's extraction, this flop and a second
  stall copy hang directly on the upper tree net
  ``clknet_5_15_0_core_clk_regs``, whose BUFx12 at (76, 98) um drives 21 fF
  of wire to four leaf buffers near (95, 150) um, so the slew at the two
  flops follows that net's detailed route, which differs from r15's. It is
  the thinnest margin of the release; a leaf buffer of their own would
  remove the dependence, and needs the tree again.

5 The release commit
====================

Release 1.0 is commit 950cf10, tagged ``v1.0``. The commits after 87820e8
up to it change only the README, the documents in ``doc/`` and the run
records, which no stage of the flow reads. Two runs confirm this.

- A fresh clone of commit 8782c40 computed every stage's content hash, from
  the netlist to the views, into an empty build folder, and each hash
  equalled the one in r18's build. After a one-line change to
  ``flow/eco.tcl`` the same comparison reported the eco and final stages
  as different.
- A fresh clone of ``v1.0`` with its build folder linked to a copy of
  r18's, without the sign-off and hand-off output, ran ``make signoff
  SIGNOFF_ARGS="--record -j 14"``. No flow stage was redone. Every step
  passed, in 27 min. The sign-off command gave SIGNOFF PASS with 28 passed,
  and every figure of its report equals r18's except the RTL simulation's
  run time. ``--record`` left ``runs/signoff.csv`` unchanged, and
  ``make handoff RUN=r18`` wrote the 11 files with the same sizes and
  checksums as r18's package, under a manifest that names commit 950cf10.

``.ci/run`` on a fresh clone of ``v1.0`` with an empty HOME and nothing
beside it ended 5 passed, 0 failed, in 18.4 min (1,105 s).

6 Next
======

The thin margins stand as open items: clock slew 0.3 ps under its limit
at TT, functional hold at FF +3.45 ps, and the flow's own ``scan_en``
bound missed by 36 ps at the eco stage. Each needs the route again.
