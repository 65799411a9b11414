# haedus-mhe

The mesh homography estimator (`mhe`) turns one frame of matched feature
points into a homography for each of the 117 vertices of a 12 x 8-cell mesh,
for the parallax-robust stabilization path of a phone ISP. It is hardened as
one flat ASAP7 block with core_clk at 900 MHz at SS, a 200 MHz configuration
ring on cfg_clk and seven SRAM macros. Points arrive on a 64-bit valid/ready
stream, are accumulated into weighted normal equations by a broadcast MAC
array, and are solved by one FP32 Cholesky unit with a neighbour prior.

**Release 1.1 (commit b536a5a, tagged `v1.1`) is the released design,
signed off by run r21.** It recovers area and clock power in three units
with every port behaviour bit-exact with release 1.0 (datasheet section
10), and closes on a smaller outline. Run r21 rebuilt it from a fresh clone
of commit 1561c72 with an empty build folder (`runs/r21_release11.rst`):
`make signoff` passed all six steps, and the sign-off command
(`signoff run signoff/mhe.toml --record`) gave **SIGNOFF PASS with 28
checks passed and 3 of 3 goals met**, at 79,621 synthesized standard cells
on a 228.528 x 153.360 um die (35,047 um2) and 48.6 mW on the workload.
`make handoff RUN=r21` wrote the package. The release commit differs from
1561c72 in documents, run records and the package's version line, none of
which a stage of the flow reads.

To rebuild release 1.1: clone the repository, `git checkout v1.1`, link
`build/` to an empty folder under `/var/cache`, then run `make signoff`
and `make handoff RUN=r21`. Release 1.0 (commit 950cf10, tagged `v1.0`) is
rebuilt the same way with `make handoff RUN=r18` (run r18,
`runs/r18_release_rebuild.rst`). The release notes of both are in
`doc/release_notes.rst`, and the integration figures in
`doc/integration.rst`.

![Routed layout of run r21: SRAMs in blue, cells in grey; the detailed router left no fault](runs/mhe_detailed_route.png)

The table gives each target against the figures of both releases, from
run r18 (1.0, flow at commit 87820e8) and run r21 (1.1, flow at commit
1561c72). Figures on paths through the SRAMs rest on their typical-only
timing views and are estimates.

