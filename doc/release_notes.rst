.. ----------------------------------------------------------------------
.. release_notes.rst    Release notes of the mhe block
.. ----------------------------------------------------------------------

==========================================
Mesh Homography Estimator: Release Notes
==========================================

1 Version 1.0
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

2 Sign-off state
================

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

3 Views
=======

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

4 Known limitations
===================

The limitations below stand in version 1.0. Each is also an open item in
the README.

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
