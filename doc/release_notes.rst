.. ----------------------------------------------------------------------
.. release_notes.rst    Release notes of the mhe block
.. ----------------------------------------------------------------------

==========================================
Mesh Homography Estimator: Release Notes
==========================================

1 Version 1.0
=============

Version 1.0 is to be the first release of ``mhe`` to the ISP top. It has
not been released: its rebuild misses sign-off on two items (section 2), so
no commit is tagged ``v1.0`` and these are the notes of the candidate. It is
the flat ASAP7 hard macro of the datasheet (``doc/spec.rst``) at
``MAC_LANES = 6``, with core_clk at 900 MHz at SS, cfg_clk at 200 MHz and
seven SRAM macros. The RTL is that of the freeze with its two later changes (commits 1a238ef
and e911065), the second of which resets the ingest's running total and the
lane accumulators, so that the four-state run under traffic keeps every
control output and result known.

The candidate was rebuilt from a clean clone of commit e911065 with an
empty build folder, and every figure below comes from that rebuild, run r15
(``runs/r15_release_rebuild.rst``).

2 Sign-off state
================

``make signoff`` on the rebuilt database gave the results in the table.

==================================  ===================================================
Step                                Result
==================================  ===================================================
``signoff run signoff/mhe.toml``    SIGNOFF FAIL, 26 passed, slack and electrical failed
``make views``                      pass, 8 of 8 views
``make triage``                     pass
``make check-layout``               pass
``make scan-sim``                   pass, 16 of 16 chains
``make four-state-sim``             pass, 2 of 2 results equal to the model
==================================  ===================================================

The two failed items are one net's slew, 0.367 ns at SS against 0.32 ns
(``wdata_hi[158]`` into the high queue macro), and one shift-mode hold
path at FF, 0.58 ps short (``scan_in[2]`` to the first flop of chain 2).
Every other check passed, among them the goals (die area 38,631 um2
against 38,700), routing, DRC on the sampled windows, LVS, IR drop and the
gate-level bench. The release waits for a route that meets both items.

3 Views
=======

``make handoff RUN=r15`` collects the views in ``build/handoff`` with a
manifest (``MANIFEST``) of each file's size, SHA-256 checksum, the commit it
was built from and the run. The integration notes (``doc/integration.rst``)
describe each file and its use at the top. The manifest of the release
rebuild is listed below (commit d60d89b, whose clone also held the
sign-off command's rewrite of ``runs/signoff.csv``).

====================  ===========  ================
File                  Bytes        SHA-256 (start)
====================  ===========  ================
``mhe.gds``           163,222,948  dac3e875377e0b3a
``mhe.lef``           65,059       5955a5d1b7c25885
``mhe_ss.lib``        351,213      202663258742d9ae
``mhe_ff.lib``        350,209      3ae4303c1354c178
``mhe.v``             22,182,645   ea894a8bb4ae8d32
``mhe.spef``          185,646,683  dc52888676fe72b0
``mhe_func.sdc``      322,823      1294e7bda63b4c98
``mhe_shift.sdc``     311,306      9d78d51c8baa6320
``views.rst``         2,816        96a62dccb4fd22a7
``triage.rst``        4,565        5acefc2e155f4cae
``scan_chains.json``  917,806      8900f1a9b9141989
====================  ===========  ================

4 Known limitations
===================

The limitations below stand in version 1.0. Each is also an open item in
the README.

* Functional hold at FF is met by 3.76 ps inside the block, and shift-mode
  hold misses by 0.58 ps on one path. A top timed flat may find a
  few picoseconds less, and hold on paths through the SRAMs rests on their
  typical-only models with a 10% derate.
* The detailed route reaches 0 faults only in its eighth and last allowed
  pass, so a change that moves the route may need more passes.
* The kit's DRC deck was run on the windows that the sign-off command
  samples (82 of 408), not on the whole die.
* Six mutants in control logic survive, and the control catch rate is
  exactly at its bar, 14 of 20. None was shown to reach a port.
* The four-state run under traffic ends with 192 of 17,131 flops unknown,
  the read registers of point banks that its short frame does not read.
* The block holds about 95,000 synthesized cells (104,803 placed), about
  twice the requirements' estimate of 50,000. The excess lies in the
  solver's register file, the configuration registers and the converter's
  snapshot (datasheet section 10).
* Figures on paths through the SRAMs (timing, and the SRAMs' share of power
  and IR drop) rest on their typical-only views and are estimates.
