.. ----------------------------------------------------------------------
.. r23_spares_first.rst    First base with spare cells
.. ----------------------------------------------------------------------

=====================================
r23: First base with spare cells
=====================================

Run r23 built release 1.2's base for the first time, at commit 086106c,
in a build folder that kept run r21's synthesis (the RTL is unchanged).
The spare groups went in after global placement on a 44 x 22 um grid
(44 whole groups and 2 channel groups, 678 cells, 85.2 um2), the core was
kept at 1.1's size, and the hold margins were raised to 10 ps in repair
and 9 ps in the eco stage. The flow reached the final database. Sign-off
(``signoff run signoff/mhe.toml -j 8``) failed on four checks:

.. code-block:: text

   FAIL  grid   fail pins: 1176 supply pins are on no net of their kind ...: spare_g00_nand0/VDD, ...
   FAIL  slack  fail hold/func/FF: -0.00401 ns (at least 0), spare_g04_sdfh0/QN to u_solver/chain_value[14]$_DFF_P_/SI
   ERROR ir     error run: the current of spare_g00_nand0, ... cannot be counted, since their supply pins are on no supply net
   FAIL  record fail power_mw: 31.41, recorded as 48.612

1 Causes and fixes
==================

The 588 spare gates had no supply connections. ``flow/scan_stitch.tcl``
ends with ``global_connect``, which leaves the pins of a dont_touch cell
alone, and the gates were already dont_touch by then. The flops, which
are not dont_touch, were connected. ``flow/spares.tcl`` now calls
``global_connect`` before it sets dont_touch.

The hold miss is a shift hop launched by a spare flop. The global-route
stage's last slew repair left hold at -1.4 ps, and the eco stage, which
may not swap a spare, found no cell to slow on the path, so sign-off read
-4.0 ps in both modes. The next three worst core_clk hold paths (+3.8 to
+4.9 ps) were spare-launched hops as well. ``flow/post_grt.tcl`` now ends
with a hold repair (``repair_timing -hold`` at the 10 ps margin), which
inserts its buffers on the hop's net and leaves the spare as it is.

The ECO-readiness check (``scripts/check_spares.py``) failed its
open-row distance on one cell, ``output548`` at (226.4, 44.4), 20.11 um
from its group. The insertion had sampled coverage every 2 um from 0.5 um
inside the core, so cells beyond the last sample column could miss the
reach. Coverage is now sampled every um to the core's edges with 1 um
held back, and the grid is 42 x 21 um, which keeps the spares under
100 um2 with the stricter sampling (48 whole groups and 5 channel groups,
765 cells, 95.4 um2, on the same placement).

The detailed route reached no fault only in its eighth and last allowed
pass (29,465, 5,008, 3,893, 174, 6, 2, 2, 0), against the seventh in
run r21, so up to ten passes are now allowed (``flow/droute.mk``).

The record check failed only because power is now counted on the
corrected limits (run r22).

2 Figures
=========

The following table compares the run with release 1.1 (run r21), on
sign-off's figures.

=========================  ===============  ===============
Figure                     r21 (1.1)        r23
=========================  ===============  ===============
Setup at SS                +9.1 ps          +11.8 ps
Hold at FF                 +4.41 ps         -4.01 ps
Cell area                  12,741 um2       12,921 um2
Wire length                675,262 um       677,380 um
Power (corrected)          31.11 mW         31.41 mW
Route faults to 0          pass 6 of 0-7    pass 7 of 0-7
Hold buffers after CTS     2,229            3,185
=========================  ===============  ===============

Every other check that ran passed, among them equivalence (the unused
spares raise no difference), structure, gate-level simulation, DRC, LVS
and rtl. The views, the hand-off and the project's own checks were not
run on this database.
