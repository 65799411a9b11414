.. ----------------------------------------------------------------------
.. r25_trial_eco.rst    The trial ECO of release 1.2 (run r25)
.. ----------------------------------------------------------------------

=============================================
r25: The trial ECO of release 1.2
=============================================

``make signoff`` built and judged the trial ECO (``eco/trial``) on run
r25's base, from a fresh clone of commit 6b1b46c (``runs/r25_release12.rst``).
The change, its logic and its spares are given in ``eco/trial/README.rst``;
run r24's record of the trial ECO gives the earlier attempts on the same
base and the cause of their rtl miss.

1 Record
========

From ``build/eco/trial/eco_record.json`` after ``make eco-summary``:

==================================  =================================================
Figure                              Trial ECO, run r25
==================================  =================================================
Base check                          sha256 of the base's ``6_final.def`` equal to
                                    ``eco/base.sha256``
Spares used                         6 in 2 groups: ``spare_g16_nor0``,
                                    ``spare_g16_inv0``, ``spare_g11_nor0``,
                                    ``spare_g11_sdfh0`` (SDFHx1), ``spare_g11_nand0``,
                                    ``spare_g11_inv0``; all LVT, x1
Flops renamed                       ``spare_g11_sdfh0`` to
                                    ``u_ingest/ev_count_sof_q$_SDFF_PP0_``;
                                    ``u_ingest/ev_count$_SDFF_PP0_`` to
                                    ``u_ingest/ev_count_q$_SDFF_PP0_``
Nets touched                        14 (5 new)
Neighbours routed with the set      5 held nets diagonally within 40 nm of a first
                                    route's wire; 1 changed and is listed, 4 were
                                    laid as they were and are recorded apart
Pins without access (DRT-1231)      none
Nets rerouted (sign-off's frozen)   15, equal to 14 touched + 1 listed, and to the
                                    15 nets whose DEF entry changed
Layers whose shapes changed         M1 to M6, V1 to V5 (masks to be made again);
                                    no base layer, pin or outline change
Router passes                       5 (faults 19, 6, 1, 1, 0)
Run time from the base's database   7.1 minutes (target under 30)
Setup at SS, before and after       +4.532 ps, +4.532 ps (func); +710.15 ps, +710.15 ps (shift)
Hold at FF, before and after        +4.581 ps, +4.581 ps (func and shift)
Cells added, removed (frozen)       2, 2: the two renames; 0 resized, 0 moved
Wire length                         682,263 um to 682,384 um (+121 um)
Vias                                998,731 to 998,822 (+91)
Synthesized cells of the patch      79,564 (the base's synthesis: 79,621)
==================================  =================================================

The worst setup and hold paths are the base's and do not touch the ECO.
The ECO's own paths were not reported apart in this run; with placement
parasitics on run r23's base they had at least 614 ps of setup at SS and
41 ps of hold at FF (``eco/trial/README.rst``).

2 Sign-off
==========

``make eco-signoff ECO=trial SIGNOFF_ARGS="--record -j 14"`` ran the
ECO's configuration (``eco/trial/mhe_trial.toml``) from the patched copy:

.. code-block:: text

   PASS  equiv        6 of 6 items passed (14703 of 14703 registers proved equal to the synthesised netlist)
   PASS  frozen       4 of 4 items passed, 270 s (base_layers, pins, pin_order, outline: 0 changes)
   PASS  gatesim      16 of 16 items passed, 720 s
   PASS  routing      5 of 5 items passed, 809 s
   PASS  drc          3 of 3 items passed, 839 s
   PASS  rtl          7 of 7 items passed, 932 s
           note: not a full proof: 122 of 45823 compare points rest on 20000 random cycles (u_ingest.ev_count_q, ...)
   SIGNOFF PASS mhe_trial: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable from the patched copy, which has no lock
to compare; the base's run compared the limits. As in the base, 122
compare points of the rtl check rest on its random runs rather than a
proof, among them ``u_ingest.ev_count_q``, the released register beside
the ECO's.

3 Directed test
===============

``make eco-test ECO=trial`` gave each design the outcome expected:

==========================================  ========  ======  =========
Design                                      Expected  Seen    Time
==========================================  ========  ======  =========
released RTL                                fail      fail    15 s
patched RTL                                 pass      pass    15 s
released base, final netlist                fail      fail    659 s
trial ECO, final netlist                    pass      pass    687 s
==========================================  ========  ======  =========

The failures are COUNT missed after a pt_sof on count beats 1 and 23, the
change itself. The eight locked runs pass on the patched RTL (the ECO's
bench check) and on the ECO's netlist (its gatesim check, 16 of 16).
