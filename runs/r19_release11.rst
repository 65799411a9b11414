.. ----------------------------------------------------------------------
.. r19_release11.rst    Release 1.1 rebuild from a clean clone
.. ----------------------------------------------------------------------

================================================
r19: Release 1.1 rebuild from a clean clone
================================================

Run r19 is the rebuild of release 1.1 from the RTL frozen at commit
70d3da5. The sign-off command gave SIGNOFF PASS (28 passed, 3 of 3
goals), at 79,621 synthesized standard cells on a die of 35,047 um2, but
``make signoff`` failed one of its six steps, the port timing of the
hand-off models (``make views``), so release 1.1 is not signed off and
``make handoff`` made no package.

1 What changed since r18
========================

Release 1.0 (run r18) signed off with 95,676 synthesized standard cells.
Three RTL changes recover area in the units that held the excess, each
with its own commit and the unit's cells before and after (datasheet
section 10).

- **Configuration banks** (c336026). Each of the 141 ring-writable staging
  bytes has a clock gate of its own, and the active set one gate, in place
  of a hold and a reset multiplexer on every bit. ``mhe_cfg_regs`` and
  ``mhe_core_cfg`` went from 14,548 to 8,232 cells.
- **Conversion in place** (e8d6f1e). The converter reads the lanes'
  accumulators in their overwrite order and holds only the 17 entries that
  the next vertex can overwrite before their group is read. ``mhe_convert``
  went from 9,363 cells and 3,071 flops to 7,752 and 1,617.
- **Solver register file** (70d3da5). Words are assigned after scheduling
  and shared by temporaries that are never live together, and each read
  port selects only among its own operands. ``mhe_solver`` went from
  28,842 to 20,547 cells, with the same 550-cycle solve.

The flow gained one step. The clock-tree stage gives each register clock
pin that hangs on an upper tree net a leaf buffer of its own and fails if
one is left (591ff94). In r18 two stall copies were clusters of one on the
register tree and hung on ``clknet_5_15_0_core_clk_regs``, with 59.7 ps of
clock slew at TT against 60 ps. The floorplan script's north-row bound now
equals the macro script's (846ac4d), and the router writes its fault list
after every pass (69ef5dd).

2 How it ran
============

The repository was cloned fresh at commit 70d3da5 into a new folder, with
``build/`` linked to an empty folder under ``/var/cache``, and ``make
final`` ran every stage at the thread counts pinned in the Makefile (8, and
14 in the detailed route). The clone was then brought forward to commit
10556a3, whose later commits change only documents and the sign-off
configuration, which no flow stage reads, and ``make signoff
SIGNOFF_ARGS="--record -j 14"`` and ``make handoff RUN=r19`` ran there.

The table gives each stage's wall time and peak memory, from the flow's
logs, with r18's for comparison.

======================  ==========  ===========  ==========  ===========
Stage                   r18 time    r18 memory   r19 time    r19 memory
======================  ==========  ===========  ==========  ===========
Synthesis               3 min       0.9 GB       3 min       0.9 GB
Floorplan to placement  12 min      1.9 GB       11 min      1.7 GB
Clock tree              7 min       2.5 GB       6 min       2.3 GB
Global route, repair    29 min      4.0 GB       24 min      3.7 GB
Detailed route          87 min      41.6 GB      119 min     36.8 GB
Fill, eco, final, GDS   9 min       4.1 GB       7 min       3.7 GB
Flow in all             2 h 27 min  41.6 GB      2 h 50 min  36.8 GB
======================  ==========  ===========  ==========  ===========

The synthesized netlist has 79,621 standard cells and 7 macros, 10,769.7
um2 of cells, so the floorplan script gave a core of 225.072 x 149.040 um
at a utilization of 0.544 and a die of 228.528 x 153.360 um (35,047 um2,
38,631 um2 in r18). Global placement's own estimate of routing overflow
fell from 313 to 95 (1,531 tiles against 2,150).

The clock-tree step found three lone registers and gave each a BUFx4 leaf::

    post_cts: clkbuf_single_0 on clknet_5_3_0_core_clk_regs for g_group\[2\].u_group/g_lane\[0\].g_used.u_lane/stall_q$_SDFF_PP0_/CLK
    post_cts: clkbuf_single_1 on clknet_5_11_0_core_clk_regs for u_convert/hold_load_q$_SDFF_PP0_/CLK
    post_cts: clkbuf_single_2 on clknet_4_5__leaf_u_core_cfg\/active_clk for u_core_cfg/act_floor\[31\]$_SDFF_PP0_/CLK
    post_cts: 3 leaf buffers added, 0 register clock pins left on upper tree nets

