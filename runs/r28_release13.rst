.. ----------------------------------------------------------------------
.. r28_release13.rst    Release 1.3, base and trial ECO from a clean clone
.. ----------------------------------------------------------------------

=========================================================
r28: Release 1.3, base and trial ECO from a clean clone
=========================================================

Run r28 cloned commit e7a8220 into a fresh folder, linked ``build/`` to
an empty folder under ``/var/cache`` (``/var/cache/mhe-rel16-r28``) and
ran ``make signoff SIGNOFF_ARGS="--record -j 14"``. After its clock-tree
stage the clone was brought to commit 2cf97c5, which adds the hold margin
behind the spare flops at global route (run r27, section 3), and ``make
signoff`` was started again: the content hashes kept synthesis to the
tree stage and rebuilt the global route and what follows. After the
final stage the clone was brought to commit 613e872, which records the
base's final DEF checksum in ``eco/base.sha256`` and changes no stage
input, before the sign-off's ECO steps read it. The trial ECO's steps
failed there (section 6); after two fixes of the ECO flow the clone was
brought to commit a9a60fc and ``make eco``, ``make eco-signoff``, ``make
eco-summary``, ``make eco-test`` and ``make handoff RUN=r28`` ran again.
Every file of the base is therefore built from commit 2cf97c5's inputs,
which no later commit changes; the release commit is a9a60fc, and the
commits after it change documents only. A clone of the release commit run from empty was not
made in this session.

1 What changed since release 1.2
================================

The RTL, the synthesized netlist and the testbench are 1.2's: the
synthesized netlist ``1_2_yosys.v`` has the SHA-256
``05fa3a0cd5ebabf2d0b9502cbd2f53759e52fc215142914341f17df73dc57417``, as
in runs r21 and r24, and ``git diff 6b1b46c`` lists no change under
``rtl/``, ``tb/``, ``model/``, ``tests/``, ``constraints/`` or
``design.json``. The synthesis database, the floorplan, the placement and the scan
chains are r24's byte for byte (``1_synth.odb``, ``2_floorplan.odb``,
``3_place.odb``, ``scan_chains.json``), and the tree stage's database
equals that of run r27's try E byte for byte. The changes are the
clock plan and margins of datasheet section 14 (commits 2111cbd, e7a8220,
2cf97c5).

2 Flow
======

=====================  ============  ==============================================
Stage                  Time          Result
=====================  ============  ==============================================
synthesis              2.1 min       79,621 cells, netlist as 1.2's
clock tree             15.9 min      101 spare flops joined leaves; 34 leaves split;
                                     1,355 leaves, largest 35.9 um; one delay
                                     buffer out of the free tree's root (free
                                     registers 480.2 ps, gated 501.7 ps); setup
                                     +13.9 ps, hold +6.4 ps after the repair; 3,217
                                     hold buffers
global route           29.3 min      no overflow; 1,115 hold buffers; setup
                                     +14.2 ps, hold +8.1 ps with the SDC's
                                     uncertainty; leaf flavours: the homography's
                                     registers 496.2 to 515.8 ps, points 497.5 to
                                     511.5 ps, ring 302.9 to 310.4 ps
detailed route         16.8 min      0 faults after pass 5 (30,055, 5,189, 3,706,
                                     134, 3, 0), four of the ten passes spare
eco stage                            346 flavour swaps: setup -36.8 to +12.8 ps,
                                     hold -0.5 to +4.9 ps, 24 hold paths left
                                     without a cell to slow
=====================  ============  ==============================================

The base's final DEF has the SHA-256
``04da5fc8abffc32fa62584b87550852a7ad8bd8278c32cfb3c24b643fa0ae277``,
recorded in ``eco/base.sha256``.

3 Base sign-off
===============

.. code-block:: text

   PASS  slack        36 of 36 items passed, 291 s
   PASS  power        4 of 4 items passed, 718 s
   PASS  clocks       16 of 16 items passed, 928 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the base with release 1.2 (run r24, which run r25
rebuilt bit for bit) from the sign-off command's figures, and gives the
cause of each move.

==================================  ==============  ==============  ==========================================
Figure                              1.2 (r24)       1.3 (r28)       Cause
==================================  ==============  ==============  ==========================================
Setup at SS                         +4.5 ps         +12.8 ps        free tree 22.3 ps before the gated trees
                                                                    (r24: 34.7 after); 12 ps repair margin
Hold at FF, both modes              +4.6 ps         +4.86 ps        free-to-gated paths, ``mul_wb[30]`` to
                                                                    ``g_tm[*].word[30]`` (aim +6 missed)
