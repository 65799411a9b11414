.. ----------------------------------------------------------------------
.. release_notes.rst    Release notes of the mhe block
.. ----------------------------------------------------------------------

==========================================
Mesh Homography Estimator: Release Notes
==========================================

1 Version 1.3
=============

Version 1.3 is released at commit a9a60fc and signed off by run r28
(section 1.2), which built the base and the trial ECO from a fresh clone
with an empty build folder. It replaces version 1.2.

Version 1.3 is the RTL, synthesized netlist (byte for byte 1.2's, SHA-256
05fa3a0c...), function, outline, pins and spare map of version 1.2 with
the clock tree and the repair margins changed (datasheet section 14), so
it is a drop-in replacement for 1.2 and 1.1 (integration notes section
10). Every port behaviour, the register map, the reset values and every
result are those of 1.2; the locked testbench, its models and cases are
unchanged. The trial ECO is built again on the 1.3 base.

1.1 Changes
-----------

===========================  =========  ==================================================
Change                       Commit     Effect
===========================  =========  ==================================================
Causes read first            c2755b9    run r26: the spare flops among the tree builder's
                                        sinks made the free-running tree 14.8 ps later
                                        than the gated trees and three cfg_clk leaves
                                        45 to 103 um long; the routed tree drifted the
                                        free tree 19.9 ps later again
Clock plan                   2111cbd    spare flops off the tree builder's sinks and
                                        joined to leaves after it; leaves over 36 um
                                        split; one delay buffer out of the free tree's
                                        root against the drift; port registers balanced
                                        on their leaves (datasheet section 14.1)
Setup margin                 2111cbd    12 ps in the repairs after the tree, at global
                                        route and in the eco stage (DR-21)
Hold at the slot registers   2111cbd    13 ps at global route; the eco stage may slow a
                                        cell that keeps 15 ps of setup (DR-22)
Leaf balance at global       e7a8220    flavours only, after the repairs, each trial
route                                   estimated again (run r27)
Hold behind spare flops      2cf97c5    15 ps more hold uncertainty at global route on
                                        the 99 registers whose scan input a spare flop
                                        drives (run r27)
===========================  =========  ==================================================

1.2 Sign-off state
------------------

Run r28 cloned the repository into a fresh folder, linked ``build/`` to
an empty folder under ``/var/cache`` and ran ``make signoff
SIGNOFF_ARGS="--record -j 14"`` (``runs/r28_release13.rst``). The clone
started at commit e7a8220; after its clock-tree stage it was brought to
2cf97c5 (the hold margin behind the spare flops) and ``make signoff``
started again, which rebuilt the global route and the stages after it;
after its final stage it was brought to 613e872, which records the base's
final DEF checksum in ``eco/base.sha256`` and changes no stage input.
Every file of the base is built from 2cf97c5's inputs, which no later
commit changes. A clone of the release commit a9a60fc itself was not
run from empty; run r30 ran one of commit 45b1340, which changes no
stage input of the base (section 1.7).

==================================  ===================================================
Step                                Result
==================================  ===================================================
``signoff run signoff/mhe.toml``    SIGNOFF PASS, 28 passed, 3 of 3 goals
``make views``                      pass, 8 of 8 views
``make triage``                     pass
``make check-layout``               pass, 6 of 6 checks
``make check-spares``               pass, 1.2's groups, masters and distances
``make check-dropin``               pass against 1.2's and 1.1's abstracts,
                                    390 pins and 436 shapes
``make scan-sim``                   pass, 16 of 16 chains
``make four-state-sim``             pass
``make eco ECO=trial``              pass, 12.4 minutes
``make eco-signoff ECO=trial``      SIGNOFF PASS, 28 passed
``make eco-summary ECO=trial``      pass; nets rerouted 14 = 14 touched + 0 listed
``make eco-test ECO=trial``         pass, 4 of 4 designs as expected
``make handoff RUN=r28``            pass, 11 files, version 1.3
==================================  ===================================================

The trial ECO's steps ran twice. In their first run, its record stopped
on the renamed spare flop in a slack session of its own, and its sign-off
failed on one corner spacing (M3.S.6) between a neighbour of its second
route round and a held net; commits 52b9ee9 and a9a60fc fixed the ECO
flow (the own paths read from the ECO's sign-off tables, and further
route rounds while neighbours are found), and the clone was brought to
a9a60fc before the steps ran again. No input of the base changed.

