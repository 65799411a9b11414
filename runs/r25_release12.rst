.. ----------------------------------------------------------------------
.. r25_release12.rst    Release 1.2, base and trial ECO from a clean clone
.. ----------------------------------------------------------------------

=========================================================
r25: Release 1.2, base and trial ECO from a clean clone
=========================================================

Run r25 cloned commit 6b1b46c into a fresh folder, linked ``build/`` to
an empty folder under ``/var/cache`` and ran ::

    make signoff SIGNOFF_ARGS="--record -j 14"

on 15 cores, with no file from outside the repository. It built the base
through the flow, signed it off, ran the project's checks, and then built
the trial ECO on the base's final database and signed that off, as the
datasheet's section 13.5 gives. Every step passed (``12 passed, 0 failed``). The
flow ran from 22:58 to 00:05 (1 h 07 min, the detailed route 20 min 14 s
at 14 threads, peak 17.0 GB in the detailed route); the whole ``make signoff`` took 2 h 07 min (2:06:43) at a peak of
17.0 GB. For part of
the flow a rehearsal of the ECO steps on run r24's base shared the
machine (4 sign-off threads), and CI shared it during the directed test.

1 The base
==========

The base's final DEF has the SHA-256 recorded in ``eco/base.sha256``
(``f303f458...dfaccc``), so run r25 rebuilt run r24's base bit for bit:
no input of a flow stage changed between commits 0b34883 and 6b1b46c,
and the flow repeats exactly at its pinned thread counts. Every figure
of the base is therefore run r24's, and ``runs/r24_release12.rst`` gives
them against release 1.1 with the cause of each move. The sign-off
command's own figures agree: setup at SS +4.532 ps, hold at FF +4.581 ps
in both modes, 31.49 mW, 0.99% drop, 89,201 placed cells, 12,987 um2 of
cells, 682,263 um of wire.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 269 s
   PASS  routing      5 of 5 items passed, 809 s
   PASS  rtl          7 of 7 items passed, 851 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks gave the figures of run r24:

.. code-block:: text

   check_views: PASS (8 views)
   PASS clock_tree: ... worst port-register skew homography SS 36.8 of 55.6 ps
   check_layout.py: PASS (0 of 6 checks failed)
   PASS coverage_open: ... worst 18.22 um (output365 at (104.4, 2.8) to spare_g06), 0 over 20 um
   PASS coverage_channel: ... worst 26.86 um (u_nmq/u_nmq_hi/wire6075 at (146.1, 141.3) to spare_g40), 0 over 30 um
   PASS coverage_clock: ... core_clk 78201 cells, worst 25.22 um (hold4056 at (19.8, 33.9) to spare_c00_sdfh0)
   check_spares: PASS
   PASS pin shapes: 436 shapes on 390 common pins
   check_dropin: PASS
   scan_shift_sim: chain 15 cfg_clk  length   597 seen   597 PASS   (16 of 16)
   four_state_sim: PASS, pt_ready, hom_valid, cfg_out_valid are 0 in reset and known after it under traffic, ...

2 The trial ECO
===============

``make eco ECO=trial`` checked the base's checksum, patched a copy,
synthesized it, reconnected six spares of two groups, renamed two flops
to the patched synthesis's register names, routed the touched nets alone
and wrote the ECO's database and GDS in 7.1 minutes. Its own sign-off
passed, and so did its summary and its directed test
(``runs/r25_trial_eco.rst``):