The stage's repair ended at +6.4 ps of setup and +4.4 ps of hold on
placement parasitics, with 2,229 hold buffers (3,715 in r18).

Global route needed 15 extra iterations (13 in r18) and ended with no
overflow, 32.6% of the capacity used (32.2%). Its closing hook repaired
12 nets for slew, then 12 hold endpoints, and left +0.5 ps of setup and
+7.8 ps of hold on the stage's own parasitics (r18: +1.9 ps and +2.3 ps).

3 Detailed route
================

The router's passes compare with r18's as follows.

=====  ==========  ==========
Pass   r18 faults  r19 faults
=====  ==========  ==========
0      36,612      34,644
1      5,622       5,966
2      4,153       4,876
3      141         329
4      4           23
5      4           4
6      0           0
=====  ==========  ==========

The route reached 0 faults in its seventh pass, one before the last
allowed, as in r18, so release 1.1's aim of two passes to spare is missed.
After pass 3 the faults lay mostly in the solver (103 of 329 in the 20 um
square at (140, 60) um, 152 on M2 and 92 on M3). The four left after
passes 4 and 5 lay within 3 um of each other at (157, 67) um in the
solver::

    violation type: Short            net1048, u_solver/_10317_                 M2
    violation type: Metal Spacing    clknet_0_u_solver\/g_tm\[29\].gclk         M4
    violation type: Lef58CutSpacingTable  clknet_0_u_solver\/g_tm\[29\].gclk    V3
    violation type: Lef58CutSpacingTable  u_solver/_00140_, u_solver/_10464_    V4

One of them is again the root net of a gated clock branch, which carries
the tree's non-default rule (wider spacing), as one of r18's last four was.
The tree builder applies the rule to about 380 such short root nets, and
they cost tracks where the solver's read selects are densest. Building the
tree without the rule and applying it by query to the long trunks only is
the change that this cause points to; it needs the clock tree and the
route again and was not tried in this run.

4 Result
========

The first ``make signoff`` stopped at the sign-off command's crossings
check, which listed 1,378 crossings without an entry::

    FAIL  crossings    5 of 7 items passed, 88 s
          fail unlisted/func: 1378 crossings with no [[crossing]] entry: u_cfg_regs.g_byte[1].byte_q[1] (cfg_clk) to u_core_cfg.act_weight[9] (core_clk).

The clock-gated banks keep the staging set in one register a ring byte
(``g_byte[i].byte_q``), and the qualified crossing still named 1.0's
``stg_*`` registers. Commit 10556a3 names the new registers in
``signoff/mhe.toml``, with the same reason, and ``--only crossings`` then
passed 7 of 7. The run was stopped and ``make signoff`` started again from
the same database (no stage was redone). Its steps gave these results.

==================================  ===================================================
Step                                Result
==================================  ===================================================
``signoff run signoff/mhe.toml``    SIGNOFF PASS, 28 passed, 3 of 3 goals
``make views``                      fail, port hold at FF of two interfaces
``make triage``                     pass
``make check-layout``               pass, 6 of 6 checks
``make scan-sim``                   pass, 16 of 16 chains
``make four-state-sim``             pass, results equal to the model, 192 of 15,142
                                    flops unknown at the end
==================================  ===================================================

The views check reads each interface's port slack on the timing models,
which leave out the input drivers, against its budget::

    check_views: FAIL: point input: port slack below 0 against the budget (setup 186.4, hold -5.6)
    check_views: FAIL: homography ready: port slack below 0 against the budget (setup 341.7, hold -11.0)