Clock slew at TT                    55.8 ps         37.2 ps         no spare flop draws a leaf across the core
Port skew, func, SS                 50.0 ps         23.9 ps         port registers near the mean arrival
Port skew, func, FF                 38.1 ps         15.3 ps
Power at TT                         31.49 mW        31.43 mW        clock network 5.02 to 4.95 mW
Placed cells (taps aside)           89,201          89,135          the repairs' and the tree's buffers
                                                                    (section 4)
Cell area                           12,987 um2      12,978 um2
Wire length                         682,263 um      681,886 um
Static IR drop VDD, VSS             0.89%, 0.99%    0.89%, 0.99%
DRC, LVS                            0, clean        0, clean        33,343 markers of unjudged rules
                                                                    (r24: 33,042)
Detailed route reaches 0 faults     pass 5          pass 5          four of ten passes spare
==================================  ==============  ==============  ==========================================

The twenty worst setup paths at SS (``scripts/path_skew.py`` on the final
database and its SPEF) now begin at +12.8 ps on the solver's adder and
multiplier (``add_a[25]`` to ``u_add/s1_minor[0]``, ``u_mul/s1_save_carry[24]``
to ``u_mul/s2_round_up``); r24's worst, ``s2_normalized[2]`` to
``g_result[7].word[30]``, is not among them. The twenty worst hold paths
at FF begin with three solver paths from ``mul_wb[30]`` into
``g_tm[*].word[30]`` (+4.9, +5.3, +6.0 ps, skew +80 ps) and a converter
slot register (+6.3 ps); no scan hop that a spare flop launches is among
them.

4 What each change cost
=======================

The power of each change was not measured on its own: the run gives the
sign-off's power by group, and the cells that each change added.

=======================================  ==============================================
Change                                   Cells
=======================================  ==============================================
spare flops joined to leaves             none (101 clock pins moved)
long leaves split                        57 leaf buffers (34 leaves)
lone registers' leaf buffers             3 (r24: 2)
delay buffer out of the free tree        one BUFx8 fewer
port registers' balance                  1 buffer changed at the tree stage, 5 at
                                         global route, by flavour or size
12 ps of setup margin, hold margins at   hold buffers 3,217 at the tree and 1,115 at
the slot registers and behind spares     global route (r24: 3,152 and 1,099); slew
                                         buffers at global route 586 (r24: 659)
eco stage                                346 flavour swaps (r24: 488)
=======================================  ==============================================

The clock network draws 4.95 mW (r24: 5.02 mW), the registers 3.85 mW
(3.86), the logic 4.76 mW (4.75) and the SRAMs 17.86 mW (17.86): in all
31.43 mW, within the aim of 31.61 mW.

5 Project checks
================

.. code-block:: text

   check_views: PASS (8 views)
   PASS clock_tree: core_clk SS 437/493/588 ps skew 152; ... worst port-register skew homography SS 18.6 of 55.6 ps
   check_layout.py: PASS (0 of 6 checks failed)
   PASS coverage_open: ... worst 18.22 um (output365 at (104.4, 2.8) to spare_g06), 0 over 20 um
   PASS coverage_channel: ... worst 26.76 um (u_nmq/u_nmq_hi/wire4654 at (145.9, 140.5) to spare_c02), 0 over 30 um
   PASS coverage_clock: ... core_clk 78042 cells, worst 21.52 um (...); cfg_clk 4048 cells, worst 25.00 um (...)
   check_spares: PASS
   check_dropin: PASS   (against views/v1.1/mhe.lef: 436 shapes on 390 common pins)
   check_dropin: PASS   (against views/v1.2/mhe.lef: 436 shapes on 390 common pins)
   scan_shift_sim: 16 of 16 chains pass
   four_state_sim: PASS, pt_ready, hom_valid, cfg_out_valid are 0 in reset and known after it under traffic, ...

The project's port-register skew (``scripts/check_layout.py``, arrival
spread at each interface's registers on the final database) at SS:
homography 18.6 ps (1.2: 36.8), points 13.4 ps (26.2), ring input 7.1 ps
(16.3), ring output 5.8 ps (3.5); at FF 13.4, 7.5, 8.1 and 4.9 ps. The
models' port hold at FF is +8.6 ps at worst (homography ready; 1.2:
+6.3 ps), +10.5 ps at the point input. The clock tree's leaves of the
port registers are tabled in ``runs/r28_port_leaves.txt``.

6 The trial ECO
===============

