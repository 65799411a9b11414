# haedus-mhe

The mesh homography estimator (`mhe`) turns one frame of matched feature
points into a homography for each of the 117 vertices of a 12 x 8-cell mesh,
for the parallax-robust stabilization path of a phone ISP. It is hardened as
one flat ASAP7 block with core_clk at 900 MHz at SS, a 200 MHz configuration
ring on cfg_clk and seven SRAM macros. Points arrive on a 64-bit valid/ready
stream, are accumulated into weighted normal equations by a broadcast MAC
array, and are solved by one FP32 Cholesky unit with a neighbour prior.

![Layout after global routing, run r07](runs/mhe_global_route.png)

The block is **not signed off**. Run r07 (commit 6417def) is routed
globally. Its detailed route was stopped after three passes with 5,750
faults left, and run r08 (commit eb09a47) routes the same clock-tree
database again with less capacity on M2 and M3. Its global route has no
overflow, and its first detailed-route pass left 35,789 faults against
r07's 42,441. No GDS and no full
sign-off run exist yet. The table gives each target against the latest
measured figure, with the commit and run it comes from. Open items stand
in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS with OCV | 1.111 ns, WNS >= 0 | +2.5 ps at global route, the flow's estimate; sign-off not run | run r08, commit eb09a47 |
| Hold at FF | WNS >= 0 | +6.0 ps at global route, the flow's estimate | run r08, commit eb09a47 |
| Global-route overflow | 0 | 0 on M2 to M7, with 50% of M2 and 40% of M3 held back | run r08, commit eb09a47 |
| Detailed routing | 0 violations | not finished: 42,441 faults after the first pass, 7,168 after the second, 5,750 after the third, 3,133 of them on M2; stopped | run r07, commit 6417def (`runs/r07_detailed_route.rst`) |
| DRC (the kit's deck, judged rules) | 0 | 0 on the grid, cells and fill of r07 before routing, with the grid's via trim; 269 without it | run r07g, commit 0233f7d |
| Throughput frame (`bench_frame_cycles`) | <= 99,999 (plan 95,000) | 81,979 | bench `test=workload`, commit 1a238ef |
| Worst solve (`bench_solve_cycles_max`) | <= 700 | 550 | bench `test=workload` (sparse frame), commit 1a238ef |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 14 of 20 | `signoff --only mutants`, commit 1a238ef |
| Line and branch coverage | 90% | 99.0%, 98.5% | `signoff --only coverage`, commit 1a238ef |
| Placed cells, taps aside | about 50,000 (plan) | 95,557 at 6 lanes before the tree, 102,810 after hold repair | runs r03 and r07, commit 6417def |
| SLVT share | <= 25% | 452 of 102,810 cells (0.44%) at global route, `scripts/check_layout.py` | run r07, commit 6417def |
| Static IR drop | <= 3% per rail | not yet measured | |
| Gate-level bench, equivalence, crossings | pass | pass on the global-route database | runs r05 and r07 |
| Scan shift of all 16 chains | pass | 16 of 16 on the global-route database | run r07, commit 6417def |
| Handshake outputs in four-state reset | 0 in reset, known after | pass on the synthesized netlist, `make four-state-sim` | commit 0233f7d |
| RTL against the layout (`rtl`) | pass | pass on the synthesized netlist, with the placed database (`--only rtl`); 150 of 51,782 points rest on random cycles | run r09, commit 1a238ef |

## Open items

- Detailed routing, fill, GDS and the full sign-off run in both modes
  remain to be done, so the checks that need them stand in
  `signoff/pending`. r07's detailed route took 81 to 109 minutes a pass on
  eight threads at up to 37 GB, and after three passes 5,750 faults were
  left, most of them end-of-line keep-outs on M2, the fullest layer at
  global route. r08 has the global router take 50% of the M2 tracks and
  40% of the M3 tracks out of its capacity (`flow/pre_grt.tcl`), against
  the platform's 25%, so that trunks move to the nearly empty M4 to M7.
- The kit's deck, run on r07's grid, cells and fill before routing, failed
  M6.W.2 at every M5-M8 via stack: pdngen's pads and fill bars on M6 are
  1.17 um high, where 0.64 um is allowed. `flow/grid_vias.tcl` trims the
  stacks to 8 rows in the final stage, on the routed database, and the deck
  then finds no judged marker (`runs/r07_grid_drc.rst`). Only 82 of the
  die's 408 windows were judged.
- The `rtl` check failed on the synthesized netlist of the frozen RTL: the
  check's name pairing did not follow five register moves of synthesis
  (`runs/r07_rtl_check.rst`). The RTL now keeps the register layout that
  synthesis gives (commit 1a238ef), and the check passes on run r09's
  synthesized netlist.
- The placed cell count is about twice the plan's estimate of 50,000, at the
  lowest accepted lane count (`runs/r01`). The excess lies outside the MAC
  lanes: configuration registers, the converter's snapshot and the solver's
  register-file ports.
- Six mutants in control logic survive (commit 1a238ef), and the control
  catch rate is exactly at its bar, 14 of 20. Each was rebuilt by hand in
  the RTL and run through all eight bench runs and six more from random
  register states, with every output port hashed in every cycle; the
  hashes equal the clean design's. From the RTL, none can reach a port:
  `mhe_mac_group.sv:82` (phase bit toggles only while the group is idle,
  and the next start loads 0), `mhe_solver.sv:112` (drops a load of the
  queue word index that already holds 3; the check's text quotes the LOAD
  arm, whose literal change every run catches), `mhe_sequencer.sv:126` (the
  end mark of vertex 116 always arrives in DRAIN), `mhe_solver.sv:649` and
  `mhe_mac_lane.sv:211` (reset values reloaded before any read), and
  `mhe_convert.sv:216` (the first group's write goes to the previous slot,
  but it carries only zeros into the high half of word 3, which the solver
  never reads). This is an argument and a simulation, not a proof, and
  stands as a weakness of the bench: no bench can catch these six, so a
  new control survivor after an RTL change fails the check.
- The four-state run is short and idle. 14,125 of 17,131 flops are still
  unknown at its end, among them the ring's decode registers and the
  sequencer's range registers, so it does not show that these are harmless
  once traffic starts. The scan shift simulation (`make scan-sim`) passes
  all 16 chains on r07's global-route database and has not yet run on a
  detailed-routed one.

## RTL freeze

The RTL was frozen at commit d604172, from which the databases of r03 to r08
are built. One change has been made since, at commit 1a238ef, for the rtl
check's report (`runs/r07_rtl_check.rst`): the RTL now keeps the register
layout that synthesis gives it, so that the check can pair the netlist with
the RTL. Run r09 is built from that commit. A later RTL change needs a
reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file, top `mhe` |
| `model/` | bit-exact Python reference model, FP32 arithmetic, solver program generator |
| `tb/` | top-level testbench, unit benches, behavioural macro and ICG models |
| `tests/cases/` | test vectors generated by `model/gen_cases.py` |
| `constraints/` | functional and shift-mode SDC |
| `flow/` | OpenROAD-flow-scripts settings, floorplan, power grid and scan scripts |
| `scripts/` | project checks and reports |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and report excerpts |

## Tools

The project needs OpenROAD-flow-scripts (with Yosys and OpenROAD), the ASAP7
kit, Verilator, Icarus Verilog, Python 3 and the machine's `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS from `signoff run
signoff/mhe.toml` is signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the four-state reset run, and `signoff run --early` on the placed database; about 37 minutes on 15 cores, of which the mutant check takes 5 to 10 |
| `scripts/run_bench.sh` | the top-level bench runs on the RTL in Verilator |
| `python3 -m model.check` | the model's own checks |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | clock tree, global and detailed routing, fill, the grid's via trim and GDS; each stage is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, then `signoff run signoff/mhe.toml`, `make check-layout`, `make scan-sim` and `make four-state-sim`; any failure fails it |
| `make scan-sim` | shifts a random pattern through all 16 scan chains of the final netlist in four-state Icarus |
| `make four-state-sim` | resets the synthesized netlist from unknown in four-state Icarus and checks that `pt_ready`, `hom_valid` and `cfg_out_valid` are 0 in reset and known after it |
| `make check-layout` | utilization, SLVT share, skew and insertion delay, the M7 reservation, pins and macros on the final database |

`build/` is a link to a folder under `/var/cache` and is never committed.
