# haedus-mhe

The mesh homography estimator (`mhe`) turns one frame of matched feature
points into a homography for each of the 117 vertices of a 12 x 8-cell mesh,
for the parallax-robust stabilization path of a phone ISP. It is hardened as
one flat ASAP7 block with core_clk at 900 MHz at SS, a 200 MHz configuration
ring on cfg_clk and seven SRAM macros. Points arrive on a 64-bit valid/ready
stream, are accumulated into weighted normal equations by a broadcast MAC
array, and are solved by one FP32 Cholesky unit with a neighbour prior.

**Release 1.2 (commit 6b1b46c, run r25) is the released design.** A
`make signoff SIGNOFF_ARGS="--record -j 14"` from a fresh clone of
6b1b46c, with `build/` linked to an empty folder under `/var/cache` and
no file from outside the repository, rebuilt the base and the trial ECO
and passed all of its steps: the base with **SIGNOFF PASS, 28 checks
passed and 3 of 3 goals**, the project's checks, the drop-in and
ECO-readiness checks, and the trial ECO with **SIGNOFF PASS, 28 checks
passed**, its summary and its directed test (`runs/r25_release12.rst`).
The rebuilt base's final DEF has the checksum recorded in
`eco/base.sha256`, so it is run r24's base bit for bit.

Release 1.2 is release 1.1's RTL and function on 1.1's outline and pins
(a drop-in replacement), with 765 spare cells in 53 groups designed into
the base, a metal-only ECO flow (`make eco ECO=NAME`) and a trial ECO
that proves it (`eco/trial`, datasheet section 13). The trial ECO
reconnects one spare flop and five spare gates of two groups in the
metal and via layers only, in 7.1 minutes in run r25, and renames two
flops to the names that the patched RTL's synthesis gives their
registers, which sign-off's rtl check pairs by name. Four aims of the
release are missed and stand under open items with their figures and
causes: hold inside the block (+4.6 ps against +6), the homography's
port-register skew (36.8 ps against about 10), and the clock slew
(55.8 ps against 1.1's 35.2) and setup (+4.5 ps against 1.1's +9.1)
that were to stay as good as 1.1's.

Release 1.2 also corrects the power accounting: the locked limits no
longer add 2.5 mW to each SRAM, whose Liberty already gives it 2.55 mW.
Releases 1.0 and 1.1 counted each SRAM twice, and their power and drop
are restated in the table below (run r22, `runs/r22_power_restated.rst`).

To rebuild a release: clone the repository, check out its commit
(6b1b46c for 1.2, b536a5a for 1.1, 950cf10 for 1.0; tags `v1.2`, `v1.1`
and `v1.0` where the repository carries them), link `build/` to an
empty folder under `/var/cache`, then run `make signoff` and `make
handoff RUN=rNN` with the release's run (r25, r21 or r18). The release
notes of all three are in `doc/release_notes.rst`, and the integration
figures, the spare map and the ECO procedure in `doc/integration.rst`.

![Routed layout of release 1.2 (run r24, which run r25 rebuilt bit for bit): SRAMs in blue, cells in grey, spare groups in orange (channel groups outlined); the detailed router left no fault](runs/mhe_detailed_route.png)

The table gives each target against the figures of the three releases,
from run r18 (1.0, flow at commit 87820e8), run r21 (1.1, flow at commit
1561c72) and run r25 (1.2, a fresh clone of the release commit 6b1b46c).
Run r25's base is run r24's bit for bit (the same final DEF checksum), so
the base's figures are given as run r24 records them and run r25's
sign-off repeats them. Power and drop of 1.0 and 1.1 are run r22's,
restated with each SRAM counted once. Figures on
paths through the SRAMs rest on their typical-only timing views and are
estimates.

