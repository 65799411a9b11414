.. ----------------------------------------------------------------------
.. r13_hold_buffers.rst    Hold-buffer ECO on the routed database, stopped
.. ----------------------------------------------------------------------

=================================
r13: Hold-buffer ECO, stopped
=================================

Run r13 tried to raise the hold margin at FF, which is +3.35 ps at
sign-off in r11 and r12, with buffers on the routed database. The closing
notes of the sign-off command report that hold inside a block read 4 to 6
ps worse when the block was timed flat in its top. The attempt was stopped
in its third detailed-route pass to keep to the session's time, and the
flow stays as it was in r12. The script and settings are kept as
``runs/r13_hold_buffers.patch`` (against commit 141ecf7).

Method
======

A second step of the eco stage, ``flow/eco_route.tcl`` in the patch, read
the swapped database with the eco stage's own extraction and took every
hold endpoint under 10 ps at FF whose setup slack exceeded 80 ps. Each got
a BUFx2 (RVT) ahead of it, in place of the nearest fill or decap cell at
least as wide, with one-site fillers closing the rest of the slot, so no
other cell moved. The touched nets lost their wires, and
``global_route -start_incremental`` / ``-end_incremental`` and
``detailed_route`` followed::

    MHE-ECO-ROUTE 363 hold endpoints under 10 ps, 363 with setup over 80 ps
    MHE-ECO-ROUTE inserted 363 buffers

The eco stage's extraction reads far more endpoints under 10 ps than
sign-off does: 147 of the 363 are scan inputs, the rest data inputs of
registers and SRAM pins.

What happened
=============

Two trials with one buffer and with the 147 scan-input buffers stopped
ten minutes into the first pass on a pin that no edit had touched::

    [ERROR DRT-1231] Pin u_solver/g_ta\[6\].word\[4\]$_DFF_P_/SE does not have access point

The same pin failed in both. With its net routed again as well, the router
got past it. It then worked every region of the die in its first pass, as
in a full route, at up to 40 GB on 8 threads:

=====  ================  ==========  =========
Pass   Violations        Time        Peak
=====  ================  ==========  =========
0      1,735             27.7 min    39.8 GB
1      1,269             26.7 min    40.2 GB
2      1,266 at 40%      stopped     39.4 GB
=====  ================  ==========  =========

The original route went from 35,731 faults to 0 in eight passes, with the
big drop in its third and fourth. Here the count fell by only a quarter in
the second pass, so a clean result would have needed five or more passes
of 25 minutes, and the final stage, sign-off and views after them, which
the session had no room for. The run was stopped, the flow files were
restored, and the eco and final stages were run again to rebuild r12's
database.

Not done
========

The buffered database was never extracted or timed, so the gain in hold
and the cost in setup are unknown. A next attempt can take fewer buffers
(the scan inputs alone, or only the endpoints under 5 ps), or raise the
10 ps hold margin of the global-route repair, which costs a new global and
detailed route (about two hours).
