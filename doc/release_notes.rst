.. ----------------------------------------------------------------------
.. release_notes.rst    Release notes of the mhe block
.. ----------------------------------------------------------------------

==========================================
Mesh Homography Estimator: Release Notes
==========================================

1 Version 1.1
=============

Version 1.1 is the same block with its area and clock power recovered in
three units, every port behaviour, the register map and the reset values
unchanged, and every result bit-exact with the model and with version 1.0.
It is laid out on a smaller outline, 228.528 x 153.360 um, computed at the
same 54% starting utilization and ratio of 1.5, with the same macro
arrangement, channels, pin sides, M7 reservation and power grid. It is
signed off by run r21 (section 1.2), and the release commit is b536a5a,
tagged ``v1.1``.

1.1 Changes
-----------

The changes are listed in the order in which they were made. The RTL was
frozen at commit 70d3da5.

===========================  =========  ==================================================
Change                       Commit     Effect
===========================  =========  ==================================================
Clock-gated configuration    c336026    one clock gate per staging byte on cfg_clk and one
banks                                   for the active set on core_clk, 14,548 to 8,232
                                        cells (datasheet section 6, review DR-14)
Conversion in place          e8d6f1e    no snapshot of the 44 entry sums, 9,363 to 7,752
                                        cells and 3,071 to 1,617 flops (3.6, DR-12)
Solver register file         70d3da5    word sets per read port, temporaries sharing
                                        words after scheduling, 28,842 to 20,547 cells
                                        (3.8, DR-13)
Lone-register leaf buffers   591ff94    every register clock pin on a leaf net of the
                                        clock tree (datasheet section 9)
View constraints after the   85f1989    the models' port budgets count from a register
parasitics                              picked on the extracted tree
Clock nets without the       e864a44    no double-spacing rule on the tree's root nets,
wider-spacing rule                      one at each clock gate (datasheet section 9)
Eco setup and port hold      1561c72    faster flavours on setup paths under 3 ps, hold
                                        swaps by shortfall, budgets read on the
                                        extracted tree
===========================  =========  ==================================================

The block synthesizes to 79,628 cells with 7 macros (95,683 in 1.0). The
throughput frame takes 81,978 cycles, one fewer than in 1.0, because the
converter's last queue write comes one edge earlier; the worst solve is 550
cycles as before. Results, their order and every handshake rule are those of
1.0.

1.2 Sign-off state
------------------

Version 1.1 is signed off. Run r21 rebuilt it from a fresh clone of commit
1561c72 with an empty build folder (``runs/r21_release11.rst``), and
``make signoff`` gave the results in the table. The release commit differs
from 1561c72 only in documents, run records and the version line of the
package's manifest.

==================================  ===================================================
Step                                Result
==================================  ===================================================
``signoff run signoff/mhe.toml``    SIGNOFF PASS, 28 passed, 3 of 3 goals
``make views``                      pass, 8 of 8 views
``make triage``                     pass
``make check-layout``               pass, 6 of 6 checks
``make scan-sim``                   pass, 16 of 16 chains
``make four-state-sim``             pass, results equal to the model
==================================  ===================================================

Setup at SS is met by 9.1 ps and hold at FF by 4.41 ps in both modes, and
the models leave the ports at least 3.2 ps of hold at FF against their
budgets. The worst data slew is 0.313 ns, the worst clock slew 35.2 ps at
TT, routing and DRC (on the sampled windows) are clean, LVS matches, the
static IR drop is 1.00% and 1.16%, and the die of 35,047 um2 meets the
goal of 38,700 um2. Power on the workload at TT is 48.6 mW (52.8 mW in
1.0): clock network 4.79 mW, registers 3.75 mW, combinational logic 4.71
mW and the SRAMs 35.36 mW, against 6.34, 5.39, 5.75 and 35.36 mW in 1.0.
``make handoff RUN=r21`` wrote the package of section 1 of the
integration notes.

Run r19, the first rebuild of the frozen RTL, failed the views' port
hold, because ``flow/views.tcl`` read the constraints before the
parasitics. Run r20 then failed sign-off on one setup path (-10.9 ps) and
one port hold path (-1.3 ps), which the eco stage of 1561c72 repairs
(``runs/r20_route_margin.rst``).

1.3 Known limitations
---------------------

The limitations below stand in version 1.1. Each is also an open item in
the README.

* The detailed route reaches 0 faults in its seventh of eight allowed
  passes, as in 1.0, against the aim of two passes to spare.
* Hold at FF is +4.41 ps, and the models leave +3.2 ps at the point input
  and homography ready interfaces. A top timed flat may lose some of it.
* The configuration banks (8,232 cells) and the converter (7,752) miss
  their cell aims of about 7,000 and 5,000 (datasheet section 10). The
  block, at 79,621 synthesized cells, is under its aim of 82,000.
* Mutant 4 of the overall draw, in a shared word's write compare that the
  static program never uses, survives (29 of 30); the control rate is 15
  of 20.
* The end mark's contribution flag cannot be told apart at the ports from
  the null contribution's zero writes.
* ``mhe_fp_divsqrt`` still holds its operation and iteration registers by
  multiplexer while idle.
* The kit's DRC deck was run on 74 of 368 windows, and the four-state run
  ends with 192 of 15,142 flops unknown in unread point banks.
