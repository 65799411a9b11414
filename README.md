# haedus-mhe

The mesh homography estimator (`mhe`) turns one frame of matched feature
points into a homography for each of the 117 vertices of a 12 x 8-cell mesh,
for the parallax-robust stabilization path of a phone ISP. It is hardened as
one flat ASAP7 block with core_clk at 900 MHz at SS, a 200 MHz configuration
ring on cfg_clk and seven SRAM macros. Points arrive on a 64-bit valid/ready
stream, are accumulated into weighted normal equations by a broadcast MAC
array, and are solved by one FP32 Cholesky unit with a neighbour prior.

![Layout after global routing, run r07](runs/mhe_global_route.png)

The block is **not signed off**. It has been routed globally, and its
detailed routing has not been completed, so no GDS and no full sign-off run
exist yet. The table gives each target against the
latest measured figure, with the commit and run it comes from. Open items
stand in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS with OCV | 1.111 ns, WNS >= 0 | +0.2 ps at global route, the flow's estimate; sign-off not run | run r07, commit 6417def |
| Hold at FF | WNS >= 0 | +6.0 ps at global route, the flow's estimate | run r07, commit 6417def |
| Global-route overflow | 0 | 0 on M2 to M7, 27.3% usage | run r07, commit 6417def |
| Detailed routing | 0 violations | not finished; 47,650 after the first pass on the r05 tree, mostly M2 | run r05 |
| Throughput frame (`bench_frame_cycles`) | <= 99,999 (plan 95,000) | 81,979 | bench `test=workload`, commit 94c9bc0 |
| Worst solve (`bench_solve_cycles_max`) | <= 700 | 550 | bench `test=workload` (sparse frame), commit 94c9bc0 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 14 of 20 | `signoff --only mutants`, commit 94c9bc0 |
| Line and branch coverage | 90% | 98.9%, 98.3% | `signoff --only coverage`, commit 94c9bc0 |
| Placed cells, taps aside | about 50,000 (plan) | 95,557 at 6 lanes before the tree, 102,810 after hold repair | runs r03 and r07, commit 6417def |
| SLVT share | <= 25% | 452 of 102,810 cells (0.44%) at global route, `scripts/check_layout.py` | run r07, commit 6417def |
| Static IR drop | <= 3% per rail | not yet measured | |
| Gate-level bench, equivalence, crossings | pass | pass on the global-route database | runs r05 and r07 |
| Scan shift of all 16 chains | pass | 16 of 16 on the global-route database | run r07, commit 6417def |
| RTL against the layout (`rtl`) | pass | fails: 149 registers differ, 200 undecided | run r05 |

## Open items

- Detailed routing, fill, GDS and the full sign-off run in both modes
  remain to be done, so the checks that need them stand in
  `signoff/pending`. Detailed routing of about 129,000 cells takes over two
  hours on eight threads.
- At a 20 ps hold margin the repair put a buffer on nearly every scan
  input (24,679 hold buffers in r05). At 6 ps, which r06 showed to be
  enough for those hops, r07 needs 3,086 in all and closes hold after the
  tree.
- Detailed routing of the r05 tree (about 129,000 cells) left 47,650
  violations after a first pass of 91 minutes, mostly end-of-line and
  spacing faults on M2, and was stopped. The r07 database, with 107,000
  instances, is where routing continues.
- The `rtl` check fails on the global-route database while `equiv` and the
  gate-level bench pass on it. The cause lies between the RTL and the
  synthesized netlist as the check reads them and has not been found.
- The placed cell count is about twice the plan's estimate of 50,000, at the
  lowest accepted lane count (`runs/r01`). The excess lies outside the MAC
  lanes: configuration registers, the converter's snapshot and the solver's
  register-file ports.
- Six mutants in control logic survive, and the control catch rate is
  exactly at its bar, 14 of 20. Reading each against the specification, none
  of them can change a port: `mhe_mac_group.sv:82` (phase bit while idle),
  `mhe_solver.sv:112` (a redundant load of the queue word index),
  `mhe_sequencer.sv:126` (end mark of vertex 116 only in DRAIN),
  `mhe_solver.sv:662` and `mhe_mac_lane.sv:211` (reset values overwritten
  before use), `mhe_convert.sv:194` (zeros of an unread half word). This is
  an argument, not a proof, and stands as a weakness of the bench.
- The four-state Icarus simulation of the top has not run. The scan shift
  simulation (`make scan-sim`) passes all 16 chains on the global-route
  database of r07 and fails on a broken chain, and has not yet run on a
  detailed-routed database.

## RTL freeze

The RTL is frozen at commit d604172: the routed databases of r04 to r06 are
built from it, and no RTL file has changed since. A later RTL change needs a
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
| `make final` | clock tree, global and detailed routing, fill and GDS; each stage is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, then `signoff run signoff/mhe.toml`, `make check-layout` and `make scan-sim`; any failure fails it |
| `make scan-sim` | shifts a random pattern through all 16 scan chains of the final netlist in four-state Icarus |
| `make four-state-sim` | resets the synthesized netlist from unknown in four-state Icarus and checks that `pt_ready`, `hom_valid` and `cfg_out_valid` are 0 in reset and known after it |
| `make check-layout` | utilization, SLVT share, skew and insertion delay, the M7 reservation, pins and macros on the final database |

`build/` is a link to a folder under `/var/cache` and is never committed.