| Target | Limit | 1.0, run r18 | 1.1, run r21 | 1.2, runs r24 and r25 | Source |
|---|---|---|---|---|---|
| `make signoff` | every step passes | 6 of 6 | 6 of 6 | 12 of 12, base and trial ECO, from a fresh clone of 6b1b46c in 2 h 07 min at 17.0 GB (r25) | `make signoff` |
| Sign-off command, base | SIGNOFF PASS | PASS, 28 passed, 3 of 3 goals | PASS, 28 passed, 3 of 3 goals | PASS, 28 passed, 3 of 3 goals | sign-off |
| Sign-off command, trial ECO | SIGNOFF PASS | | | PASS, 28 passed (r25) | sign-off (`eco/trial/mhe_trial.toml`) |
| core_clk at SS with OCV | 1.111 ns, WNS >= 0 (1.2: as good as 1.1) | +18.2 ps | +9.1 ps | +4.5 ps (aim missed) | sign-off |
| Hold at FF | WNS >= 0 (1.2 aim: +6 ps) | +3.45 ps, both modes | +4.41 ps, both modes | +4.6 ps, both modes (aim missed) | sign-off |
| Port hold of the models, no input driver | >= 0 against the budget (1.2 aim: +6 ps) | +10.7 ps worst (ring input) | +3.2 ps worst (point input, homography ready) | +6.3 ps worst (homography ready) | `make views` |
| Global-route overflow | 0 | 0 | 0 | 0 | flow |
| Detailed routing | 0 violations | 0 after pass 6 (7th of 8) | 0 after pass 6 (7th of 8) | 0 after pass 5 (6th of 10) | flow, sign-off |
| DRC (the kit's deck, judged rules) | 0 | 0 in 82 of 408 windows | 0 in 74 of 368 windows | 0 (33,042 markers in rules that stock blocks break too are not judged) | sign-off |
| LVS | clean | clean | clean | clean | sign-off |
| Port-register skew | 5% of the period (1.2 aim: about 10 ps) | 9.8 ps of 55.6 ps | 18.2 ps of 55.6 ps (homography) | 36.8 ps of 55.6 ps (homography; aim missed) | `scripts/check_layout.py` |
| Slew | 0.32 ns data, 60 ps clock (1.2: clock as good as 1.1) | worst data pin 0.306 ns at SS; worst clock pin 59.7 ps at TT | worst data pin 0.313 ns at SS; worst clock pin 35.2 ps at TT | worst data pin 0.285 ns at SS; worst clock pin 55.8 ps at TT, a spare flop (aim missed) | sign-off |
| Static IR drop | <= 3% per rail | 1.08% VDD, 0.95% VSS | 0.85% VDD, 0.95% VSS | 0.89% VDD, 0.99% VSS | sign-off |
| Power on the workload at TT | 1.1 aim <= 50 mW; 1.2 aim within 0.5 mW of 1.1 | 35.34 mW (stated 52.8) | 31.11 mW (stated 48.6) | 31.49 mW | sign-off |
| Power by group: clock, registers, logic, SRAMs | reported | 6.34, 5.39, 5.75, 17.86 mW | 4.79, 3.75, 4.71, 17.86 mW | 5.02, 3.86, 4.75, 17.86 mW | sign-off |
| Die area | <= 38,700 um2 (locked); 1.2 keeps 1.1's outline | 38,631 um2 | 35,047 um2 (228.528 x 153.360 um) | 35,047 um2 (228.528 x 153.360 um) | sign-off |
| Drop-in for 1.1 | same size, pins, shapes, layers | | | pass, 390 pins, 436 shapes | `make check-dropin` |
| Spare cells | ECO-readiness check | | | pass; 48 whole and 5 channel groups, 765 cells, 95.4 um2, 101 flops (93 core_clk, 8 cfg_clk); worst 18.2 um (open rows, limit 20), 26.9 um (channels, 30), 25.2 um (spare flop, 40) | `make check-spares` |
| Throughput frame (`bench_frame_cycles`) | <= 99,999 (plan 95,000) | 81,979 | 81,978 | 81,978 | sign-off |
| Worst solve (`bench_solve_cycles_max`) | <= 700, program <= 600 | 550 | 550 | 550 | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 14 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | sign-off |
| Line and branch coverage | 90% | 99.0%, 98.5% | 99.0%, 98.6% | 99.0%, 98.6% | sign-off |
| Gate-level bench, equivalence, rtl, crossings | pass | pass | pass | pass | sign-off |
| Synthesized cells | 1.1 aim <= 82,000 | 95,676 | 79,621 | 79,621 | sign-off, `scripts/unit_cells.py` |
| Placed cells, taps aside | about 50,000 (requirements' estimate) | 104,871 | 86,760 | 89,201 (765 spares) | `scripts/check_layout.py` |
| Utilization | 54% at the start | 53.7%, 59.9% final | 54.4%, 60.3% final | 54.4%, 61.0% final | `scripts/check_layout.py` |
| SLVT share | <= 25% | 0.41% | 0.37% (318 of 86,760) | 0.40% (360 of 89,201) | `scripts/check_layout.py` |
| M7 reservation, pin sides, macros | as planned | pass | pass; 0 signal shapes in the 40 reserved columns | pass; 0 signal shapes in the 40 reserved columns | `scripts/check_layout.py` |
| Scan shift of all 16 chains | pass | 16 of 16 | 16 of 16 | 16 of 16 | `scripts/scan_shift_sim.py` |
| Four-state run under traffic | controls known, results equal the model | pass, 192 of 17,131 flops unknown | pass, 192 of 15,142 flops unknown | pass, 192 of 15,142 flops unknown | `make four-state-sim` |
| Triage: stall-enable paths | worst slack, fanout | setup +343.5 ps, hold +37.5 ps; fanout 10 | setup +360.8 ps, hold +23.9 ps; fanout 16 | setup +291.3 ps, hold +39.0 ps; fanout 16 | `make triage` |
| Triage: broadcast paths | worst slack, fanout | setup +381.0 ps, hold +6.4 ps; fanout 24 | setup +478.5 ps, hold +10.5 ps; fanout 24 | setup +469.6 ps, hold +7.3 ps; fanout 24 | `make triage` |
| Trial ECO: spares and nets | >= 1 flop and 4 gates from >= 2 groups; nets rerouted = touched + listed | | | 1 flop and 5 gates in 2 groups; 14 nets touched, 1 listed, 15 rerouted (4 more neighbours routed with the set were laid as they were, recorded apart) (r25) | `make eco`, sign-off's frozen check |
| Trial ECO: layers changed | metal and via only | | | M1 to M6, V1 to V5; base layers, pins and outline unchanged; 2 flops renamed, no cell moved or resized (r25) | `make eco`, sign-off's frozen check |
| Trial ECO: run time | under 30 minutes | | | 7.1 minutes, 5 router passes (r25) | `make eco` |
| Trial ECO: slack | setup at SS and hold at FF >= 0 | | | setup +4.5 ps, hold +4.6 ps before and after (the base's worst paths) (r25) | sign-off |
| Trial ECO: directed test | fails on the base, passes on the ECO, RTL and netlist | | | 4 of 4 as expected (r25) | `make eco-test` |
| Hand-off package | built | 11 files with a manifest | 11 files with a manifest | 11 files with a manifest, version 1.2 (r25) | `make handoff` |
| CI from a fresh clone, empty HOME | within 20 minutes (aim) | 18.4 minutes on `v1.0` | 16.2 minutes (971 s) on b536a5a | 15.8 minutes (947 s), 5 passed, 0 failed, on the release commit 6b1b46c, with the release build's directed test and two timing reports sharing the machine for part of it; 14.4 minutes (864 s), 5 passed, on commit 943d894 (documents only after 6b1b46c) with the machine to itself | `.ci/run` |

## Open items

These are the open items of release 1.2 (runs r24 and r25). Those of 1.0 and 1.1
stand in their release notes, and the ones below that 1.2 did not change
are carried from 1.1. No sign-off check is open: `signoff/pending` is
gone.

- **Hold margin inside the block** (a 1.2 aim, missed). Hold at FF is
  +4.6 ps in both modes against the aim of +6 ps, on converter register
  pairs into `u_convert/g_slot[*].slot_q`. The repairs after the tree and
  at global route now keep 10 ps, but the eco stage found no cell with
  30 ps of setup to slow on 21 hold paths, 11 of them into the converter's
  slots, and the extraction took the rest. The models' ports reach
  +6.3 ps, which meets the aim there.
- **Port-register skew and clock slew** (1.2 aims, missed). The
  homography's port-register skew is 36.8 ps (aim about 10 ps; 1.1:
  18.2 ps). Read from run r25's arrivals table, it is the span from the
  reset synchronizer's output flop (`u_core_rst_sync/rst`, a port
  register of the interface through `hom_valid`, 503.5 ps at SS) to the
  latest `hom_data` register (540.3 ps). The 266 data registers already
  sit on 40 leaves that hold almost nothing else (1.1: 38), and span
  18.1 ps among them (1.1: 8.8 ps); the rest is the gap from the reset
  flop's leaf, 18.8 ps (1.1: 9.3 ps). The spread is between leaves, so
  leaves of their own would not close it: it needs those leaves' drivers
  balanced, which was not built. The worst clock slew at TT is 55.8 ps of 60 (1.1: 35.2 ps),
  at `spare_g04_sdfh1/CLK`. That cfg_clk spare flop shares a leaf
  (`clknet_3_1__leaf_cfg_clk_regs`, buffer at x 138.3 um) with the
  cfg_clk spare flops of groups g02 and g03 along the bottom row and two
  configuration registers, so the leaf runs 66 um along the row to it
  (x 204.3 um; read from run r25's final DEF). The cfg_clk spare flops
  stand far from that clock's own registers.
- **Setup at SS** is +4.5 ps, against +9.1 ps at 1.1, on a solver adder
  path (`u_solver/u_add/s2_normalized[2]` to `u_solver/g_result[7].word[30]`,
  41.3 ps of slack at 1.1). Traced in OpenSTA on both releases' final
  databases at SS (`runs/r25_release12.rst`, section 3): the launch
  register's clock arrives 44.2 ps later than at 1.1 and the capture
  register's, behind the clock gate of `g_result[7]`, 3.3 ps later, which
  costs 40.9 ps; the data path is 36.8 ps faster, but its last gate now
  drives the D pin and nine other loads directly at 138 ps of slew, where
  1.1 had two buffers, so the setup time rose from 27.0 to 59.7 ps.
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
  flops by multiplexer while idle. Its clock gating is not in 1.1 or 1.2.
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
1.2 keeps that RTL, and runs r23 to r25 are built from it. A later RTL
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
| `signoff/` | sign-off configuration and locked limits (a `pending` list when a check is open) |
| `eco/` | metal-only ECOs on the released base (`trial`), and the base's final DEF checksum |
| `views/` | release 1.1's abstract, against which the drop-in check holds later abstracts |
| `runs/` | run table, run records and report excerpts |

## Tools

The project needs OpenROAD-flow-scripts (with Yosys and OpenROAD), the ASAP7
kit, Verilator, Icarus Verilog, Python 3 and the machine's `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS from `signoff run
signoff/mhe.toml` is signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the four-state run under traffic, and `signoff run --early` on the placed database; 15.8 minutes (947 s) on 15 cores from a fresh clone of the release commit 6b1b46c (1.2) with an empty HOME, with other runs sharing the machine for part of it (14.4 minutes on 943d894 alone, 16.2 on `v1.1`, 18.4 on `v1.0`); the four-state run takes about a minute of it |
| `scripts/run_bench.sh` | the top-level bench runs on the RTL in Verilator |
| `python3 -m model.check` | the model's own checks |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | clock tree, global and detailed routing, fill, the eco stage (threshold-voltage swaps for hold and slew on the routed database's own extraction, `flow/eco.tcl`), the grid's via trim and GDS; each stage is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, then `signoff run signoff/mhe.toml` (with `SIGNOFF_ARGS`, for example `--record -j 14`), `make views`, `make triage`, `make check-layout`, `make check-spares`, `make check-dropin`, `make scan-sim` and `make four-state-sim`, then the trial ECO: `make eco`, `make eco-signoff`, `make eco-summary` and `make eco-test` with `ECO=trial`; any failure fails it |
| `make eco ECO=NAME` | the metal-only ECO in `eco/NAME` on the base's final database: checks the base against `eco/base.sha256`, applies the patches to a copy in `build/eco/NAME/src`, synthesizes it, reconnects spares by `eco/NAME/eco.tcl`, routes the touched nets alone and writes the flow variant `eco_NAME` (`doc/integration.rst`) |
| `make eco-signoff ECO=NAME` | the ECO's own sign-off, `signoff run eco/NAME/mhe_NAME.toml`, from the patched copy |
| `make eco-summary ECO=NAME` | the base's and the ECO's slack side by side, and the ECO's targets: nets rerouted, run time, verdict |
| `make eco-test ECO=NAME` | the ECO's directed test, which must fail on the base and pass on the ECO, on the RTL and on the netlists |
| `make check-spares` | the ECO-readiness check of the final database (`scripts/check_spares.py`; `--self-test` plants faults in a copy) |
| `make check-dropin` | the abstract against release 1.1's, `views/v1.1/mhe.lef` (`scripts/check_dropin.py`; `--self-test` alters a copy) |
| `make handoff RUN=rNN` | the triage again, then the views, `triage.rst` and `scan_chains.json` in `build/handoff` with a `MANIFEST` of each file's size, SHA-256, the commit and the run (`doc/integration.rst`) |
| `make scan-sim` | shifts a random pattern through all 16 scan chains of the final netlist in four-state Icarus |
| `make four-state-sim` | resets the synthesized netlist from unknown in four-state Icarus, then writes, reads back and commits a ring register and sends a short frame, and checks that `pt_ready`, `hom_valid` and `cfg_out_valid` are 0 in reset and known after it and that the results equal the model's; about a minute, so it stays in CI |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF with the reserved M7 columns open, SS and FF Liberty models (each corner in a session of its own), netlist, SPEF and the SDC of each mode, with each interface's port slack against its budget, then `scripts/check_views.py`, which holds them to each other |
| `make triage` | the timing triage of the final database: worst slack, worst path and worst driver fanout of the stall-enable and broadcast paths, setup at SS and hold at FF |
| `make check-layout` | utilization, SLVT share, skew and insertion delay, the M7 reservation, pins and macros on the final database |
| `python3 scripts/unit_cells.py FILE` | synthesized cells, flops and area by unit from the flow's `synth_stat.txt` |

`build/` is a link to a folder under `/var/cache` and is never committed.