* Figures on paths through the SRAMs rest on their typical-only views and
  are estimates.

2 Version 1.0
=============

Version 1.0 is the first release of ``mhe`` to the ISP top: the flat ASAP7
hard macro of the datasheet (``doc/spec.rst``) at ``MAC_LANES = 6``, with
core_clk at 900 MHz at SS, cfg_clk at 200 MHz and seven SRAM macros, in a
die of 238.464 x 162.000 um. The RTL is that of the freeze with its two
later changes (commits 1a238ef and e911065), the second of which resets the
ingest's running total and the lane accumulators, so that the four-state
run under traffic keeps every control output and result known. Its flow
adds, since the candidate of run r15, a second slew and timing repair at
the end of the global-route stage, a delay cell behind each scan input and
an eco hold margin of 6 ps (commits 5ced135 and 87820e8).

The release was rebuilt from a clean clone with an empty build folder, and
every figure below comes from that rebuild, run r18
(``runs/r18_release_rebuild.rst``). The release commit is the one tagged
``v1.0``; it differs from commit 87820e8, at which the flow ran, only in
documents and run records, which no stage of the flow reads. A fresh clone
of the release candidate (commit 8782c40, whose files differ from the
tag's only in the README and these notes) gave every stage of the flow,
from the netlist to the views, the same content hash as r18's build.

2.1 Sign-off state
------------------

``make signoff`` on the rebuilt database gave the results in the table.

==================================  ===================================================
Step                                Result
==================================  ===================================================
``signoff run signoff/mhe.toml``    SIGNOFF PASS, 28 passed, 3 of 3 goals
``make views``                      pass, 8 of 8 views
``make triage``                     pass
``make check-layout``               pass, 6 of 6 checks
``make scan-sim``                   pass, 16 of 16 chains
``make four-state-sim``             pass, results equal to the model
==================================  ===================================================

Setup at SS is met by 18.2 ps and hold at FF by 3.45 ps, in both modes.
The worst data slew is 0.306 ns against 0.32 ns, routing and DRC (on the
sampled windows) are clean, LVS matches, the static IR drop is 1.12% and
1.16%, and the die area of 38,631 um2 meets the goal of 38,700 um2.

2.2 Views
---------

``make handoff RUN=r18`` collects the views in ``build/handoff`` with a
manifest (``MANIFEST``) of each file's size, SHA-256 checksum, the commit it
was built from and the run. The integration notes (``doc/integration.rst``)
describe each file and its use at the top. The manifest of the release
rebuild is listed below.

The manifest names commit 87820e8 "with uncommitted changes": the only
change in the clone was the sign-off command's own rewrite of
``runs/signoff.csv`` (``--record``), which the release commit holds.

====================  ===========  ================
File                  Bytes        SHA-256 (start)
====================  ===========  ================
``mhe.gds``           163,346,552  32787aa8738871fe
``mhe.lef``           65,059       5955a5d1b7c25885
``mhe_ss.lib``        351,216      f5d91876cad02d37
``mhe_ff.lib``        350,201      6eb91f1bdff3e5f1
``mhe.v``             22,184,024   6ee1d15aee1ec6f6
``mhe.spef``          185,830,813  33a629a85608661c
``mhe_func.sdc``      322,823      1294e7bda63b4c98
``mhe_shift.sdc``     311,306      9d78d51c8baa6320
``views.rst``         2,807        e20e6d6e2f6ebb4f
``triage.rst``        4,565        a57304570f84e164
``scan_chains.json``  917,806      8900f1a9b9141989
====================  ===========  ================

2.3 Known limitations
---------------------

The limitations below stood in version 1.0. Those that version 1.1 does
not remove are listed in section 1.3.

* Hold at FF is met by 3.45 ps inside the block. A top timed flat may find
  a few picoseconds less, and hold on paths through the SRAMs rests on
  their typical-only models with a 10% derate.
* The worst clock pin's slew at TT is 59.7 ps against the limit of 60 ps,
  on a stall copy that hangs directly on an upper tree net with 21 fF of
  wire.
* The flow's own bound on the ``scan_en`` tree (2,000 ps, 20% of the shift
  period) is missed by 36 ps at the eco stage's reading. Sign-off holds
  ``scan_en`` constant in each mode and does not time it. The tree's last
  pin switches 2.31 ns after the block's pin at SS, and a tester should
  let ``scan_en`` settle that long with the clocks stopped.
* The detailed route reaches 0 faults only in its seventh of eight allowed
  passes (its eighth in r11 and r15), so a change that moves the route may
  need more passes.
* The kit's DRC deck was run on the windows that the sign-off command
  samples (82 of 408), not on the whole die.
* Six mutants in control logic survive, and the control catch rate is
  exactly at its bar, 14 of 20. None was shown to reach a port.
* The four-state run under traffic ends with 192 of 17,131 flops unknown,
  the read registers of point banks that its short frame does not read.
* The block holds about 95,000 synthesized cells (104,871 placed), about
  twice the requirements' estimate of 50,000. The excess lies in the
  solver's register file, the configuration registers and the converter's
  snapshot (datasheet section 10).
* Figures on paths through the SRAMs (timing, and the SRAMs' share of power
  and IR drop) rest on their typical-only views and are estimates.