.. code-block:: text

   eco: 6 spares used in 2 groups; 14 nets touched, 1 listed, 4 neighbours routed as before, 15 changed in the DEF; layers changed M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5; 5 router passes; 7.1 minutes
   PASS  frozen       4 of 4 items passed, 270 s
   PASS  rtl          7 of 7 items passed, 932 s
   SIGNOFF PASS mhe_trial: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   eco: sign-off: base PASS, ECO PASS; nets rerouted 15, touched and listed 15, changed in the DEF 15; 7.1 minutes
   eco: PASS trial targets
   eco_test: PASS rtl /work/rel15: expected fail, seen fail (COUNT missed after a pt_sof on beats 1, 23); ...
   eco_test: PASS rtl /work/rel15/build/eco/trial/src: expected pass, seen pass (BENCH PASS); ...
   eco_test: PASS netlist .../base/6_final.v: expected fail, seen fail (COUNT missed after a pt_sof on beats 1, 23); build 616 s, run 42 s
   eco_test: PASS netlist .../eco_trial/6_final.v: expected pass, seen pass (BENCH PASS); build 645 s, run 40 s
   12 passed, 0 failed

3 What was not run or not met
=============================

- The aims of the release that the base misses are run r24's: hold at FF
  inside the block +4.6 ps (aim +6), the homography's port-register skew
  36.8 ps (aim about 10 ps), the worst clock slew 55.8 ps (1.1: 35.2 ps)
  and setup at SS +4.5 ps (1.1: +9.1 ps). Their causes, as far as they
  were traced, are in ``runs/r24_release12.rst``.
- The homography's port-register skew was traced further on run r25's
  arrivals table (``build/flow/check_layout/clock_final.arrivals``, the
  slow corner) and on the final DEFs of runs r21 and r25. Its 36.8 ps is
  the span from ``u_core_rst_sync/rst`` (503.5 ps), a port register of
  the interface through ``hom_valid``, to ``u_output/hom_data[87]``
  (540.3 ps). The 266 data registers sit on 40 leaf nets that hold almost
  nothing else (run r21: 38) and span 18.1 ps (r21: 8.8 ps); the reset
  flop's leaf arrives 18.8 ps before the earliest of them (r21: 9.3 ps).
  The mean insertion of core_clk's flops rose from 469.2 to 496.4 ps; the
  tree was built again on the new placement, with the spare flops among
  its sinks, and which of the two moved the leaves apart was not found. The spread lies between leaves, so
  balancing it needs their drivers balanced, which was not built.
- Setup at SS was traced with OpenSTA on the final databases and SPEF of
  runs r21 and r25, at the slow corner with the flow's functional SDC
  (``report_checks -format full_clock_expanded``), which gives run r25's
  worst path the sign-off command's +4.5 ps. On that path,
  ``u_solver/u_add/s2_normalized[2]`` to ``u_solver/g_result[7].word[30]``,
  run r21 had +41.3 ps. The launch clock arrives at 526.8 ps (r21:
  482.6) and the capture clock, through the clock gate of
  ``g_result[7]``, at 434.9 ps (r21: 431.6), which costs 40.9 ps. The
  data path is 924.9 ps (r21: 961.7), 36.8 ps faster, but its last gate,
  now ``AO21x2_ASAP7_75t_SL``, drives the D pin and nine other loads
  (21 fF) at 138 ps of slew, where run r21 had two buffers after it, and
  the setup time rose from 27.0 to 59.7 ps.
- The worst clock slew, 55.8 ps at TT on ``spare_g04_sdfh1/CLK``, was
  read on run r25's final DEF: the pin is on
  ``clknet_3_1__leaf_cfg_clk_regs``, whose buffer stands at x 138.3 um,
  y 10.3 um and which also clocks ``spare_g02_sdfh1`` (x 123.9 um),
  ``spare_g03_sdfh1`` (x 164.1 um) and two ``reset_history_q`` registers;
  ``spare_g04_sdfh1`` stands 66 um along the bottom row from the buffer
  (x 204.3 um, y 2.7 um).
- The trial ECO's lock check is not applicable, since it runs from the
  patched copy, which has no lock to compare; the base's run compared
  the limits (lock, 3 of 3 items).

4 Hand-off
==========

``make handoff RUN=r25`` then ran in the same clone and wrote the
package of 11 files with its manifest (``handoff: PASS, 11 files``,
version 1.2, commit 6b1b46c): the GDS, the abstract, the SS and FF
timing views, the netlist, the parasitics, the constraints of both
modes, the views' report, the triage and the scan chains.
