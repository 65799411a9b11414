# haedus-mhe

The mesh homography estimator (`mhe`) turns one frame of matched feature
points into a homography for each of the 117 vertices of a 12 x 8-cell mesh,
for the parallax-robust stabilization path of a phone ISP. It is hardened as
one flat ASAP7 block with core_clk at 900 MHz at SS, a 200 MHz configuration
ring on cfg_clk and seven SRAM macros. Points arrive on a 64-bit valid/ready
stream, are accumulated into weighted normal equations by a broadcast MAC
array, and are solved by one FP32 Cholesky unit with a neighbour prior.

**This is release 1.0 of `mhe`: commit 950cf10, tagged `v1.0`.** Its
flow, RTL and scripts are those of commit 87820e8, from a fresh clone of
which run r18 rebuilt the block with an empty build folder. The commits
after 87820e8 up to the tag change only documents and run records, which no
flow stage reads: a fresh clone of commit 8782c40 gave every stage, from the
netlist to the views, the same content hash as r18's build, and `make
signoff` on a fresh clone of `v1.0`, with its build folder a copy of r18's,
redid no stage and passed every step with SIGNOFF PASS and r18's figures
(`runs/r18_release_rebuild.rst`, section 5). Commits after the tag add only
the records of these confirmations and of CI on the tag. The release notes are in
`doc/release_notes.rst` and the integration notes in `doc/integration.rst`.

![Routed layout of run r18: SRAMs in blue, cells in grey; the detailed router left no fault](runs/mhe_detailed_route.png)

**SIGNOFF PASS.** On run r18's final database, `make signoff` passed every
step: the project's sign-off command (`signoff run signoff/mhe.toml
--record`) gave SIGNOFF PASS with 28 checks passed and 3 of 3 goals met,
and the views, the triage, the layout checks, the scan shift and the
four-state run under traffic passed (`runs/r18_release_rebuild.rst`,
`runs/r18_signoff.txt`, figures in `runs/signoff.csv`). `make handoff
RUN=r18` wrote the package with its manifest. The table gives each target
against the figure of run r18. Figures on paths through the SRAMs rest on
their typical-only timing views and are estimates. Open items stand below;
`signoff/pending` is empty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS with OCV | 1.111 ns, WNS >= 0 | +18.2 ps | run r18 sign-off |
| Hold at FF | WNS >= 0 | +3.45 ps in the functional and in the shift mode; an estimate where SRAM pins are on the path | run r18 sign-off |
| Global-route overflow | 0 | 0 on M2 to M7 | run r18 |
| Detailed routing | 0 violations | 0 after seven passes; sign-off reads 0 shorts, 0 rule markers, 0 open nets | run r18 |
| DRC (the kit's deck, judged rules) | 0 | 0 in 82 of 408 windows (37,929 markers in 18 rules that stock blocks break too are not judged) | run r18 sign-off |
| LVS | clean | 0 shorts, 0 opens, the GDS equal to the database | run r18 sign-off |
| Port-register skew | 5% of the period | core_clk 9.8 ps of 55.6 ps at SS (368 port registers), cfg_clk 3.3 ps | run r18 sign-off |
| Slew | 0.32 ns data, 60 ps clock | worst data pin 0.306 ns at SS; worst clock pin 59.7 ps at TT | run r18 sign-off |
| Port buffers | every port | 0 ports without a buffer | run r18 sign-off |
| Static IR drop | <= 3% per rail | 1.12% on VDD, 1.16% on VSS, with 2.5 mW per SRAM (an estimate) | run r18 sign-off |
| Power on the workload at TT | reported | 52.8 mW (SRAMs at their stated 2.5 mW, an estimate) | run r18 sign-off |
| Die area (goal of the locked limits) | <= 38,700 um2 | 38,631 um2 (238.464 x 162.000 um) | run r18 sign-off |
| Throughput frame (`bench_frame_cycles`) | <= 99,999 (plan 95,000) | 81,979 | run r18 sign-off |
| Worst solve (`bench_solve_cycles_max`) | <= 700 | 550 | run r18 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 14 of 20 | run r18 sign-off |
| Line and branch coverage | 90% | 99.0%, 98.5% | run r18 sign-off |
| Gate-level bench, equivalence, rtl, crossings | pass | pass on the routed database | run r18 sign-off |
| Synthesized cells | about 50,000 (requirements), about 95,000 (corrected plan, locked 100,000) | 95,676 standard cells and 7 macros | run r18 sign-off, `scripts/unit_cells.py` |
| Placed cells, taps aside | about 50,000 (requirements' estimate) | 104,871 standard cells without taps, decaps and fill | run r18, `scripts/check_layout.py` |
| Utilization | 54% at the start | 53.7% starting, 59.9% final as the specification defines it | run r18, `scripts/check_layout.py` |
| SLVT share | <= 25% | 426 of 104,871 cells (0.41%) | run r18, `scripts/check_layout.py` |
| M7 reservation, pin sides, macros | as planned | pass; 0 signal shapes in the 42 reserved M7 columns | run r18, `scripts/check_layout.py` |
| Scan shift of all 16 chains | pass | 16 of 16 on the final netlist | run r18, `scripts/scan_shift_sim.py` |
| Hand-off views and package | built and consistent | 8 of 8 views, `scripts/check_views.py` passes; 11 files with a manifest in `build/handoff` | run r18, `make views`, `make handoff` |
| Triage: stall-enable paths | worst slack, worst driver fanout | setup +343.5 ps SS, hold +37.5 ps FF; fanout 10 (`u_rowform/_01052_`, 6 drivers) | run r18, `make triage` |
| Triage: broadcast paths | worst slack, worst driver fanout | setup +381.0 ps SS, hold +6.4 ps FF; fanout 24 (`bcast_start`) | run r18, `make triage` |
| Four-state run under traffic | controls known after reset, results equal to the model | pass; results equal, 192 of 17,131 flops unknown at the end | run r18 (`make signoff`), `runs/r16_four_state_traffic.rst` |
| CI from a fresh clone, empty HOME | within 20 minutes (aim) | 18.4 minutes (1,105 s), 5 passed, 0 failed, on a fresh clone of `v1.0` with nothing beside it (20.2 minutes on commit 8782c40 with a one-thread timing session beside it for 3 minutes) | `.ci/run` |

## Open items

- Hold at FF is met by 3.45 ps in both modes, and a top timed flat may lose
  some of this margin. An eco step with 363 hold buffers on the routed
  database (run r13, `runs/r13_hold_buffers.rst`) was stopped: its route
  reran every region at 40 GB and still had 1,266 violations in its third
  pass.
- The worst clock pin's slew at TT is 59.7 ps against the 60 ps limit
  (`g_group[1].u_group/g_lane[0].g_used.u_lane/stall_q`); it was 54.5 ps
  in r15 on the same clock tree. That flop and a second stall copy hang
  directly on an upper tree net, `clknet_5_15_0_core_clk_regs`, whose
  BUFx12 drives 21 fF of wire to four leaf buffers about 55 um to the
  north (read on the eco stage's extraction of r18), so their slew follows
  that net's detailed route. A leaf buffer of their own would remove the
  dependence; it needs the tree again.
- The flow's own 2,000 ps bound on the `scan_en` tree is missed by 36 ps at
  the eco stage's reading (2,309 ps to the worst `SE` pin at SS). Sign-off
  holds `scan_en` constant in each mode and does not time it; the
  integration notes ask the tester for that settling time.
- The detailed route reached 0 faults in its seventh of eight allowed passes
  (`flow/droute.mk`); r11 and r15 needed all eight, so a change that moves
  the route may need more.
- The kit's deck judged 82 of the die's 408 windows; other windows have not
  been drawn.
- The block has 95,676 synthesized and 104,871 placed standard cells
  (taps, decaps and fill aside) at the lowest accepted lane count, against
  the requirements' estimate of about 50,000. The planned size is corrected
  to about 95,000 synthesized cells (datasheet section 10), which the
  locked limit of 100,000 cells states, and sign-off's size check passes.
  This stands as a deviation from the estimate. The excess lies outside the
  MAC lanes, in the solver's register file, the configuration registers on
  both clocks and the converter's snapshot; no function was cut.
- Six mutants in control logic survive, the same six at commits 1a238ef
  and e911065, and the control catch rate is exactly at its bar, 14 of 20.
  At commit 1a238ef each was rebuilt by hand in the RTL and run through all
  eight bench runs and six more from random register states, with every output port hashed in every cycle; the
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
- The four-state run under traffic ends with 192 of 17,131 flops unknown,
  all of them read registers of the three point banks that its frame does
  not read. Its frame is short (nine pairs, two results), so long and
  back-to-back frames have not been run from unknown, and it cannot tell an
  unknown that hardware would show from one that only four-state
  simulation gives.
- The MAC unit bench's Icarus run (`tb/unit/mac/run.sh`, eight lanes) does
  not compile: Icarus cannot elaborate the loop over `exponent_base_q` in
  `mhe_convert.sv` line 298, unchanged since commit 1a238ef. Its five
  Verilator runs at six lanes pass. The step stays in the bench as a miss.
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
runs r15 and r18 are built from it. A later RTL change needs a reason from a report,
a review or a failing test.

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
| `bash .ci/run` | the test command: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the four-state run under traffic, and `signoff run --early` on the placed database; 18.4 minutes on 15 cores from a fresh clone of `v1.0` with an empty HOME (20.2 minutes at commit 8782c40 with a small job beside it; 18.9 minutes at commit d60d89b); the four-state run takes about a minute of it |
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