The worst paths are ``hom_ready`` to ``u_output/valid_q`` and
``pt_data[53]`` to ``u_ingest/wr_data[53]``; r18 read +31.2 and +17.7 ps
on the same interfaces. The sign-off command times the ports with the
BUFx2 driver of the port budgets and passes, and the flow's hold repair
works with that driver too, so nothing in the flow holds the ports to the
models' view. A report of the two paths on the models' view at FF (a
scratch session with the views' constraints) shows the cause: the
capturing registers are clocked at 230.3 and 237.6 ps, 41 and 48 ps after
the mean arrival of 189.2 ps from which the budgets count, so the input
buffers and hold buffers on the paths (43 and 56 ps) do not cover the
skew, the 8 ps uncertainty and the library hold time. The item stands in
``signoff/pending`` with the package that depends on it.

That reading was wrong in its cause. The scratch session read the
constraints before the parasitics, as ``flow/views.tcl`` then did, so the
port budgets counted from a register picked as nearest the mean on
unannotated wires. Read the other way round on the same database, hold
from ``hom_ready`` is +9.1 ps and from ``pt_data[53]`` +14.5 ps without
input drivers (run r20's record, section 1).

5 Figures of 1.0 and 1.1
========================

The table compares r19 with r18, from the sign-off command unless named.

=================================  ==================  ==================
Figure                             1.0, r18            1.1, r19
=================================  ==================  ==================
Synthesized standard cells         95,676              79,621
Registers                          17,131              15,142
Placed cells (taps aside)          104,871             86,982
Cell area um2                      14,732              12,773
Die area um2                       38,631              35,047
Setup at SS                        +18.2 ps            +9.6 ps
Hold at FF, func and shift         +3.45 ps            +6.68 ps
Models' port hold at FF, worst     +10.7 ps            -11.0 ps
Worst data slew at SS              0.306 ns            0.295 ns
Clock slew at TT (limit 60)        59.7 ps             37.9 ps
Port-register skew at SS           9.8 ps              18.3 ps
Wire length um                     764,325             689,658
Power at TT                        52.84 mW            48.63 mW
 clock network                     6.34 mW             4.78 mW
 registers                         5.39 mW             3.75 mW
 combinational logic               5.75 mW             4.74 mW
 SRAM macros                       35.36 mW            35.36 mW
IR drop VDD, VSS                   1.12%, 1.16%        1.00%, 1.16%
SLVT share (check_layout)          0.41%               0.35%
DRC markers judged                 0 (82 windows)      0 (74 windows)
Router faults, pass reaching 0     0, pass 6           0, pass 6
Mutants, control mutants           30/30, 14/20        29/30, 15/20
Line, branch coverage              99.0%, 98.5%        99.0%, 98.6%
Frame cycles, worst solve          81,979, 550         81,978, 550
Stall triage setup, hold, fanout   +343.5, +37.5, 10   +360.2, +21.3, 16
Broadcast triage setup, hold       +381.0, +6.4        +487.5, +7.2
=================================  ==================  ==================

What moved and why:

- Cells, registers and area fell with the three RTL changes (datasheet
  section 10): 1,454 fewer converter flops, the solver's 551, and no
  multiplexer on the configuration banks' 2,341 flops. The die follows the
  cell area at the same utilization.
- Power fell by 4.2 mW, all outside the SRAMs. The clock network fell by
  1.56 mW and the registers by 1.64 mW: the 1,187 active configuration
  flops no longer see core_clk between commits, and the converter's
  snapshot is gone. The logic fell by 1.01 mW with the multiplexers. The
  SRAMs' 35.36 mW is their Liberty power on the same accesses.
- The worst clock slew fell from 59.7 to 37.9 ps: every register clock pin
  now hangs on a leaf net, and the worst pin is a converter register.
- Hold rose to +6.68 ps, past the eco stage's 6 ps margin, after 5 swaps.
  Setup fell to +9.6 ps on a different netlist and route; its worst paths
  were not compared with r18's.
- Port-register skew rose from 9.8 to 18.3 ps on the homography interface,
  within its 55.6 ps bound, on the new tree.
- The frame is one cycle shorter because the converter's last queue write
  comes one edge earlier than 1.0's.
- The stall triage's worst hold fell from +37.5 to +21.3 ps and its worst
  fanout rose from 10 to 16, on a converter-driven enable net
  (``u_convert/_00028_``).

6 Not run or not met
====================

- ``make handoff`` made no package (the views failed).
- The detailed route's aim of two passes to spare was missed (section 3).
- The clock-tree step's leaf buffers were checked by its own failure
  case on r18's tree; in r19 it found three lone registers and left none.
- No second rebuild from scratch was run. CI was measured on commit
  1248b66 (16.7 minutes, with the global route beside it) and on the
  commit that lands this record, de96425 (15.3 minutes, 5 passed, nothing
  beside it); 1.1 has no release commit.