1.3 Figures against 1.2 and 1.1
-------------------------------

==================================  ==============  ==============  ==============
Figure                              1.1 (r21)       1.2 (r24)       1.3 (r28)
==================================  ==============  ==============  ==============
Synthesized standard cells          79,621          79,621          79,621
Placed cells (taps aside)           86,760          89,201          89,135
Cell area                           12,741 um2      12,987 um2      12,978 um2
Setup at SS                         +9.1 ps         +4.5 ps         +12.8 ps
Hold at FF, func and shift          +4.41 ps        +4.6 ps         +4.86 ps
Clock slew at TT (limit 60 ps)      35.2 ps         55.8 ps         37.2 ps
Port skew, func, SS (55.6 allowed)  26.0 ps         50.0 ps         23.9 ps
Port-register skew, homography      18.2 ps         36.8 ps         18.6 ps
Clock leaves over 40 um (largest)   9 (79.8 um)     12 (103.0 um)   2 (66.3 um)
Wire length                         675,262 um      682,263 um      681,886 um
Vias                                984,025         998,731         998,525
Power at TT                         31.11 mW        31.49 mW        31.43 mW
 clock network                      4.79 mW         5.02 mW         4.95 mW
 registers                          3.75 mW         3.86 mW         3.85 mW
 combinational logic                4.71 mW         4.75 mW         4.76 mW
 SRAMs                              17.86 mW        17.86 mW        17.86 mW
Static IR drop VDD, VSS             0.85%, 0.95%    0.89%, 0.99%    0.89%, 0.99%
Detailed route reaches 0 faults     pass 6 of 0-7   pass 5 of 0-9   pass 5 of 0-9
==================================  ==============  ==============  ==============

The clock leaves are counted by ``scripts/clock_leaves.py`` on each final
database (leaf nets with at least one flop). The figures moved for the
reasons below, from 1.2.

* Setup rose to +12.8 ps (``u_solver/add_a[25]`` to
  ``u_solver/u_add/s1_minor[0]``). The adder path that limited 1.2
  (``s2_normalized[2]`` to ``g_result[7].word[30]``) launches on the
  free-running tree and captures behind a clock gate; the free tree now
  arrives 22.3 ps before the gated registers (1.2: 34.7 ps after), since
  the spare flops are no longer its sinks and one delay buffer left its
  root. The repairs keep 12 ps of setup.
* Hold stays short of the aim at +4.86 ps, on the solver's
  ``mul_wb[30]`` to ``g_tm[*].word[30]``: the same 22.3 ps that helps setup
  widens the skew of free-to-gated paths, and the drift that the delay
  buffer was taken out for did not come (section 1.5).
* The clock slew fell to 37.2 ps: no leaf carries spare flops across the
  core; the worst pin is a register of the point store.
* Sign-off's port measure fell to 23.9 ps: the port registers are on the
  free tree, now near the block's mean arrival; the worst is a point
  register 23.9 ps early.
* Power fell by 0.06 mW, in the clock network (4.95 mW): the tree no
  longer reaches the spare flops from distant leaves, while the split
  leaves and the 4,332 hold buffers of the tree and the global route
  (1.2: 4,251) add little. Each change's cost is read in run r28's record.
* The route reached 0 faults in the same pass as 1.2's.

1.4 Trial ECO
-------------

The trial ECO (``eco/trial``) raises COUNT when a pt_sof lands on a count
beat. It is not part of the released block: it proves the metal-only ECO
flow on the 1.3 base, with 1.2's patch and mapping script unchanged. In
run r28 it reconnected one spare flop and five spare gates of groups g11
and g16, renamed two flops to the patched synthesis's register names, and
routed its 14 touched nets in four rounds with 15 held neighbours, which
the router laid exactly as they were; 14 nets changed, on M1 to M7 and
V1 to V6, in 12.4 minutes. Its sign-off passed (28 checks), with setup
and hold those of the base (+12.8 ps at SS, +4.9 ps at FF), and its own
paths after the route held +302.4 ps of setup at SS and +11.8 ps of hold
at FF (``make eco-summary``, over the 6 endpoints at its cells or
launched by them). Its directed test failed on the base and passed on the ECO, on the RTL and on the netlists (4 of 4 as expected)
(``runs/r28_release13.rst``, section 6).

