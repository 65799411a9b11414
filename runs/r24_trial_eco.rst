.. ----------------------------------------------------------------------
.. r24_trial_eco.rst    Trial ECO on release 1.2's base
.. ----------------------------------------------------------------------

====================================
r24: Trial ECO on release 1.2's base
====================================

The trial ECO (``eco/trial``, its notes in ``eco/trial/README.rst``)
raises COUNT also for a pt_sof on a count beat. It was built by ``make
eco ECO=trial`` on run r24's final database, in a clone of commit 035e7df
whose ``build/flow`` is run r24's, after the ECO route had been changed
three times (section 2). Its sign-off and summary ran at commit 992c2cf,
which changes only the summary's count of rerouted nets. The base's final DEF had the recorded checksum, so the
flow went on.

1 What was changed
==================

The script took six spares from two groups and reconnected pins only: no
cell was added, removed, moved, resized or swapped, and sign-off's frozen
check found ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` all 0, with the base layers, pins, pin order and outline
unchanged.

===================  =============  ==========================================
Spare                Master         Use
===================  =============  ==========================================
``spare_g16_nor0``   NOR2x1 (LVT)   ``count_valid_q & ~rst``
``spare_g16_inv0``   INVx1 (LVT)    its inverse
``spare_g11_nor0``   NOR2x1 (LVT)   D of the new register
``spare_g11_sdfh0``  SDFHx1 (LVT)   ``ev_count_sof_q``, scan chain kept
``spare_g11_nand0``  NAND2x1 (LVT)  ``ev_count | ev_count_sof_q``
``spare_g11_inv0``   INVx1 (LVT)    into the existing ``u_ingest/_3446_``
===================  =============  ==========================================

The script touched 14 nets, five of them new (``eco_trial_*``), and the
route added five held nets that stood diagonally within 40 nm of a new
wire: ``frame_release``, ``u_ingest/_0009_``, ``u_ingest/_0024_``,
``u_ingest/_1917_`` and a lane net (``g_group[0]...u_lane/_0958_``). Of
these 19, 15 came out with new wiring; four of the listed nets were laid
as they were. No other net changed. The shapes changed on M1 to M6 and
V1 to V5, so those eleven masks would be made again; M7 to M9 and the
base layers stand.

========================================  ===========================
Figure                                    Trial ECO
========================================  ===========================
Spares used                               6 in 2 groups (1 flop, 5 gates)
Nets touched, listed, rewired             14, 5, 15
Layers changed                            M1-M6, V1-V5
Router passes (last route)                5 (19, 6, 1, 1, 0)
Run time of ``make eco``                  6.4 minutes
========================================  ===========================

2 The route
===========

Only the touched nets are routed, in a scratch session read from the
patched DEF, with every other net made special and its wires turned into
special wires. The first build routed clean in the router's own count,
but sign-off's routing check then found three Corner_Spacing faults:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 1 ...: eco_trial_count_valid and u_ingest/_0009_ at 24.037 57.987 um
   fail rules/Corner_Spacing/M3: 2 ...: g_group[0].u_group/g_lane[0].g_used.u_lane/_0958_ and u_ingest/_0030_
        at 55.359 55.339 um, u_ingest/_1877_ and u_ingest/_1917_ at 25.551 56.058 um

The router takes special wires as fixed shapes and does not judge the
corner spacing rule (20 nm on M2 and M3) against them. Three changes were
tried, in this order:

- Twice the spacing for the routed nets, by a non-default rule: the route
  did not converge (134, 36, 29, 15, 15 faults in its first passes) and
  was stopped.
- Held nets diagonally within 25 nm of a new wire routed again with the
  set: the search found two of the three nets that sign-off had named.
- Within 40 nm: the search found all three and two more. Repeated after
  each route, it found new neighbours of the rerouted nets each time (5,
  6, 7), so ``scripts/eco_flow.py`` now takes one such round, and
  sign-off's routing check judges the result.

3 Sign-off
==========

``make eco-signoff ECO=trial SIGNOFF_ARGS="--record -j 14"`` ran the
ECO's own configuration from the patched copy. It passed 27 checks and
failed one:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  drc          3 of 3 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 1146 of 14928 registers' next states differ from the RTL: u_convert.exponent_q[0][2], ...
           note: no register of [[retimed]] reaches these, so they must be proved: ...
           note: 72 registers of the RTL have no partner: u_solver.u_mul.s2_special_value[29], ...
           note: 35 registers of the final netlist have no partner: spare_g11_sdfh0, u_solver.add_dest_kind[0][1], ...
   SIGNOFF FAIL mhe_trial (not signed off): 27 passed; failed: rtl

The first run of this configuration read the spare flop among the
unpaired registers, so the ECO's register (``u_ingest.ev_count_sof_q``)
is listed under ``[[retimed]]``. The second run failed the same way: the
differences do not come through that register but through 35 solver
registers of the netlist and 72 of the RTL that the check could not
pair, although the base's own run paired every register. The netlist's
register names are those of the base (the two netlists were compared),
and the patched RTL's synthesis has 79,564 cells against the base's
79,621. The check's list of points (``points.txt``) names
``u_core_cfg.events_q[3]``, the COUNT event that the ECO feeds, among
the unmatched registers, beside rowform, converter and solver registers
that follow a frame's error handling. The likely cause is that the spare
flop, which the check cannot pair by name, starts its random runs in
another state than the RTL's register, so COUNT and what follows it
differ; this was not confirmed before the landing, and the item stands
in ``signoff/pending``. Equivalence of the ECO's netlist
with that synthesis passed, as did the gate-level runs of the eight
locked runs and the directed test on the netlist.

The lock check was not applicable, since the patched copy has no lock to
compare; its limits file is the project's. The summary
(``make eco-summary``) gave:

.. code-block:: text

   eco: setup/func/SS: +4.5 ps before, +4.5 ps after
   eco: hold/func/FF: +4.6 ps before, +4.6 ps after
   eco: sign-off: base PASS, ECO FAIL; nets rerouted 15, touched and listed 19, changed in the DEF 15; 6.4 minutes

The worst setup and hold paths are the base's, which the ECO does not
touch. Sign-off counted 15 nets rerouted, the 15 whose wiring changed;
the four listed nets laid as they were count as not rerouted, so the
target as written (rerouted equal to touched plus listed, 19) is met
only in that no other net changed. The run time, 6.4 minutes, is under
the 30 minutes aimed at.

4 Test
======

``make eco-test ECO=trial`` ran the directed test on the four designs,
each as expected:

==========================================  ========  ======  =========
Design                                      Expected  Seen    Time
==========================================  ========  ======  =========
released RTL                                fail      fail    13 s
patched RTL                                 pass      pass    12 s
released base, final netlist                fail      fail    582 s
trial ECO, final netlist                    pass      pass    594 s
==========================================  ========  ======  =========

The failures are COUNT missed after a pt_sof on count beats 1 and 23, the
change itself. The eight locked runs pass on the patched RTL (sign-off's
bench check) and on the ECO's netlist (its gatesim check).

5 Cause of the rtl miss
=======================

The cause was traced after this record's first landing, with
``signoff run --only rtl`` and an ``--out`` of its own for each run, on
copies of this ECO's ``6_final.odb`` whose only change was the name of
one or two flops (``dbInst rename`` in OpenROAD), and on the base alone.
The patched RTL was the design in each ECO run.

==================================================  =======  ===========================================
Final database                                      Result   Registers read as different
==================================================  =======  ===========================================
base (run r24's), against the released RTL           pass     none; 7 of 7 items, 242 s
ECO as built                                         fail     1,146, through 35 + 72 unpaired registers
ECO, ``spare_g11_sdfh0`` renamed                     fail     71, through 14 unpaired adder registers
ECO, also ``u_ingest/ev_count$_SDFF_PP0_`` renamed   pass     none; 7 of 7 items, 240 s
==================================================  =======  ===========================================

The check pairs registers by name. The spare flop had none that the RTL
knows, and the released register ``u_ingest/ev_count$_SDFF_PP0_`` was
named after the ingest's ``ev_count`` output, which it alone drove in the
released RTL. The patch makes that output an OR of two registers, so the
name pointed at a signal that is no longer a register, and the patched
RTL's synthesis names the flop ``ev_count_q``. With the spare alone
renamed, the 14 registers left without partners were merged exponent
bits of the adder's special value (``u_solver.u_add.s1_special_value``
and ``s2_special_value``, bits 23 to 30), which synthesis keeps as one
flop each; listing them under ``[[retimed]]`` made the check stop, since
nothing behind them changes in its random cycles. The start state of the
spare flop, named above as the likely cause, was not it.

The ECO script now renames both flops to the patched synthesis's names
(``mhe_eco_name_register`` in ``flow/eco_metal.tcl``), and the
``[[retimed]]`` entry is gone. ``make eco ECO=trial`` on this base with
that script (commit 0ceadb4) ran in 5.9 minutes with the same spares,
nets and layers as above. The ECO's full sign-off and the release build
are run r25's.
