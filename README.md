# haedus-mhe

The mesh homography estimator (`mhe`) turns one frame of matched feature
points into a homography for each of the 117 vertices of a 12 x 8-cell mesh,
for the parallax-robust stabilization path of a phone ISP. It is hardened as
one flat ASAP7 block with core_clk at 900 MHz at SS, a 200 MHz configuration
ring on cfg_clk and seven SRAM macros. Points arrive on a 64-bit valid/ready
stream, are accumulated into weighted normal equations by a broadcast MAC
array, and are solved by one FP32 Cholesky unit with a neighbour prior.

**Release 1.3 (commit a9a60fc, run r28) is the released design.** Run
r28 cloned the repository into a fresh folder with `build/` linked to an
empty folder under `/var/cache` and ran `make signoff
SIGNOFF_ARGS="--record -j 14"`, which built the base and the trial ECO
with no file from outside the repository. Its 12 steps passed, the
trial ECO's four in a second run after two fixes of the ECO flow (open
items): the base with **SIGNOFF PASS, 28 checks passed and 3 of 3
goals**, the project's checks, the drop-in check against 1.2's and 1.1's
abstracts and the ECO-readiness check, and the trial ECO with **SIGNOFF
PASS, 28 checks passed**, its summary and its directed test
(`runs/r28_release13.rst`); `make handoff RUN=r28` then wrote the
package. The clone started at
commit e7a8220 and was brought forward during the run: to 2cf97c5 after
its clock-tree stage (a hold margin behind the spare flops, found in run
r27), to 613e872 after its final stage (the base's DEF checksum in
`eco/base.sha256`), and to a9a60fc before the trial ECO's steps ran
again. Every file of the base is built
from 2cf97c5's inputs, which no later commit changes; the release
commit is a9a60fc, at which the trial ECO's steps and the hand-off ran.
The commits after it change documents, the ECO flow and its checks,
and the list of open items, not the base.

Run r30 cloned commit 45b1340 into a fresh folder, left `build/` an
ordinary empty folder of the clone, as a clean clone has it, and ran
`make signoff SIGNOFF_ARGS="--record -j 14"` (`runs/r30_clean_clone.rst`).
Its 13 steps passed, 0 failed, in 2 h 35 min at 17.2 GB: the base came
out as the released one byte for byte (final DEF 04da5fc8...,
`eco/base.sha256`) with **SIGNOFF PASS, 27 checks passed and 3 of 3
goals**, the project's checks passed, and the trial ECO, rebuilt on it,
gave **SIGNOFF PASS, 28 checks passed**, equiv 14703 of 14703 registers,
its summary's targets and its directed test 4 of 4. The lock check was
not applicable in the clone, which lay outside the folder beside which
the locked limits are kept; in the project's own checkout it passed on
the same files.
Commit 45b1340 mended `make eco`, which had applied neither of the
ECO's patches to its copy where `build/` is an ordinary folder of the
checkout (release notes section 1.7). A clean `make signoff` can still
stop at `make eco` when the base's global route comes out otherwise
(open items).

Release 1.3 is release 1.2's RTL, synthesized netlist (byte for byte),
function, outline, pins and spare map with the clock tree and the repair
margins changed (datasheet section 14), so it is a drop-in replacement
for 1.2 and 1.1. The causes were read first, on run r24's placement and
final database (`runs/r26_clock_causes.rst`): the spare flops among the
tree builder's sinks made the free-running registers' tree 14.8 ps later
than the gated trees and three cfg_clk leaves 45 to 103 um long, and the
routed tree drifted the free tree 19.9 ps later again. Release 1.3 takes
the spare flops off the tree builder's sinks and joins them to leaves
near them, splits leaves over 36 um, takes a delay buffer out of the free
tree's root, balances the port registers' leaves, keeps 12 ps of setup
in the repairs and the eco stage, and adds hold margin at global route at
the converter's slot registers and behind the spare flops; each change
was judged at the tree and at global route on r24's placement
(`runs/r27_clock_plan.rst`). Setup at SS rose from +4.5 to +12.8 ps, the
worst clock slew fell from 55.8 to 37.2 ps, sign-off's port measure from
50.0 to 23.9 ps of 55.6 and the homography's port-register skew from
36.8 to 18.6 ps, at 31.43 mW (1.2: 31.49). Two aims are missed and
stand under open items with their causes: hold at FF inside the block
(+4.9 ps against +6) and the port-register skew of about 10 ps on each
interface (homography 18.6 ps and points 13.4 ps at SS; the ring interfaces, 7.1 and 5.8 ps, meet it); two gated leaves still span over 40 um (66.3 and
41.5 um).