1.5 Known limitations
---------------------

The limitations below stand in version 1.3.

* Hold at FF is +4.86 ps, against the aim of +6 ps, on three solver paths
  from ``mul_wb[30]`` into ``g_tm[*].word[30]``, whose capture registers
  are clocked 80 ps after the launch. A top timed flat may lose some of
  it.
* The port-register skew by the project's measure misses the aim of about
  10 ps: 18.6 ps on the homography and 13.4 ps on the points at SS; the ring interfaces (7.1 and 5.8 ps) meet it. Sign-off's measure is under half its allowance.
* Two gated clock leaves span over 40 um (66.3 and 41.5 um), since the
  split of long leaves took nets with an inverter as dummy load for mixed
  ones.
* The limitations of 1.2 that rest on its RTL stand, since the RTL is
  unchanged (section 2.5).
* Figures on paths through the SRAMs, and the SRAMs' share of power and
  IR drop, rest on their typical-only views and are estimates.

1.6 Document corrections
------------------------

After the release commit the documents were corrected where they stated
less than, or other than, what the 1.3 block does: the interface
specification in sections 3 (``hom_valid``), 4.1 (a cut packet; the edge
on which a write, a clear or a commit acts), 4.2 (CELL_SIZE bits 7:2; the
status lag), 4.3 (the commit window of a frame), 4.4 (status lag,
FRAME_COUNT and events at a reset of either domain), 4.5 (COMMIT_REFUSED
at a core reset) and 5 (a cfg reset during a status transfer); the
datasheet in sections 6 (CELL_SIZE), 7.1 (the range of the core_clk
period), 7.2 (the error register at a cfg reset) and 8 (what bounds the
frame); and the integration notes in sections 3 and 7 (the figures of 1.3).
The RTL, netlist, layout, views and figures of 1.3 are unchanged.

1.7 Found after the release
---------------------------

Two faults of the build were found after the release. The block, its
RTL, netlist, layout, views and figures are unchanged; the README's open
items give the state of the second.

* ``make eco`` applies the ECO's patches to its copy of the project
  whether ``build/`` is an ordinary folder of the checkout or a link to a
  folder outside it, and stops when git skips a file or when a file that
  a patch names is left as it was (commit 45b1340). Before that commit,
  in a checkout whose ``build/`` is an ordinary folder, as in a clean
  clone, it applied neither of the trial ECO's patches and signed off the
  released RTL against the ECO's netlist, which failed the trial ECO's
  equiv check on ``u_core_cfg.events_q[3]``. ``make eco-copy-test``
  checks the copy step in both layouts and is a step of CI, ``make ci``
  and ``make signoff``. Run r30 ran ``make signoff`` from a fresh clone
  of 45b1340 with ``build/`` an ordinary folder: 13 of 13 steps passed,
  the base came out as the released one byte for byte with SIGNOFF PASS,
  and the trial ECO, rebuilt on it, with SIGNOFF PASS (equiv 14703 of
  14703 registers) and its directed test 4 of 4.
* The global-route stage does not repeat exactly: its incremental global
  route after the first design repair routes some nets otherwise from
  run to run, and one of the two clean rebuilds of the 1.3 base made
  since the release gave another base. ``make eco`` refuses any base but
  the released one, so a ``make signoff`` from empty can stop at the
  trial ECO's steps; running the stage again gave the released base
  back in run r29. It stands in ``signoff/pending`` as ``grt_repeat``.

2 Version 1.2
=============

Version 1.2 is released at commit 6b1b46c and signed off by run r25
(section 2.2), which rebuilt the base and the trial ECO from a fresh
clone of that commit. It replaced version 1.1, and version 1.3 replaces
it.

