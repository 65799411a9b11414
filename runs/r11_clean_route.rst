.. ----------------------------------------------------------------------
.. r11_clean_route.rst    Clean detailed route, scan port gates, eco stage
.. ----------------------------------------------------------------------

===================================================
r11: clean detailed route, scan port gates and eco
===================================================

Purpose
=======

r11 rebuilds the block from synthesis (commit 1a238ef's RTL) with the flow
of commits d9adb29 and 704735b, on a machine whose build folder was empty.
It answers the open items of r09 and r10:

- port-register skew of core_clk: the last flop of each scan chain drove
  its ``scan_out`` port in the functional mode, so the chain ends counted
  among the port registers. The latest of r09's three misses, 61.4 ps from
  the mean against 55.6 ps, was chain 7's last flop
  (``g_group[2]/.../g_acc[5].acc_q[16]``, seen in ``scan_chains.json``). An
  AND gate with ``scan_en`` at each scan port (``flow/pre_grt.tcl``) holds
  ``scan_out`` at 0 in the functional mode, as the RTL ties it, and cuts
  ``scan_in`` from the chains;
- the netlist faults of r10's scan port buffers (commit dd30ae4);
- hold at FF: 10 ps of margin in the global-route repair, and an eco stage
  on the routed database's own extraction (``flow/eco.tcl``);
- router faults: up to eight detailed-route passes (``flow/droute.mk``).

Flow
====

=====================  ==========================
Stage                  r11
=====================  ==========================
Synthesis to place     20 minutes
Clock tree             10 minutes
Global route           26 minutes
Global-route setup     +0.06 ps (flow's estimate)
Global-route hold      0 endpoints under 10 ps
Overflow               0 (M2 53.5%, M3 45.0%)
Wire length            948,310 um
Hold buffers (GRT)     1,046
Instances              107,712
=====================  ==========================

``flow/pre_grt.tcl`` added 20 scan port buffers and 32 ``scan_en`` gates.

Detailed route
==============

=====  ======  ==========
Pass   Faults  Time
=====  ======  ==========
0      35,731  17 min
1      5,431   25 min
2      3,943   19 min
3      176     12 min
4      35      3 min
5      1       2 min
6      1       0.5 min
7      0       1 min
=====  ======  ==========

The router reached 0 faults in its eighth and last allowed pass, after
80 minutes at up to 39.5 GB on 14 threads (84 minutes with pin access).

Eco stage
=========

The first eco stage (commit d9adb29) extracted the routed database and
read: setup +29.4 ps at SS, hold -2.3 ps at FF (one SRAM chip-enable pin,
``u_point_bank1`` ``ce_in``), and three pins over the 320 ps slew limit in
the converter (worst 333 ps). Its repair inserted 3 slew and 4 hold
buffers and rerouted 14 nets; the detailed router then loaded guides for
all 1,067,264 net pieces, counted 1,382,431 violations at 30% of its first
pass and reached 43 GB of the machine's 47, and was stopped. Commit
704735b replaces it with threshold-voltage swaps, which keep every
footprint and wire:

=========================================  =================  ======================
Cell                                       Swap               Reason
=========================================  =================  ======================
``u_point_store/_554_``                    INVx1 LVT to RVT   hold at bank 1 ce_in
``u_core_cfg/act_lambda[30]``              SDFHx1 LVT to RVT  hold at meta_lambda_q
``u_convert/_11273_``                      INVx1 LVT to SLVT  slew at three pins
=========================================  =================  ======================

On the stage's own extraction, hold at FF went from -2.3 to +0.3 ps and
the slew misses to 0, with setup unchanged at +29.4 ps. Two scan hops
(``g_acc[5].acc_q[19]`` SI at +0.3 ps and ``snapshot_q[3][5]`` SI) stay
under the 3 ps margin: no cell on them has 30 ps of setup slack and a
slower flavour.

The database written by that stage, however, was the extracted session's:
OpenRCX rewrites the wires it reads, and the written 5_route.odb had lost
181,260 of the router's patch rectangles and 30,402 of its V1 vias (a DEF
of each, compared). A sign-off run on that final database read setup and
hold as passing, but its deck found 26,055 V1.M2.EN.2, 2,100 M3.S.6 and
366 M2.S.6 markers in its windows, and 10 database shapes missing from
the GDS; it was stopped before its routing check. Commit 137a486 applies
the swaps to a fresh copy of the routed database, whose DEF then equals
the router's apart from the three swapped masters, and the final stage
was run again.

Sign-off
========

``signoff run signoff/mhe.toml --record`` on the final database of commit
137a486 passed every check; the six pending rows of r09 then failed only
because nothing failed under them ("remove the row"). With the rows
removed, a second full run on the same database gave SIGNOFF PASS, 28
checks passed and 6 not applicable, in 17 minutes (``runs/r11_signoff.txt``;
``runs/signoff.csv`` holds its figures):

===========  ======================================================
Check        Result
===========  ======================================================
routing      0 shorts, 0 rule markers, 0 of 102,933 nets open
drc          0 judged markers in 82 of 408 windows; 37,199 markers in
             19 rules that stock blocks break too are not judged
lvs          0 shorts, 0 opens, GDS equal to the database
slack        setup +29.4 ps at SS (solver adder); hold +3.35 ps at FF
             (a solver scan hop); output hold +40.4 ps
clocks       core_clk port registers within 16.3 ps of their mean at SS
             (368 registers, limit 55.6 ps); worst clock pin 43.6 ps at
             TT (limit 60 ps)
electrical   0 slew or capacitance misses (worst 0.307 ns of 0.32 at SS);
             every port buffered
===========  ======================================================

The other checks pass as in r09: IR drop 1.10% on VDD and 0.94% on VSS,
power 52.7 mW on the workload at TT, coverage 99.0% of lines and 98.5% of
branches, mutants 30 of 30 and 14 of 20 in control.

In the shift mode the chain ends are port registers again; chain 7's last
flop is the latest, 56.8 ps from the mean at SS against the shift mode's
500 ps.

Checks of the project on the same database: ``scripts/check_layout.py``
passes all six (utilization 53.6% at the start and 59.6% final, SLVT
0.39%, 0 shapes in the reserved M7 columns), and the scan shift
simulation passes all 16 chains.
