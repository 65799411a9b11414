# haedus-mhe

The mesh homography estimator (`mhe`) turns one frame of matched feature
points into a homography for each of the 117 vertices of a 12 x 8-cell mesh,
for the parallax-robust stabilization path of a phone ISP. It is hardened as
one flat ASAP7 block with core_clk at 900 MHz at SS, a 200 MHz configuration
ring on cfg_clk and seven SRAM macros. Points arrive on a 64-bit valid/ready
stream, are accumulated into weighted normal equations by a broadcast MAC
array, and are solved by one FP32 Cholesky unit with a neighbour prior.

![Routed layout of run r11: SRAMs in blue, cells in grey; the detailed router left no fault](runs/mhe_detailed_route.png)

**SIGNOFF PASS.** Run r11 (RTL of commit 1a238ef, flow of commits d9adb29
to 137a486) is the first routed database that passes every check of the
project's sign-off command: `signoff run signoff/mhe.toml` on its final
database gave SIGNOFF PASS, 28 checks passed and 6 not applicable
(`runs/r11_signoff.txt`, `runs/r11_clean_route.rst`). Its detailed route
ends with no fault. The
table gives each target against the latest measured figure, with the
commit and run it comes from. Figures on paths through the SRAMs rest on
their typical-only timing views and are estimates. Open items stand in
`signoff/pending` and below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk at SS with OCV | 1.111 ns, WNS >= 0 | +29.4 ps, sign-off on the routed database | run r11 |
| Hold at FF | WNS >= 0 | +3.35 ps (a scan hop in the solver), an estimate where SRAM pins are on the path | run r11 |
| Global-route overflow | 0 | 0 on M2 to M7, with 50% of M2 and 40% of M3 held back | run r11 |
| Detailed routing | 0 violations | 0 after eight passes; sign-off reads 0 shorts, 0 rule markers, 0 open nets | run r11 |
| DRC (the kit's deck, judged rules) | 0 | 0 in 82 of 408 windows (37,199 markers in 19 rules that stock blocks break too are not judged) | run r11 |
| LVS | clean | 0 shorts, 0 opens, the GDS equal to the database | run r11 |
| Port-register skew | 5% of the period | core_clk 16.3 ps of 55.6 ps at SS (368 port registers), cfg_clk 3.5 ps | run r11 |
| Slew | 0.32 ns data, 60 ps clock | worst data pin 0.307 ns at SS; worst clock pin 43.6 ps at TT | run r11 |
| Port buffers | every port | 0 ports without a buffer | run r11 |
| Static IR drop | <= 3% per rail | 1.10% on VDD, 0.94% on VSS, with 2.5 mW per SRAM (an estimate) | run r11 |
| Power on the workload at TT | reported | 52.7 mW (SRAMs at their stated 2.5 mW, an estimate) | run r11 |
| Throughput frame (`bench_frame_cycles`) | <= 99,999 (plan 95,000) | 81,979 | run r11 sign-off |
| Worst solve (`bench_solve_cycles_max`) | <= 700 | 550 | run r11 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 14 of 20 | run r11 sign-off |
| Line and branch coverage | 90% | 99.0%, 98.5% | run r11 sign-off |
| Gate-level bench, equivalence, rtl, crossings | pass | pass on the routed database | run r11 |
| Placed cells, taps aside | about 50,000 (plan) | 103,305 standard cells without taps, decaps and fill | run r11, `scripts/check_layout.py` |
| Utilization | 54% at the start | 53.6% starting, 59.6% final as the specification defines it | run r11, `scripts/check_layout.py` |
| SLVT share | <= 25% | 401 of 103,305 cells (0.39%) | run r11, `scripts/check_layout.py` |
| M7 reservation, pin sides, macros | as planned | pass; 0 signal shapes in the 42 reserved M7 columns | run r11, `scripts/check_layout.py` |
| Scan shift of all 16 chains | pass | 16 of 16 on the final netlist | run r11, `scripts/scan_shift_sim.py` |
| Hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC) | built and consistent | 8 of 8 views; 42 reserved M7 columns open in the LEF; `scripts/check_views.py` passes | run r12, `make views` |
| Triage: stall-enable paths | worst slack, worst driver fanout | setup +271.7 ps SS, hold +26.5 ps FF; fanout 11 (`full_next` to its 11 copies) | run r12, `make triage` |
| Triage: broadcast paths | worst slack, worst driver fanout | setup +473.4 ps SS, hold +9.3 ps FF; fanout 24 (`bcast_start`) | run r12, `make triage` |
| Handshake outputs in four-state reset | 0 in reset, known after | pass on the synthesized netlist, `make four-state-sim` | commit 0233f7d |