Version 1.2 is the RTL of version 1.1 (commit 70d3da5) on the outline of
1.1, with spare cells in the base, a higher hold margin and a flow for
metal-only ECOs, which a trial ECO exercises on the 1.2 base (datasheet
section 13). Every port behaviour, the register map, the reset values and
every result are those of 1.1. The die (228.528 x 153.360 um), the pin
names, shapes, layers and order, the M7 reservation and the supply pins
are also those of 1.1, so 1.2 is a drop-in replacement for it. Power is
given on the corrected accounting, in which each SRAM draws what the
kit's Liberty gives it, 2.55 mW at 900 MHz. The base's figures below come
from run r24, whose base run r25 rebuilt bit for bit (the same final DEF
checksum), and the trial ECO's from run r25.

2.1 Changes
-----------

The table lists the changes since 1.1 in the order in which they were
made.

===========================  =========  ==================================================
Change                       Commit     Effect
===========================  =========  ==================================================
Power accounting             6f9fc09    the locked limits add no power to the SRAMs, whose
                                        Liberty already gives it (datasheet section 13.7)
Spare groups                 086106c    15-cell groups on a staggered grid after global
                                        placement, fixed, gates dont_touch, flops on their
                                        clock and scan chains (13.1 to 13.3)
Outline kept                 086106c    the floorplan keeps 1.1's core instead of the
                                        size it computes
Hold margin                  086106c    10 ps in the repairs after the tree and at global
                                        route, 9 ps in the eco stage's swaps (13.6)
Eco stage skips spares       086106c    no threshold swap on an instance named
                                        ``spare_*``, so no spare's flavour changes
Spares on the supplies       0b34883    gates joined to VDD and VSS before they are made
                                        dont_touch (run r23 left 588 of them off both)
Grid and coverage            0b34883    grid of 42 x 21 um, coverage sampled every um to
                                        the core's edges
Closing hold repair          0b34883    a last hold repair at global route, after the
                                        slew repair that left r23 at -4.0 ps
Route passes                 0b34883    the detailed route may take up to ten passes
ECO flow and checks          0b34883    ``make eco``, ``eco-signoff``, ``eco-summary``,
                                        the readiness check and the drop-in check against
                                        1.1's abstract (13.4, 13.5)
Trial ECO                    7694869    ``eco/trial`` with its test (``make eco-test``)
                                        and the base's checksum
ECO route                    035e7df    held nets diagonally within 40 nm of a new wire
                                        are routed with the set (13.5)
Register names               0ceadb4    the ECO renames the flops that hold the patched
                                        RTL's registers to its synthesis's names, which
                                        the rtl check pairs by name
Listed nets                  0347e29    only neighbours whose wiring changed are listed;
                                        those laid as they were are recorded apart
===========================  =========  ==================================================

2.2 Sign-off state
------------------

Run r25 cloned commit 6b1b46c into a fresh folder, linked ``build/`` to
an empty folder under ``/var/cache`` and ran ``make signoff
SIGNOFF_ARGS="--record -j 14"``, which built the base and then the trial
ECO on it (``runs/r25_release12.rst``). Every step passed, as the table
gives. The base's final DEF has the checksum of run r24's, recorded in
``eco/base.sha256``.

==================================  ===================================================
Step                                Result
==================================  ===================================================
``signoff run signoff/mhe.toml``    SIGNOFF PASS, 28 passed, 3 of 3 goals
``make views``                      pass, 8 of 8 views
``make triage``                     pass
``make check-layout``               pass, 6 of 6 checks
``make check-spares``               pass
``make check-dropin``               pass, 390 pins and 436 shapes as in 1.1
``make scan-sim``                   pass, 16 of 16 chains
``make four-state-sim``             pass
``make eco ECO=trial``              pass, 7.1 minutes
``make eco-signoff ECO=trial``      SIGNOFF PASS, 28 passed
``make eco-summary ECO=trial``      pass; nets rerouted 15 = 14 touched + 1 listed
``make eco-test ECO=trial``         pass, 4 of 4 designs as expected
``make handoff RUN=r25``            pass, 11 files, version 1.2
==================================  ===================================================

Run r24 had built the same base from a fresh clone of commit 0b34883 and
passed its steps, but its trial ECO first broke corner spacing against
held wires and then failed the rtl check, which pairs registers by name
and could not pair the spare flop or the released register that the
patch renames (``runs/r24_trial_eco.rst``, section 5). Commits 035e7df,
0ceadb4 and 0347e29 fixed the ECO flow; no input of the base changed.