The interface specification, the datasheet and the integration notes
were corrected after the release commit where they stated less than, or
other than, what the 1.3 block does (release notes section 1.6); the
block is unchanged.

Releases 1.2, 1.1 and 1.0 stay as released. Release 1.2 (commit 6b1b46c,
run r25) added 765 spare cells in 53 groups, the metal-only ECO flow
(`make eco ECO=NAME`) and a trial ECO that proves it (`eco/trial`,
datasheet section 13), and corrected the power accounting (run r22).

To rebuild a release: clone the repository, check out its commit
(a9a60fc for 1.3, 6b1b46c for 1.2, b536a5a for 1.1, 950cf10 for 1.0;
tags `v1.3`, `v1.2`, `v1.1` and `v1.0` where the repository carries
them), link `build/` to an empty folder outside the checkout (the
`make eco` of 1.3's and 1.2's commits applies the trial ECO's patches
only then, release notes section 1.7; from commit 45b1340 on, `build/`
may also be an ordinary empty folder of the checkout), then run
`make signoff` and `make handoff RUN=rNN` with the release's run (r28,
r25, r21 or r18). The release notes of all four are in
`doc/release_notes.rst`, and the integration figures, the spare map, the
ECO procedure and the drop-in statements in `doc/integration.rst`.

![Routed layout of release 1.3 (run r28): SRAMs in blue, cells in grey, spare groups in orange (channel groups outlined); the detailed router left no fault](runs/mhe_detailed_route.png)

The clock tree's leaves of the port registers of 1.3, with each leaf's
driver, the arrival at its input and at its registers, are tabled in
`runs/r28_port_leaves.txt` (written by `scripts/clock_leaves.py`).

