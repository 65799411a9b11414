.. ----------------------------------------------------------------------
.. r15_release_rebuild.rst    Release rebuild from a clean clone
.. ----------------------------------------------------------------------

===========================================
r15: Release rebuild from a clean clone
===========================================

Run r15 is the rebuild meant for release 1.0. It failed sign-off on two
items, so the release has not been made and no commit is tagged.

1 How it ran
============

A first rebuild started from a fresh clone of commit acee53d with an empty
build folder. It was stopped in its detailed route, because the four-state
run under traffic then failed and led to the reset fix of commit e911065
(``runs/r16_four_state_traffic.rst``). The rebuild was started again from a
fresh clone of e911065 with an empty folder under ``/var/cache``, with
``make final`` at the thread counts pinned in the Makefile (8, and 14 for
the detailed route). Once the flow had ended, the clone was brought forward
to commit d60d89b, whose later commits change only documents and run
records, so no flow stage was redone. ``make signoff SIGNOFF_ARGS="--record
-j 14"`` then ran every step, and ``make handoff RUN=r15`` wrote the
package.

The table gives the wall time and peak memory of each stage, from the
flow's logs.

======================  ==========  ===========
Stage                   Wall time   Peak memory
======================  ==========  ===========
Synthesis               3 min       0.5 GB
Floorplan to placement  13 min      1.9 GB
Clock tree              7 min       2.5 GB
Global route, repair    28 min      4.0 GB
Detailed route          82 min      40.7 GB
Fill, eco, final, GDS   10 min      4.2 GB
Flow in all             2 h 24 min  40.7 GB
make signoff            33 min
make handoff            2 min
======================  ==========  ===========

The detailed router's passes compare with r11's as follows.

=====  =============  =============
Pass   r11 faults     r15 faults
=====  =============  =============
0      35,731         36,466
1      5,431          5,559
2      3,943          4,186
3      176            116
4      35             7
5      1              1
6      1              1
7      0              0
=====  =============  =============

As in r11, the route reached 0 faults only in its eighth and last allowed
pass.

2 Result
========

``make signoff`` ended ``5 passed, 1 failed``. The views, the triage,
``check_layout.py``, the scan shift of all 16 chains and the four-state run
under traffic passed. The sign-off command failed
(``runs/r15_signoff.txt``)::

    FAIL  electrical   11 of 13 items passed, 530 s
    FAIL  slack        35 of 36 items passed, 540 s
    SIGNOFF FAIL mhe (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail slew/func/SS: 2 pins over; worst u_nmq/u_nmq_hi/hold2422/A 0.3669 ns (at most 0.32), u_convert/_08506_/Y 0.33 ns (at most 0.32)
            fail hold/shift/FF: -0.000576 ns (at least 0), scan_in[2] to g_group[1].u_group/g_lane[1].g_used.u_lane/g_acc[6].acc_q[23]$_DFF_P_/SI; 1 of 34485 endpoints miss, by 0.000576 ns in all

**Slew.** Both pins are on one net, ``wdata_hi[158]``, the converter's
write data into the high queue macro. The inverter ``u_convert/_08506_``
(INVx1) at x = 97.7 um drives a hold buffer that the global-route repair
placed in the queue channel at x = 135.9 um, 38 um away. The eco stage
found eight slew misses on its own extraction, swapped five drivers to
SLVT, and left this net at 366.9 ps against 320 ps, because its driver was
already SLVT and the stage changes only flavours. A larger inverter needs
one more site and new wires on the routed database. Two earlier attempts
to route on the routed database (r11's first eco stage and r13) reworked
the whole die and did not converge, so no third was started in this
session. The cause lies upstream: the global-route repair judged this net
on estimated parasitics without a slew margin, and r11's worst data pin
was already at 0.307 ns.

**Hold.** One shift-mode endpoint, the first flop of chain 2 behind
``scan_in[2]``, misses by 0.6 ps at FF. The eco stage reads hold with the
flow's SDC, in which ``scan_en`` is free, on its own extraction, and its
worst endpoint there was +3.1 ps after the swaps. Whether the 3.7 ps gap to
sign-off comes from the extraction or from the shift-mode SDC has not been
separated.

3 Figures against r11 and r12
=============================

r12's figures equal r11's. The table compares them with r15's, all from
the sign-off command unless named.

=============================  ==============  ==============
Figure                         r11, r12        r15
=============================  ==============  ==============
Synthesized cells              95,429          95,676
Placed cells (taps aside)      103,305         104,803
Cell area um2                  14,620          14,722
Die area um2                   38,631          38,631
Setup at SS                    +29.4 ps        +11.2 ps
Hold at FF, func               +3.35 ps        +3.76 ps
Hold at FF, shift              +3.35 ps        -0.58 ps
Worst data slew at SS          0.307 ns        0.367 ns
Clock slew at TT               43.6 ps         54.5 ps
core_clk port skew at SS       16.3 ps         13.1 ps
Mean core_clk arrival at SS    383 ps          410 ps
Wire length um                 756,775         763,874
Power at TT                    52.71 mW        52.84 mW
IR drop VDD, VSS               1.10%, 0.94%    1.12%, 1.16%
DRC markers judged             0               0
Router faults                  0               0
Mutants, control mutants       30/30, 14/20    30/30, 14/20
Line, branch coverage          99.0%, 98.5%    99.0%, 98.5%
Frame cycles, worst solve      81,979, 550     81,979, 550
=============================  ==============  ==============

Every figure that moved follows from the RTL change of commit e911065.
The lane accumulator banks and the ingest's two sums gained a reset,
which adds 247 synthesized cells and changes the netlist that every later
stage starts from, so placement, tree and route differ throughout. r15's
worst setup path runs from a lane's slot select into an accumulator bank,
at +11.2 ps, where r11's was in the solver's adder. The outline did not
move.

4 Next
======

The two misses are the next work, at their causes: a slew margin for the
global-route repair, or a driver size on long nets into the queue channel,
so that the eco stage has no slew miss left to meet; and the eco stage's
hold judged in shift mode as well, or its margin raised above the 3.7 ps
gap seen here. Each moves the route, so each needs the global and detailed
route again (about two hours), and then ``make signoff`` on the new
database.