2.3 Figures against 1.1
-----------------------

The table compares run r24's base, which run r25 rebuilt bit for bit,
with run r21 of release 1.1, from the sign-off command. The power and IR drop of 1.1 are those that run r22 measured on
the database of r21 (section 3.2).

==================================  ======================  ======================
Figure                              1.1                     1.2, r24
==================================  ======================  ======================
Synthesized standard cells          79,621                  79,621
Placed cells (taps aside)           86,760                  89,201
Cell area                           12,741 um2              12,987 um2
Die                                 228.528 x 153.360 um    228.528 x 153.360 um
Setup at SS                         +9.1 ps                 +4.5 ps
Hold at FF, func and shift          +4.41 ps                +4.6 ps
Clock slew at TT (limit 60 ps)      35.2 ps                 55.8 ps
Port skew at SS (55.6 ps allowed)   26.0 ps                 50.0 ps
Wire length                         675,262 um              682,263 um
Vias                                984,025                 998,731
Power at TT                         31.11 mW                31.49 mW
 clock network                      4.79 mW                 5.02 mW
 registers                          3.75 mW                 3.86 mW
 combinational logic                4.71 mW                 4.75 mW
 SRAMs                              17.86 mW                17.86 mW
Static IR drop VDD, VSS             0.85%, 0.95%            0.89%, 0.99%
Detailed route reaches 0 faults     pass 6, 7th of 8        pass 5, 6th of 10
==================================  ======================  ======================

The figures moved for the reasons below.

* The 765 spare cells (95.4 um2) account for part of the 2,441 placed
  cells and 246 um2 added. The other 1,676 cells come from the repairs on
  the new placement and were not broken down by kind. The spares' clock,
  scan and tie nets and the added cells lengthen the wire by 7,001 um.
* Setup fell to +4.5 ps. The base was placed, repaired and routed again
  around the spares. On the worst path the launch clock arrives 44.2 ps
  later than in 1.1 against 3.3 ps for the capture clock, and the setup
  time rose by 32.7 ps with the capture pin's slew, while the data path
  got 36.8 ps faster (``runs/r25_release12.rst``, section 3).
* Hold rose to +4.6 ps. The ``hom_ready`` path that limited 1.1 is no
  longer the worst, and the worst paths are now register pairs in the
  converter, from ``u_convert/mantissa_q`` to
  ``u_convert/g_slot[*].slot_q``.
* The worst clock slew, 55.8 ps on ``spare_g04_sdfh1/CLK``, is on a spare
  flop of cfg_clk, whose leaf also serves the cfg_clk spare flops of
  groups g02 and g03 and runs 66 um along the bottom row from its buffer
  to it.
* The port skew is sign-off's measure, the largest deviation from the
  mean arrival at the port registers, here at ``u_output/hom_data[146]``.
  The tree was built again with the 101 spare flops among its sinks. The
  project's measure, 36.8 ps, is the span from the reset synchronizer's
  flop to the latest data register; the data registers' 40 leaves span
  18.1 ps among themselves (1.1: 8.8 ps).
* Power rose by 0.38 mW, within the aim of 0.5 mW, most of it in the
  clock network, which now drives the 101 spare flops. The drop rose with
  it.
* The route reached 0 faults one pass earlier than 1.1's. The flow now
  allows ten passes, since run r23 needed the last of eight.

2.4 Trial ECO
-------------

The trial ECO (``eco/trial``) raises COUNT when a pt_sof lands on a count
beat. It is not part of the released block: it proves the metal-only
ECO flow on the 1.2 base. In run r25 it reconnected one spare flop and
five spare gates of two groups, renamed two flops to the patched
synthesis's register names, and routed 14 touched nets and one
neighbour, in 7.1 minutes and 5 router passes. Only M1 to M6 and V1 to
V5 changed. Its sign-off passed (28 checks), with setup and hold those
of the base (+4.5 ps at SS, +4.6 ps at FF), and its directed test failed
on the base and passed on the ECO, on the RTL and on the netlists
(``runs/r25_trial_eco.rst``).