The table gives each target against the figures of releases 1.1, 1.2
and 1.3, from run r21 (1.1, flow at commit 1561c72), runs r24 and r25
(1.2; r25 rebuilt r24's base bit for bit) and run r28 (1.3). Power and
drop of 1.1 are run r22's, restated with each SRAM counted once; 1.0's
figures stand in its release notes. Figures on paths through the SRAMs
rest on their typical-only timing views and are estimates.

| Target | Limit | 1.1, run r21 | 1.2, runs r24 and r25 | 1.3, run r28 | Source |
|---|---|---|---|---|---|
| `make signoff` | every step passes | 6 of 6 | 12 of 12, base and trial ECO, from a fresh clone of 6b1b46c in 2 h 07 min at 17.0 GB (r25) | 12 of 12, base and trial ECO (the ECO's steps run again after two fixes of its flow, see open items), then `make handoff` (r28); 13 of 13, base and trial ECO, from a fresh clone of 45b1340 with `build/` an ordinary folder, in 2 h 35 min at 17.2 GB (r30); a clean rebuild can stop at `make eco` when global route comes out otherwise, 1 of the 2 made since the release (r29a; open items, `signoff/pending`) | `make signoff` |
| Sign-off command, base | SIGNOFF PASS | PASS, 28 passed, 3 of 3 goals | PASS, 28 passed, 3 of 3 goals | PASS, 28 passed, 3 of 3 goals (r28); PASS, 27 passed, 3 of 3 goals, lock not applicable in the clone (r30) | sign-off |
| Sign-off command, trial ECO | SIGNOFF PASS |  | PASS, 28 passed (r25) | PASS, 28 passed (r28); PASS, 28 passed, equiv 14703 of 14703 registers, rebuilt on the released base from a fresh clone with `build/` an ordinary folder, lock not applicable there (r30) | sign-off (`eco/trial/mhe_trial.toml`) |
| core_clk at SS with OCV | 1.111 ns, WNS >= 0 (1.2: as good as 1.1; 1.3 aim: at least +9.1 ps) | +9.1 ps | +4.5 ps (aim missed) | +12.8 ps (aim met) | sign-off |
| Hold at FF | WNS >= 0 (1.2 and 1.3 aim: +6 ps) | +4.41 ps, both modes | +4.6 ps, both modes (aim missed) | +4.86 ps, both modes, `u_solver/mul_wb[30]` to `g_tm[28].word[30]` (aim missed) | sign-off |
| Port hold of the models, no input driver | >= 0 against the budget (1.2 and 1.3 aim: +6 ps) | +3.2 ps worst (point input, homography ready) | +6.3 ps worst (homography ready) | +8.6 ps worst (homography ready), +10.5 ps point input | `make views` |
| Global-route overflow | 0 | 0 | 0 | 0 | flow |
| Detailed routing | 0 violations | 0 after pass 6 (7th of 8) | 0 after pass 5 (6th of 10) | 0 after pass 5 (6th of 10) | flow, sign-off |
| DRC (the kit's deck, judged rules) | 0 | 0 in 74 of 368 windows | 0 on the windows that the command samples (74 of 368 by its rule); 33,042 markers in rules that stock blocks break too are not judged | 0 on the windows that the command samples (its rule takes a fifth of the die, 74 of 368 windows at this outline); 33,343 markers in rules that stock blocks break too are not judged | sign-off |
| LVS | clean | clean | clean | clean | sign-off |
| Port-register skew | 5% of the period (1.2 and 1.3 aim: about 10 ps on each interface) | 18.2 ps of 55.6 ps (homography) | 36.8 ps of 55.6 ps (homography; aim missed) | 18.6 ps of 55.6 ps (homography), 13.4 ps (points), 7.1 and 5.8 ps (ring in, out) at SS (aim missed on the homography and the points); sign-off's port measure 23.9 ps of 55.6 ps (1.2: 50.0) | `scripts/check_layout.py` |
| Sign-off's port measure (`port_skew`, func) | 5% of the period from the mean arrival (1.3 aim: at most half) | 26.0 ps of 55.6 ps at SS | 50.0 ps of 55.6 ps at SS | 23.9 ps of 55.6 ps at SS, 15.3 ps at FF (aim met) | sign-off |
| Slew | 0.32 ns data, 60 ps clock (1.2: clock as good as 1.1; 1.3 aim: about 40 ps) | worst data pin 0.313 ns at SS; worst clock pin 35.2 ps at TT | worst data pin 0.285 ns at SS; worst clock pin 55.8 ps at TT, a spare flop (aim missed) | worst data pin 0.298 ns at SS; worst clock pin 37.2 ps at TT (aim met) | sign-off |
| Clock leaf span | 1.3 aim: no leaf net over about 40 um | 9 leaves over 40 um, largest 79.8 um | 12 over 40 um, largest 103.0 um | 2 over 40 um, 66.3 and 41.5 um, both gated converter and solver leaves with an inverter as dummy load, which the flow's split took for mixed nets (aim missed) | `scripts/clock_leaves.py` |
| Static IR drop | <= 3% per rail | 0.85% VDD, 0.95% VSS | 0.89% VDD, 0.99% VSS | 0.89% VDD, 0.99% VSS | sign-off |
| Power on the workload at TT | 1.1 aim <= 50 mW; 1.2 and 1.3 aim <= 31.61 mW (1.1 plus 0.5 mW) | 31.11 mW (stated 48.6) | 31.49 mW | 31.43 mW | sign-off |
| Power by group: clock, registers, logic, SRAMs | reported | 4.79, 3.75, 4.71, 17.86 mW | 5.02, 3.86, 4.75, 17.86 mW | 4.95, 3.85, 4.76, 17.86 mW | sign-off |
| Die area | <= 38,700 um2 (locked); 1.2 and 1.3 keep 1.1's outline | 35,047 um2 (228.528 x 153.360 um) | 35,047 um2 (228.528 x 153.360 um) | 35,047 um2 (228.528 x 153.360 um) | sign-off |
| Drop-in for 1.2 and 1.1 | same size, pins, shapes, layers |  | pass, 390 pins, 436 shapes | pass against 1.2's and 1.1's abstracts, 390 pins, 436 shapes | `make check-dropin` |
| Spare cells | ECO-readiness check |  | pass; 48 whole and 5 channel groups, 765 cells, 95.4 um2, 101 flops (93 core_clk, 8 cfg_clk); worst 18.2 um (open rows, limit 20), 26.9 um (channels, 30), 25.2 um (spare flop, 40) | pass; 1.2's groups, masters and places; worst 18.2 um (open rows, limit 20), 26.8 um (channels, 30), 25.0 um (spare flop, 40) | `make check-spares` |
| Throughput frame (`bench_frame_cycles`) | <= 99,999 (plan 95,000) | 81,978 | 81,978 | 81,978 | sign-off |
| Worst solve (`bench_solve_cycles_max`) | <= 700, program <= 600 | 550 | 550 | 550 | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | sign-off |
| Line and branch coverage | 90% | 99.0%, 98.6% | 99.0%, 98.6% | 99.0%, 98.6% | sign-off |
| Gate-level bench, equivalence, rtl, crossings | pass | pass | pass | pass | sign-off |
| Synthesized cells | 1.1 aim <= 82,000 | 79,621 | 79,621 | 79,621 (netlist byte for byte 1.2's) | sign-off, `scripts/unit_cells.py` |
| Placed cells, taps aside | about 50,000 (requirements' estimate) | 86,760 | 89,201 (765 spares) | 89,135 (765 spares) | `scripts/check_layout.py` |
| Utilization | 54% at the start | 54.4%, 60.3% final | 54.4%, 61.0% final | 54.4%, 61.0% final | `scripts/check_layout.py` |
| SLVT share | <= 25% | 0.37% (318 of 86,760) | 0.40% (360 of 89,201) | 0.42% (375 of 89,135) | `scripts/check_layout.py` |
| M7 reservation, pin sides, macros | as planned | pass; 0 signal shapes in the 40 reserved columns | pass; 0 signal shapes in the 40 reserved columns | pass; 0 signal shapes in the 40 reserved columns | `scripts/check_layout.py` |
| Scan shift of all 16 chains | pass | 16 of 16 | 16 of 16 | 16 of 16 | `scripts/scan_shift_sim.py` |
| Four-state run under traffic | controls known, results equal the model | pass, 192 of 15,142 flops unknown | pass, 192 of 15,142 flops unknown | pass, 192 of 15,142 flops unknown | `make four-state-sim` |
| Triage: stall-enable paths | worst slack, fanout | setup +360.8 ps, hold +23.9 ps; fanout 16 | setup +291.3 ps, hold +39.0 ps; fanout 16 | setup +253.8 ps, hold +21.0 ps; fanout 16 | `make triage` |
| Triage: broadcast paths | worst slack, fanout | setup +478.5 ps, hold +10.5 ps; fanout 24 | setup +469.6 ps, hold +7.3 ps; fanout 24 | setup +467.0 ps, hold +9.2 ps; fanout 24 | `make triage` |
| Trial ECO: spares and nets | >= 1 flop and 4 gates from >= 2 groups; nets rerouted = touched + listed |  | 1 flop and 5 gates in 2 groups; 14 nets touched, 1 listed, 15 rerouted (4 more neighbours routed with the set were laid as they were, recorded apart) (r25) | 1 flop and 5 gates in 2 groups; 14 nets touched, 0 listed, 14 rerouted (15 neighbours routed with the set in four rounds were laid as they were, recorded apart) (r28, r30) | `make eco`, sign-off's frozen check |
| Trial ECO: layers changed | metal and via only |  | M1 to M6, V1 to V5; base layers, pins and outline unchanged; 2 flops renamed, no cell moved or resized (r25) | M1 to M7, V1 to V6; base layers, pins and outline unchanged; 2 flops renamed, no cell moved or resized (r28, r30) | `make eco`, sign-off's frozen check |
| Trial ECO: run time | under 30 minutes |  | 7.1 minutes, 5 router passes (r25) | 12.4 minutes, four route rounds, the last in 3 router passes (r28); 13.8 minutes, four rounds, the last in 3 passes (r30) | `make eco` |
| Trial ECO: slack | setup at SS and hold at FF >= 0 |  | setup +4.5 ps, hold +4.6 ps before and after (the base's worst paths) (r25) | setup +12.8 ps, hold +4.9 ps before and after (the base's worst paths) (r28, r30) | sign-off |
| Trial ECO: its own paths | setup at SS and hold at FF >= 0, reported | | not reported | setup +302.4 ps at SS, hold +11.8 ps at FF, over 6 endpoints each (r28, r30) | `make eco-summary` |
| Trial ECO: directed test | fails on the base, passes on the ECO, RTL and netlist |  | 4 of 4 as expected (r25) | 4 of 4 as expected (r28, r30) | `make eco-test` |
| Hand-off package | built | 11 files with a manifest | 11 files with a manifest, version 1.2 (r25) | 11 files with a manifest, version 1.3 (r28) | `make handoff` |
| CI from a fresh clone, empty HOME | within 20 minutes (aim) | 16.2 minutes (971 s) on b536a5a | 15.8 minutes (947 s), 5 passed, 0 failed, on the release commit 6b1b46c, with the release build's directed test and two timing reports sharing the machine for part of it; 14.4 minutes (864 s), 5 passed, on commit 943d894 (documents only after 6b1b46c) with the machine to itself | 16.2 minutes (971 s), 5 passed, 0 failed, on the release commit a9a60fc, with the release run's hand-off sharing the machine for its first minutes; 17.4 minutes (1,041 s) on 613e872 beside the release run's views and checks; 21.3 minutes (1,280 s), 5 passed, 0 failed, on 6efc49e beside a `make eco` (r29), over the 20-minute aim; 16.2 minutes (969 s), 6 passed, 0 failed, on 45b1340 (with the ECO copy test) beside run r30's sign-off; 13.8 minutes (829 s), 6 passed, 0 failed, on 6198f79 with the machine to itself | `.ci/run` |

## Open items

These are the open items of release 1.3 (run r28). Those of 1.0, 1.1 and
1.2 stand in their release notes, and the ones below that 1.3 did not
change are carried from 1.2. No sign-off check is open on this project's
runs. `signoff/pending` holds one row of the project's own, the first
item, which was found after the release (runs r29 and r30).

- **The global-route stage does not repeat exactly, so a `make signoff`
  from empty can stop at `make eco`** (`signoff/pending`, row
  `grt_repeat`). Of the two clean rebuilds of release 1.3's base made
  since the release, one (r29a) gave another base (final DEF sha256
  d9b0b259..., hold +2.5 ps at the eco stage against +4.9 ps) and one
  (r30) the released one (04da5fc8..., `eco/base.sha256`); `make eco`
  refuses any base but the released one, so `make signoff` then fails at
  the trial ECO's four steps. The cause is the stage's incremental global
  route, `global_route -end_incremental` after its first design repair
  and detailed placement (the flow's `scripts/global_route.tcl`). Five
  runs of the stage's first steps from the released clock-tree database
  at the pinned 8 threads (`runs/r30_grt_probe.tcl`) gave byte-equal
  guides after the first route, netlists after the design repair and
  placements; the incremental route's guides then differed on 619 of
  87,329 nets between runs. Of the three runs with the usual randomized
  address-space layout, one took the released base's way and two the
  other; the two runs with the layout fixed (`setarch -R`) both took the
  other. The timing repair that follows starts from the parasitics of
  those guides (its first row reads -229.3 ps on the released way,
  -229.2 ps on the other), and the bases part from there. The router is
  a binary of the installed flow, and the cause inside it was not
  traced. No mend was found that keeps the frozen base's scripts and
  database: a fixed layout gave the other way, and the thread count is
  part of every stage's input hash, so another count rebuilds the base
  from synthesis. When `make eco` refuses a rebuilt base, running the
  stage again (remove `build/flow/stamps/grt.done`, then `make signoff`)
  redoes global route and the stages after it; in run r29 that gave the
  released base at the first try.

- **Hold margin inside the block** (a 1.2 and 1.3 aim, missed). Hold at
  FF is +4.86 ps in both modes against the aim of +6 ps, from
  `u_solver/mul_wb[30]` to `u_solver/g_tm[28].word[30]` and two more
  `g_tm[*].word[30]` registers (+5.3 and +6.0 ps). The capture registers
  sit behind the clock gates of `g_tm[*]` and are clocked 80 ps after the
  launch register, which is on the free-running tree. The free tree lost
  a delay buffer at its root against a drift of 15 ps that runs r21 and
  r24 had shown from the tree stage to the extraction, but in run r28 the
  free tree did not drift (21.5 ps before the gated trees at the tree
  stage, 22.3 ps extracted), so the free-to-gated paths hold by a wider
  skew than planned. The repairs at global route held them at 10 ps;
  the extraction took about 5 ps, and the eco stage found no cell to slow
  on 24 hold paths that keeps 15 ps of setup. The models' ports, the
  converter's slot registers (+6.3 ps, 1.2: +4.6) and the scan hops behind
  the spare flops meet the aim.
- **Port-register skew on each interface** (a 1.2 and 1.3 aim, missed).
  The project's measure (`scripts/check_layout.py`) is 18.6 ps on the homography and 13.4 ps on the points at SS (13.4 and 7.5 ps at FF), 7.1 and 5.8 ps on the ring input and output
  against the aim of about 10 ps (1.2: 36.8 ps on the homography).
  Sign-off's own port measure is 23.9 ps of the 55.6 ps allowed (1.2:
  50.0 ps), under half of it, which meets that aim. The homography's 267
  registers stand over about 100 x 66 um on 37 leaves under several upper
  branches of the free tree, which reach them up to 15 ps apart once
  extracted; the reset synchronizer's flop is no longer apart from them.
  The balance changes a leaf's buffer by flavour and size (a few ps each)
  and judges it on the tree stage's and the global route's parasitics; a
  tree of the interface's own, balanced as one, was not built.
- **Two gated clock leaves over 40 um.** `clknet_3_2__leaf_u_convert/meta_clk`
  spans 66.3 um and `clknet_2_2__leaf_u_solver/g_tm[14].gclk` 41.5 um
  (read by `scripts/clock_leaves.py` on run r28's final database; 1.2:
  nine over 40 um, the largest 103.0 um). Each carries an inverter that
  the tree builder added as a dummy load, and the split of long leaves
  counts only buffers as dummy loads, so it took these nets for mixed
  ones and left them. Their slew is within the limit (the worst clock pin
  at TT reads 37.2 ps). The fix belongs to the flow of a later release.
- **The trial ECO's steps ran twice in run r28.** In `make signoff` at
  commit 613e872 the ECO's record stopped in a session that timed its own
  paths on a SPEF read back from the ECO's database (over 1,000 nets
  without parasitics, and the renamed spare flop not found), and its
  sign-off failed on one M3 corner spacing between a neighbour routed in
  the second round and a neighbour that round found and left held.
  Commits 52b9ee9 (the own paths read from the ECO's sign-off tables) and
  a9a60fc (route rounds go on while new neighbours are found, up to the
  fourth) fixed the flow, and `make eco`, `eco-signoff`, `eco-summary` and
  `eco-test` ran again at a9a60fc and passed. The own paths are the
  endpoints at the ECO's cells and those whose worst path starts at one;
  a path through a spare gate that starts and ends at other registers is
  not among them.
- **The ECO's lock check** is not applicable in the trial ECO's run,
  which runs from the patched copy, where the sign-off command finds no
  lock to compare. The copy's `signoff/mhe.limits.toml` is the project's,
  which the base run's lock check compares.
- **Cell aims of two units.** The configuration banks come to 8,232 cells
  (aim about 7,000) and the converter to 7,752 (aim about 5,000); the
  causes are in datasheet section 10. The block total, 79,621, is under
  the 82,000 aimed at, and still about 1.6 times the requirements'
  estimate of 50,000, a deviation that the datasheet's corrected size
  states.
- **A surviving mutant in the solver.** Mutant 4 of the overall draw (bit
  0 of `add_dest[4]` stuck at 0 in the write compare of shared word 21,
  `mhe_solver.sv` line 372) survives. The program never writes word 21
  from the adder, so no bench can reach the change. The control survivors
  are the five of 1.0 that remain (`mhe_mac_group.sv` 86, `mhe_solver.sv`
  112 and 716, `mhe_sequencer.sv` 126, `mhe_mac_lane.sv` 213), argued
  unreachable from the ports at 1.0.
- **The divider's held registers.** `mhe_fp_divsqrt` holds about 200
  flops by multiplexer while idle. Its clock gating is not in 1.1, 1.2 or 1.3.
- **The DR-12 flag is not observable.** A null contribution still writes
  zeros into every accumulator, so no port test can tell the flag's path
  apart from its absence.
- The trial ECO's new logic is reached by one locked run only, where its
  effect is hidden, so its mutants rest on its own directed test, which
  is not in the mutant draw.
- The four-state run under traffic ends with 192 of 15,142 flops unknown,
  read registers of point banks that its short frame does not read.
- The equivalence and rtl checks compare with `scan_en` at 0 only, and do
  not compare `scan_out`; the scan shift simulation covers shift mode.

## RTL freeze

The RTL was frozen at commit d604172, from which the databases of r03 to r08
are built. Two changes have been made since. At commit 1a238ef the RTL came
to keep the register layout that synthesis gives it, so that the sign-off
rtl check can pair the netlist with the RTL (`runs/r07_rtl_check.rst`);
runs r09 to r14 are built from it. At commit e911065 the ingest's running
pair total and the lane accumulators gained a synchronous reset, because
the four-state run under traffic found `pt_ready`, `hom_valid` and every
result unknown on the synthesized netlist (`runs/r16_four_state_traffic.rst`);
runs r15 and r18 are built from it. The RTL of release 1.1 was frozen at
commit 70d3da5, after three changes with their own commits: the clock-gated
configuration banks (c336026), conversion in place (e8d6f1e) and the
solver's register file (70d3da5); runs r19 to r21 are built from it. Release
1.2 keeps that RTL, and runs r23 to r25 are built from it; release 1.3
keeps it too (runs r26 to r28), since its trial ECO's patch is written
against it (review DR-24). A later RTL
change needs a reason from a report, a review or a failing test, and after
a release it is made as an ECO, with the RTL change as a patch in `eco/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module per file, top `mhe` |
| `model/` | bit-exact Python reference model, FP32 arithmetic, solver program generator |
| `tb/` | top-level testbench, unit benches, four-state and scan benches, behavioural macro and ICG models |
| `tests/cases/` | test vectors generated by `model/gen_cases.py` |
| `constraints/` | functional and shift-mode SDC |
| `flow/` | OpenROAD-flow-scripts settings, floorplan, power grid, scan, eco and view scripts |
| `scripts/` | project checks and reports |
| `signoff/` | sign-off configuration, locked limits, and `pending`, the list of open items |
| `eco/` | metal-only ECOs on the released base (`trial`), and the base's final DEF checksum |
| `views/` | the abstracts of releases 1.1 and 1.2, against which the drop-in check holds later abstracts |
| `runs/` | run table, run records and report excerpts |

## Tools

The project needs OpenROAD-flow-scripts (with Yosys and OpenROAD), the ASAP7
kit, Verilator, Icarus Verilog, Python 3 and the machine's `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS from `signoff run
signoff/mhe.toml` is signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the ECO copy step in both layouts of `build/` (`make eco-copy-test`), the flow through global placement with its checks, the four-state run under traffic, and `signoff run --early` on the placed database; 13.8 minutes (829 s), 6 passed, on 15 cores from a fresh clone of 6198f79 with an empty HOME and the machine to itself (16.2 minutes on 45b1340 beside run r30's sign-off; 16.2 minutes, 5 steps, on the release commit a9a60fc; 15.8 minutes on 6b1b46c, 1.2, shared; 14.4 on 943d894 alone; 16.2 on `v1.1`; 18.4 on `v1.0`); the four-state run takes about a minute of it |
| `scripts/run_bench.sh` | the top-level bench runs on the RTL in Verilator |
| `python3 -m model.check` | the model's own checks |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | clock tree, global and detailed routing, fill, the eco stage (threshold-voltage swaps for hold and slew on the routed database's own extraction, `flow/eco.tcl`), the grid's via trim and GDS; each stage is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, then `signoff run signoff/mhe.toml` (with `SIGNOFF_ARGS`, for example `--record -j 14`), `make views`, `make triage`, `make check-layout`, `make check-spares`, `make check-dropin`, `make scan-sim` and `make four-state-sim`, then the trial ECO: `make eco-copy-test`, `make eco`, `make eco-signoff`, `make eco-summary` and `make eco-test` with `ECO=trial`; any failure fails it. `build/` may be an ordinary folder of the checkout or a link to a folder outside it |
| `make eco ECO=NAME` | the metal-only ECO in `eco/NAME` on the base's final database: checks the base against `eco/base.sha256`, applies the patches to a copy in `build/eco/NAME/src` (stopping if a file that a patch names is left unchanged), synthesizes it, reconnects spares by `eco/NAME/eco.tcl`, routes the touched nets alone and writes the flow variant `eco_NAME` (`doc/integration.rst`) |
| `make eco-copy-test` | the copy step of `make eco` alone, for `ECO` or the trial ECO, in a checkout of its own with `build/` an ordinary folder and with `build/` a link to a folder outside it: each file that the patches name must differ in the copy from the committed one (`scripts/eco_copy_test.py`); about a second, in CI |
| `make eco-signoff ECO=NAME` | the ECO's own sign-off, `signoff run eco/NAME/mhe_NAME.toml`, from the patched copy |
| `make eco-summary ECO=NAME` | the base's and the ECO's slack side by side, and the ECO's targets: nets rerouted, run time, verdict |
| `make eco-test ECO=NAME` | the ECO's directed test, which must fail on the base and pass on the ECO, on the RTL and on the netlists |
| `make check-spares` | the ECO-readiness check of the final database (`scripts/check_spares.py`; `--self-test` plants faults in a copy) |
| `make check-dropin` | the abstract against the released ones, `views/v1.2/mhe.lef` and `views/v1.1/mhe.lef` (`scripts/check_dropin.py`; `--self-test` alters a copy) |
| `make handoff RUN=rNN` | the triage again, then the views, `triage.rst` and `scan_chains.json` in `build/handoff` with a `MANIFEST` of each file's size, SHA-256, the commit and the run (`doc/integration.rst`) |
| `make scan-sim` | shifts a random pattern through all 16 scan chains of the final netlist in four-state Icarus |
| `make four-state-sim` | resets the synthesized netlist from unknown in four-state Icarus, then writes, reads back and commits a ring register and sends a short frame, and checks that `pt_ready`, `hom_valid` and `cfg_out_valid` are 0 in reset and known after it and that the results equal the model's; about a minute, so it stays in CI |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF with the reserved M7 columns open, SS and FF Liberty models (each corner in a session of its own), netlist, SPEF and the SDC of each mode, with each interface's port slack against its budget, then `scripts/check_views.py`, which holds them to each other |
| `make triage` | the timing triage of the final database: worst slack, worst path and worst driver fanout of the stall-enable and broadcast paths, setup at SS and hold at FF |
| `make check-layout` | utilization, SLVT share, skew and insertion delay, the M7 reservation, pins and macros on the final database |
| `python3 scripts/clock_leaves.py --odb DB --work DIR` | the clock tree's leaves of a database: insertion by clock, leaf spans, each port interface's leaves with their drivers and arrivals (`--spef slow=F fast=F` for an extraction) |
| `python3 scripts/path_skew.py --odb DB --spef F --corner slow\|fast --delay max\|min --work DIR` | launch and capture clock delay on the twenty worst paths, one corner loaded |
| `python3 scripts/unit_cells.py FILE` | synthesized cells, flops and area by unit from the flow's `synth_stat.txt` |

`build/` is never committed (`.gitignore`). It may be an ordinary folder
of the checkout, as in a clean clone and in CI, or a link to a folder
elsewhere, such as under `/var/cache`, which keeps a build apart from the
checkout.

Two files in `runs/` are kept from earlier runs and are outside the build
and CI: `runs/r13_hold_buffers.patch`, the hold-buffer change on the
routed database that run r13 stopped, which applies at commit 141ecf7,
and the global-route probe of run r30 (`runs/r30_grt_probe.tcl` with
`runs/r30_cmp_guides.py`), which ran at commit 45b1340.