| Target | Limit | 1.0, run r18 | 1.1, run r21 | Source |
|---|---|---|---|---|
| `make signoff` | every step passes | 6 of 6 | 6 of 6 | `make signoff` |
| Sign-off command | SIGNOFF PASS | PASS, 28 passed, 3 of 3 goals | PASS, 28 passed, 3 of 3 goals | sign-off |
| core_clk at SS with OCV | 1.111 ns, WNS >= 0 | +18.2 ps | +9.1 ps | sign-off |
| Hold at FF | WNS >= 0 | +3.45 ps, both modes | +4.41 ps, both modes | sign-off |
| Port hold of the models, no input driver | >= 0 against the budget | +10.7 ps worst (ring input) | +3.2 ps worst (point input, homography ready) | `make views` |
| Global-route overflow | 0 | 0 | 0 | flow |
| Detailed routing | 0 violations | 0 after pass 6 (7th of 8) | 0 after pass 6 (7th of 8); the 1.1 aim of two passes to spare is missed | flow, sign-off |
| DRC (the kit's deck, judged rules) | 0 | 0 in 82 of 408 windows | 0 in 74 of 368 windows (32,751 markers in 17 rules that stock blocks break too are not judged) | sign-off |
| LVS | clean | clean | clean | sign-off |
| Port-register skew | 5% of the period | 9.8 ps of 55.6 ps | 18.2 ps of 55.6 ps (homography) | `scripts/check_layout.py` |
| Slew | 0.32 ns data, 60 ps clock | worst data pin 0.306 ns at SS; worst clock pin 59.7 ps at TT | worst data pin 0.313 ns at SS; worst clock pin 35.2 ps at TT | sign-off |
| Static IR drop | <= 3% per rail | 1.12% VDD, 1.16% VSS | 1.00% VDD, 1.16% VSS | sign-off |
| Power on the workload at TT | 1.1 aim <= 50 mW | 52.8 mW | 48.6 mW | sign-off |
| Power by group: clock, registers, logic, SRAMs | reported | 6.34, 5.39, 5.75, 35.36 mW | 4.79, 3.75, 4.71, 35.36 mW | sign-off |
| Die area | <= 38,700 um2 (locked); 1.1's own target the smaller outline | 38,631 um2 | 35,047 um2 (228.528 x 153.360 um) | sign-off |
| Throughput frame (`bench_frame_cycles`) | <= 99,999 (plan 95,000) | 81,979 | 81,978 | sign-off |
| Worst solve (`bench_solve_cycles_max`) | <= 700, program <= 600 | 550 | 550 | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 14 of 20 | 29 of 30, 15 of 20 | sign-off |
| Line and branch coverage | 90% | 99.0%, 98.5% | 99.0%, 98.6% | sign-off |
| Gate-level bench, equivalence, rtl, crossings | pass | pass | pass | sign-off |
| Synthesized cells | 1.1 aim <= 82,000 | 95,676 | 79,621 | sign-off, `scripts/unit_cells.py` |
| Placed cells, taps aside | about 50,000 (requirements' estimate) | 104,871 | 86,760 | `scripts/check_layout.py` |
| Utilization | 54% at the start | 53.7%, 59.9% final | 54.4%, 60.3% final | `scripts/check_layout.py` |
| SLVT share | <= 25% | 0.41% | 0.37% (318 of 86,760) | `scripts/check_layout.py` |
| M7 reservation, pin sides, macros | as planned | pass | pass; 0 signal shapes in the 40 reserved columns | `scripts/check_layout.py` |
| Scan shift of all 16 chains | pass | 16 of 16 | 16 of 16 | `scripts/scan_shift_sim.py` |
| Four-state run under traffic | controls known, results equal the model | pass, 192 of 17,131 flops unknown | pass, 192 of 15,142 flops unknown | `make four-state-sim` |
| Triage: stall-enable paths | worst slack, fanout | setup +343.5 ps, hold +37.5 ps; fanout 10 | setup +360.8 ps, hold +23.9 ps; fanout 16 | `make triage` |
| Triage: broadcast paths | worst slack, fanout | setup +381.0 ps, hold +6.4 ps; fanout 24 | setup +478.5 ps, hold +10.5 ps; fanout 24 | `make triage` |
| Hand-off package | built | 11 files with a manifest | 11 files with a manifest | `make handoff` |
| CI from a fresh clone, empty HOME | within 20 minutes (aim) | 18.4 minutes on `v1.0` | 16.2 minutes (971 s), 5 passed, 0 failed, on the release commit b536a5a | `.ci/run` |

## Open items

These are the open items of release 1.1 (run r21). Release 1.0's stand in
its release notes.

- **Detailed-route margin** (an aim of release 1.1, missed in runs r19
  to r21).
  The route reaches 0 faults in its seventh of eight allowed passes, as in
  1.0, against the aim of two passes to spare. Run r19 found the late
  clock faults on the tree's root nets, which carried a double-spacing
  rule at every clock gate's output (661 nets). Without the rule (runs r20
  and r21) the clock faults after the third pass fell from 476 to 83 and
  to none after the fourth, the route took 21 minutes instead of 119, and
  the faults after the fifth pass fell from 23 to 2; those two, a
  scan-enable net against VSS on M3 in the converter, took two more
  passes (`runs/r20_route_margin.rst`, section 3). No further change with
  a cause behind it has been found for them.
- **Thin hold margins.** Hold at FF is +4.41 ps, on `hom_ready` to
  `u_output/valid_q`, whose capturing register is clocked 49 ps after the
  register from which the port budget counts. The models leave the ports
  +3.2 ps at FF. The flow's hold repair judges port paths against
  budgets whose reference register it picks on placement parasitics, and
  only the eco stage reads them on the extracted tree; its swaps cannot
  add buffers. A top timed flat may lose some of this margin.
- **Cell aims of two units.** The configuration banks come to 8,232 cells
  (aim about 7,000) and the converter to 7,752 (aim about 5,000); the
  causes are in datasheet section 10. The block total, 79,621, is under
  the 82,000 aimed at, and still about 1.6 times the requirements'
  estimate of 50,000, a deviation that the datasheet's corrected size
  states.
- **A surviving mutant in the solver.** Mutant 4 of the overall draw (bit
  0 of `add_dest[4]` stuck at 0 in the write compare of shared word 21,
  `mhe_solver.sv` line 372) survives. The program never writes word 21
  from the adder, so no bench can reach the change; the compare is logic
  that the generic write enable keeps and the static program never uses.
  The control survivors are the five of 1.0 that remain (`mhe_mac_group.sv`
  86, `mhe_solver.sv` 112 and 716, `mhe_sequencer.sv` 126,
  `mhe_mac_lane.sv` 213), argued unreachable from the ports at 1.0.
- **The divider's held registers.** `mhe_fp_divsqrt` holds about 200
  flops by multiplexer while idle, the pattern of the three changes. Its
  clock gating is not in release 1.1.
- **The DR-12 flag is not observable.** A null contribution still writes
  zeros into every accumulator, so the end mark's contribution flag and
  the accumulators give the same result, and no port test can tell the
  flag's path apart from its absence.
- The worst data slew is 0.313 ns at SS against 0.32 ns, on a converter
  input (`u_convert/_10349_/B2`).
- The kit's DRC deck judged 74 of the die's 368 windows.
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
solver's register file (70d3da5); runs r19 to r21 are built from it. A later RTL
change needs a reason from a report, a review or a failing test.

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
| `bash .ci/run` | the test command: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the four-state run under traffic, and `signoff run --early` on the placed database; 16.2 minutes on 15 cores from a fresh clone of the release commit b536a5a (`v1.1`) with an empty HOME (18.4 minutes on `v1.0`); the four-state run takes about a minute of it |
| `scripts/run_bench.sh` | the top-level bench runs on the RTL in Verilator |
| `python3 -m model.check` | the model's own checks |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | clock tree, global and detailed routing, fill, the eco stage (threshold-voltage swaps for hold and slew on the routed database's own extraction, `flow/eco.tcl`), the grid's via trim and GDS; each stage is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, then `signoff run signoff/mhe.toml` (with `SIGNOFF_ARGS`, for example `--record -j 14`), `make views`, `make triage`, `make check-layout`, `make scan-sim` and `make four-state-sim`; any failure fails it |
| `make handoff RUN=rNN` | the triage again, then the views, `triage.rst` and `scan_chains.json` in `build/handoff` with a `MANIFEST` of each file's size, SHA-256, the commit and the run (`doc/integration.rst`) |
| `make scan-sim` | shifts a random pattern through all 16 scan chains of the final netlist in four-state Icarus |
| `make four-state-sim` | resets the synthesized netlist from unknown in four-state Icarus, then writes, reads back and commits a ring register and sends a short frame, and checks that `pt_ready`, `hom_valid` and `cfg_out_valid` are 0 in reset and known after it and that the results equal the model's; about a minute, so it stays in CI |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF with the reserved M7 columns open, SS and FF Liberty models (each corner in a session of its own), netlist, SPEF and the SDC of each mode, with each interface's port slack against its budget, then `scripts/check_views.py`, which holds them to each other |
| `make triage` | the timing triage of the final database: worst slack, worst path and worst driver fanout of the stall-enable and broadcast paths, setup at SS and hold at FF |
| `make check-layout` | utilization, SLVT share, skew and insertion delay, the M7 reservation, pins and macros on the final database |
| `python3 scripts/unit_cells.py FILE` | synthesized cells, flops and area by unit from the flow's `synth_stat.txt` |

`build/` is a link to a folder under `/var/cache` and is never committed.