2.5 Known limitations
---------------------

The limitations below stand in version 1.2.

* Hold at FF is +4.6 ps, against the aim of +6 ps, on the converter's
  register pairs. A top timed flat may lose some of it.
* The port-register skew on the homography interface misses the aim of
  about 10 ps: 36.8 ps from the reset synchronizer's flop to the latest
  data register, whose 40 leaves alone span 18.1 ps (``runs/r25_release12.rst``,
  section 3). Sign-off reads 50.0 ps of the 55.6 ps allowed, against the
  mean of all of core_clk's port registers.
* Setup (+4.5 ps) and the worst clock slew (55.8 ps of 60 ps) are not as
  good as in 1.1. On the worst setup path the launch clock arrives
  44.2 ps later than in 1.1, and its last gate drives the capture pin at
  138 ps of slew, which raises the setup time by 32.7 ps
  (``runs/r25_release12.rst``, section 3).
* The limitations of 1.1 that rest on its RTL stand, since the RTL is
  unchanged: the cell aims of the configuration banks and the converter,
  mutant 4, the end mark's contribution flag and the idle registers of
  ``mhe_fp_divsqrt`` (section 3.3).
* Figures on paths through the SRAMs, and the SRAMs' share of power and
  IR drop, rest on their typical-only views and are estimates.

3 Version 1.1
=============

Version 1.1 is the same block with its area and clock power recovered in
three units, every port behaviour, the register map and the reset values
unchanged, and every result bit-exact with the model and with version 1.0.
It is laid out on a smaller outline, 228.528 x 153.360 um, computed at the
same 54% starting utilization and ratio of 1.5, with the same macro
arrangement, channels, pin sides, M7 reservation and power grid. It is
signed off by run r21 (section 3.2), and the release commit is b536a5a,
tagged ``v1.1``.

3.1 Changes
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

3.2 Sign-off state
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
TT, routing and DRC (on the sampled windows) are clean, LVS matches, and
the die of 35,047 um2 meets the goal of 38,700 um2. ``make handoff
RUN=r21`` wrote the package of section 1 of the integration notes.

At the release, power on the workload at TT was given as 48.6 mW (52.8 mW
in 1.0), with the SRAMs at 35.36 mW, and the static IR drop as 1.00% and
1.16%. Those figures counted each SRAM twice, because the locked limits
of the time added 2.5 mW per SRAM on top of the power that its Liberty
already gives. Run r22 measured both release databases again with each
SRAM counted once (``runs/r22_power_restated.rst``), and the table gives
its figures. The layouts did not change, so only power and drop move.

===========================  ============  ============
Figure, TT                   1.0 (r22)     1.1 (r22)
===========================  ============  ============
Power on the workload        35.34 mW      31.11 mW
 clock network               6.34 mW       4.79 mW
 registers                   5.39 mW       3.75 mW
 combinational logic         5.75 mW       4.71 mW
 SRAMs                       17.86 mW      17.86 mW
 leakage, included above     1.05 mW       1.03 mW
Static IR drop VDD, VSS      1.08%, 0.95%  0.85%, 0.95%
===========================  ============  ============

The 1.1 aim of at most 50 mW is met on either accounting.

Run r19, the first rebuild of the frozen RTL, failed the views' port
hold, because ``flow/views.tcl`` read the constraints before the
parasitics. Run r20 then failed sign-off on one setup path (-10.9 ps) and
one port hold path (-1.3 ps), which the eco stage of 1561c72 repairs
(``runs/r20_route_margin.rst``).

3.3 Known limitations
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

4 Version 1.0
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

4.1 Sign-off state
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
sampled windows) are clean, LVS matches, and the die area of 38,631 um2
meets the goal of 38,700 um2. The static IR drop was given as 1.12% and
1.16%, on a power of 52.8 mW with the SRAMs at 35.36 mW. Like 1.1's, these
figures counted each SRAM twice, and run r22 restates them as 1.08% and
0.95% on 35.34 mW, with the SRAMs at 17.86 mW (section 3.2).

4.2 Views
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

4.3 Known limitations
---------------------

The limitations below stood in version 1.0. Those that version 1.1 does
not remove are listed in section 3.3.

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