## Open items

- The placed cell count is about twice the plan's estimate of 50,000, at the
  lowest accepted lane count (`runs/r01`). The excess lies outside the MAC
  lanes: configuration registers, the converter's snapshot and the solver's
  register-file ports. The locked limits plan 100,000 cells, against the
  requirements' about 50,000 (`signoff/pending`, cells_estimate).
- Hold at FF is met by 3.35 ps. Two scan hops stayed under the eco stage's
  3 ps margin on its own extraction (+0.3 ps), since no cell on them has
  30 ps of setup slack and a slower flavour; sign-off reads them at +3.35
  ps and above. A block integrated flat may lose some of this margin. An
  eco step with 363 hold buffers on the routed database (run r13,
  `runs/r13_hold_buffers.rst`) was stopped: its route reran every region
  at 40 GB and still had 1,266 violations in its third pass.
- The kit's deck judged 82 of the die's 408 windows; other windows have not
  been drawn.
- The detailed route reached 0 faults only in its eighth and last allowed
  pass (`flow/droute.mk`); a change that moves the route may need more.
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
  once traffic starts.
- The equivalence and rtl checks compare with `scan_en` at 0 only, and do
  not compare `scan_out`; the scan shift simulation covers shift mode.

## RTL freeze

The RTL was frozen at commit d604172, from which the databases of r03 to r08
are built. One change has been made since, at commit 1a238ef, for the rtl
check's report (`runs/r07_rtl_check.rst`): the RTL now keeps the register
layout that synthesis gives it, so that the check can pair the netlist with
the RTL. Runs r09 to r11 are built from that commit. A later RTL change needs a
reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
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
| `bash .ci/run` | the test command: model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the four-state reset run, and `signoff run --early` on the placed database; 16.5 minutes on 15 cores from a fresh clone of commit 05d9c50, of which the mutant check takes 5 to 10 |
| `scripts/run_bench.sh` | the top-level bench runs on the RTL in Verilator |
| `python3 -m model.check` | the model's own checks |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | clock tree, global and detailed routing, fill, the eco stage (threshold-voltage swaps for hold and slew on the routed database's own extraction, `flow/eco.tcl`), the grid's via trim and GDS; each stage is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, then `signoff run signoff/mhe.toml` (with `SIGNOFF_ARGS`, for example `--record`), `make views`, `make triage`, `make check-layout`, `make scan-sim` and `make four-state-sim`; any failure fails it |
| `make scan-sim` | shifts a random pattern through all 16 scan chains of the final netlist in four-state Icarus |
| `make four-state-sim` | resets the synthesized netlist from unknown in four-state Icarus and checks that `pt_ready`, `hom_valid` and `cfg_out_valid` are 0 in reset and known after it |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF with the reserved M7 columns open, SS and FF Liberty models (each corner in a session of its own), netlist, SPEF and the SDC of each mode, then `scripts/check_views.py`, which holds them to each other (`doc/integration.rst`) |
| `make triage` | the timing triage of the final database: worst slack, worst path and worst driver fanout of the stall-enable and broadcast paths, setup at SS and hold at FF (`runs/r12_handoff_views.rst`) |
| `make check-layout` | utilization, SLVT share, skew and insertion delay, the M7 reservation, pins and macros on the final database |

`build/` is a link to a folder under `/var/cache` and is never committed.