The ECO's steps first ran in ``make signoff`` at commit 613e872. Its
record stopped in a session that timed the ECO's own paths on a SPEF
written and read back from the ECO's database: the reader found no
instance for over 1,000 nets, and the renamed spare flop was not found
under its spare name. Its sign-off then failed on one corner spacing
(``rules/Corner_Spacing/M3``, deck rule M3.S.6) at (24.471, 58.939) um
between ``net978``, routed with the set in the second round, and
``g_group[0].u_group/g_lane[1].g_used.u_lane/_0011_``, a neighbour that
the second round found and left held. Commit 52b9ee9 reads the own paths
from the ECO's sign-off tables in ``make eco-summary``, and commit
a9a60fc lets the rounds of held neighbours go on while new ones are
found, up to the fourth route. The clone was brought to a9a60fc and the
steps ran again:

.. code-block:: text

   eco: held nets diagonally next to new wires, to be routed with the set: 6 net978 u_ingest/_0000_ ...
   eco: held nets diagonally next to new wires, to be routed with the set: 6 g_group\[0\].u_group/... _0011_ ...
   eco: held nets diagonally next to new wires, to be routed with the set: 3 net979 u_rowform/_01954_ u_rowform/_02020_
   eco: held nets diagonally next to the last route's wires, not routed again: 3 u_ingest/_0107_ u_ingest/new_end\[8\] u_point_store/_371_
   eco: 6 spares used in 2 groups; 14 nets touched, 0 listed, 15 neighbours routed as before, 14 changed in the DEF;
        layers changed M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6; 3 router passes; 12.4 minutes
   SIGNOFF PASS mhe_trial: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   eco: setup/func/SS: +12.8 ps before, +12.8 ps after
   eco: hold/func/FF: +4.9 ps before, +4.9 ps after
   eco: ECO's own paths, setup_SS: +302.4 ps over 6 endpoints (u_ingest/wr_data[11]$_DFF_P_/QN to u_ingest/ev_count_q$_SDFF_PP0_/D)
   eco: ECO's own paths, hold_FF: +11.8 ps over 6 endpoints (u_ingest/wr_addr[3]$_DFF_P_/QN to u_ingest/ev_count_q$_SDFF_PP0_/SI)
   eco: sign-off: base PASS, ECO PASS; nets rerouted 14, touched and listed 14, changed in the DEF 14; 12.4 minutes
   eco: PASS trial targets

The 15 neighbours routed with the set were laid exactly as they were and
are recorded apart, so sign-off's count of rerouted nets is the 14
touched nets. The M7 and V6 shapes that changed belong to touched nets (the
trial of runs r24 and r25 changed M1 to M6 and V1 to V5). The ECO took
12.4 minutes, under its 30-minute target; four route rounds took 9.5 of
them. The own paths are the endpoints at the ECO's cells and those whose
worst path starts at one, from the ECO's sign-off tables; a path through
a spare gate that ends elsewhere and starts at another register is not
among them. The directed test failed on the base and passed on the ECO, on the RTL and on both netlists (4 of 4 as expected; the netlist runs took 9.7 minutes side by side).

7 What was not run or not met
=============================

- A clone of the release commit run from empty: the clone of this run
  was brought forward four times (introduction), so its base is the
  release's bit for bit by the content hashes, but one run of the
  release commit from empty was not made in this session.
- Hold at FF +4.86 ps against the aim of +6 ps (README, open items): the
  free tree lost a delay buffer against a drift of 15 ps that did not
  come in this run (21.5 ps before the gated trees at the tree stage,
  22.3 ps extracted), so the free-to-gated paths ``mul_wb[30]`` into
  ``g_tm[*].word[30]`` hold by an 80 ps skew.
- Port-register skew of about 10 ps on each interface: 18.6 ps on the
  homography and 13.4 ps on the points at SS.
- Two gated clock leaves over 40 um (66.3 and 41.5 um), which carry an
  inverter as the tree builder's dummy load.
- The power of each change on its own (section 4).
- The trial ECO's lock check is not applicable from the patched copy, as
  in 1.2.

8 Hand-off
==========

``make handoff RUN=r28`` ran the triage again and wrote the package in
``build/handoff``: 11 files with a ``MANIFEST`` of version 1.3, commit
a9a60fc and run r28. The manifest notes uncommitted changes in the
clone: the only one was ``runs/signoff.csv``, which sign-off's
``--record`` writes (its figures are committed with this record).

9 CI
====

``.ci/run`` from a fresh clone with an empty HOME (``env -i PATH=$PATH
HOME=<empty> FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE bash .ci/run``):
on the release commit a9a60fc 5 passed, 0 failed in 971 s (16.2
minutes), the release run's hand-off sharing the machine for its first
minutes; on commit 613e872 5 passed, 0 failed in 1,041 s (17.4 minutes)
beside the release run's views and checks.
