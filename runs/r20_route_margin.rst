.. ----------------------------------------------------------------------
.. r20_route_margin.rst    Clock rules, view order and the eco stage
.. ----------------------------------------------------------------------

================================================
r20: Clock rules, view order and the eco stage
================================================

Run r20 rebuilt release 1.1 from a fresh clone of commit e864a44, with
``build/`` linked to an empty folder under ``/var/cache``, to mend the two
misses of run r19: the port hold of the hand-off models and the detailed
route's pass margin. The route took a sixth of r19's time and its faults
fell at every pass, yet reached 0 in the same pass. Sign-off failed on one
setup and one hold endpoint, which led to the eco stage of commit 1561c72.

1 Port hold of the views
========================

Run r19's views failed port hold at FF (``hom_ready`` -11.0 ps,
``pt_data[53]`` -5.6 ps). ``flow/views.tcl`` read the SDC before the SPEF.
The SDC's port budgets count from the register that ``at_mean_arrival``
picks as nearest the mean clock arrival, and it picked that register on
unannotated wires. A scratch session on r19's final database, with the
SPEF read first and no input drivers as in the models, read::

    EXP nodrv=1 hom_ready    slack 9.05
    EXP nodrv=1 pt_data[53]  slack 14.48
    EXP nodrv=1 worst hold 6.68

and the same session with the drivers read +11.95 and +17.02 ps, with the
worst hold equal to sign-off's +6.68 ps. Commit 85f1989 reads the SPEF
first. ``make views`` on r19's database then passed (8 views, worst port
hold at FF +9.1 ps at the homography ready interface), and ``make handoff
RUN=r19`` wrote its 11 files. The driver was never the cause: without it,
hold at these ports reads only 2.5 to 3 ps worse.

2 Clock rules
=============

The tree builder puts a double-spacing rule on every root net of the
tree, and each clock gate's output is one. r19's final database carried
661 such rules over 6.7 mm of the 36.6 mm of clock wire, and the router's
fault lists put most of its late clock faults on them.

=====  ============  =====================  ==================
Pass   r19 faults    r19 clock faults       on root nets
=====  ============  =====================  ==================
2      4,876         476                    343
3      329           45                     41
4      23            2                      2
5      4             2                      2
=====  ============  =====================  ==================

Commit e864a44 builds the tree with ``-apply_ndr none``. Clock slew at TT
had 22 ps of margin in r19 for the added coupling.

3 How it ran
============

Synthesis, the floorplan and placement gave files equal to r19's (the
netlist and ``3_place.odb`` have the same MD5), and the clock-tree stage
the same repair figures (+6.4 ps setup, +4.37 ps hold on placement
parasitics), since the rule changes only the routing. From global route
on, the run differs.

=================================  ==================  ==================
Figure                             r19                 r20
=================================  ==================  ==================
Global route extra iterations      15                  9
Global route usage                 32.6%               31.5%
Setup, hold after global route     +0.5, +7.8 ps       +1.9, +9.3 ps
Detailed route time, peak memory   119 min, 36.8 GB    21 min, 17.0 GB
Faults after pass 0 to 6           34,644, 5,966,      30,004, 5,186,
                                   4,876, 329, 23,     3,827, 110, 2,
                                   4, 0                2, 0
Clock faults after pass 2, 3       476, 45             83, 0
=================================  ==================  ==================

The route still reached 0 in its seventh pass, so the aim of two spare
passes is missed again. The two faults left after passes 4 and 5 were
M3 spacing faults between ``net1171``, a scan-enable net with 56 loads
in the converter driven by a BUFx16f, and VSS at (67.0, 94.5) and (67.0, 95.0) um. At
pass 3 the 110 faults were spread over the die, 41 of them against a
supply net, with no cluster above 10 in a 20 um square.

4 Sign-off and the eco stage
============================

``make signoff`` failed two of its steps. The sign-off command failed one
check::

    FAIL  slack        33 of 36 items passed, 266 s
          fail setup/func/SS: -0.010943 ns (at least 0), u_convert/g_select_unit[2].g_select_slice[0].select_q[7]$_DFF_P_/QN to u_convert/magnitude_q[2][24]$_DFF_P_/D; 1 of 30606 endpoints miss, by 0.01094 ns in all
          fail hold/func/FF: -0.001349 ns (at least 0), hom_ready to u_output/valid_q$_SDFFE_PP0P_/D; 1 of 30599 endpoints miss, by 0.001349 ns in all

and ``make views`` read hold at ``hom_ready`` -2.6 ps. Triage, the layout
checks, the scan shift and the four-state run passed. Power was 48.61 mW
and the wire length 675,260 um.

The eco stage had read the setup miss exactly (-10.9 ps), but it only
repaired hold and slew, and it judged hold against the budgets in the
stage's own SDC, whose reference registers were picked at the clock-tree
stage on placement parasitics. Sign-off's budget for ``hom_ready`` counts
from an accumulator register clocked at 231.4 ps at FF, and the capturing
``u_output/valid_q`` is clocked at 280.5 ps, so the path's 61 ps of input
buffers and logic leave nothing. Commit 1561c72 changes the eco stage:

- it reads the committed SDC after the extraction, so its budgets count
  from the register that sign-off picks;
- on each setup path under 3 ps at SS, every cell back to the launching
  register whose hold paths keep 20 ps at FF goes one flavour faster;
- on each hold path under the 6 ps margin, one cell for each 1.5 ps
  lacking, at most five, goes one flavour slower, where setup keeps 30 ps.

The first version took one hold cell for each 4 ps, which on r20's
routed database left ``hom_ready`` at +1.6 ps with two swaps; the measured
gain of 1.5 to 1.9 ps a swap set the rule of 1561c72. On the same database
the stage then read::

    MHE-ECO before: setup -10.9 ps, hold -1.6 ps, 0 slew violations
    MHE-ECO after: 63 swaps; setup 9.1 ps, hold 4.2 ps, 0 slew violations

Fifteen of the swaps are the converter's setup path, LVT to SLVT. The
``hom_ready`` path took three (``input294``, ``u_output/_1771_`` and
``_1772_``, LVT to RVT); its hold buffers are RVT already. The clone was
then brought to commit 1561c72 and ``make signoff`` run again from the eco
stage, with ``-j 7`` beside run r21's flow. Its results are in run r21's
record, section 4.

5 Not run or not met
====================

- The detailed route's aim of two spare passes was missed.
- ``make handoff RUN=r20`` was stopped, since the views had failed.
- The scratch sessions of section 1 were run on r19's database only.
