.. ----------------------------------------------------------------------
.. r09_first_signoff.rst    First routed database and full sign-off
.. ----------------------------------------------------------------------

============================================
r09: first routed database and full sign-off
============================================

Purpose
=======

r09 is the first run of the block that reaches GDS. It is built from
synthesis at commit 1a238ef, which holds the RTL change for the rtl check
(``runs/r07_rtl_check.rst``), with r08's flow settings and layer capacity.
r08's own detailed route was ended by the stop of the machine in its
second pass. The detailed route runs on 14 threads and stops after three
passes (``flow/droute.mk``, ``DR_END_ITER = 2``), so that the dirty
database goes through the final stage and the full sign-off run.

The frozen RTL was built beside it to the global route with the same
settings. It gave exactly r08's figures (setup +2.51 ps, hold +6.01 ps,
107,468 instances), which shows that the flow repeats at a fixed thread
count.

Flow
====

===================  ================  ================
Stage                r08 (frozen RTL)  r09
===================  ================  ================
Placement setup      +43.5 ps          -14.3 ps
Global-route setup   +2.5 ps           +0.7 ps
Global-route hold    +6.0 ps           +6.0 ps
Overflow             0                 0
Wire length          935,571 um        946,785 um
Instances            107,468           106,885
Hold buffers (GRT)   326               429
===================  ================  ================

Slack is the flow's own estimate, setup at SS and hold at FF. From
synthesis to the global route took 40 minutes.

Detailed route
==============

=====  ======  ==========  =======
Pass   Faults  Time        Memory
=====  ======  ==========  =======
0      36,059  17 min      35 GB
1      5,348   24 min      39 GB
2      4,118   20 min      39 GB
=====  ======  ==========  =======

Pin access took about 5 minutes and the stage 67 minutes, at 1,250% CPU.
Memory is the router's peak in each pass. The
faults left are 2,246 on M2 (1,407 end-of-line keep-outs), 965 on M3 and
507 on M4, with 313 shorts, 130 of them to a supply. They are spread over
the whole core (``runs/mhe_detailed_route.png``, magenta). The router found
no antenna violation.

The final stage trimmed 3,690 grid vias and 1,230 M6 bars
(``flow/grid_vias.tcl``) and wrote a 161 MB GDS. Its first start was
stopped: the flow's ``gds`` target follows file dates back to synthesis,
and it began to synthesize again, since the RTL files of the checkout
were newer than the netlist. The stage now streams with ``do-gds``.

Sign-off
========

``signoff run signoff/mhe.toml --record`` ran in full on the final database
in 24 minutes. Its verdict is SIGNOFF FAIL, because eighteen checks passed
under pending rows that were then removed. Six checks remain open:

===========  ======================================================
Check        Result
===========  ======================================================
routing      286 shorts and 3,315 rule markers, no open net
drc          113 judged markers in 82 of 408 windows
lvs          160 shorts
slack        setup +24.1 ps at SS; hold -2.6 ps at FF, 2 endpoints
clocks       port skew 61.4 ps on core_clk at SS (limit 55.6 ps);
             one clock pin at 66.8 ps of slew at TT (limit 60 ps)
electrical   43 pins over 0.32 ns of slew at SS; 15 scan ports
             without a buffer
===========  ======================================================

Each of the 113 judged DRC markers lies within 0.06 um of a router fault,
and no M6.W.2, V6 or V7 marker is found, so the grid's via trim holds on
the routed database in these windows. The LVS shorts are the router's. The
checks that pass include gatesim, equiv, rtl, crossings, power (52.7 mW on
the workload at TT), static IR drop (1.10% on VDD and 0.94% on VSS) and
the SDC and exception checks.

Setup came out 23 ps better than the flow's global-route estimate. The two
hold misses are SRAM data pins (``u_nmq/u_nmq_hi/u_macro/wd_in[196]`` and
``addr_in[4]``) behind one hold buffer each, where the flow read 6 ps of
margin. The slew misses are flop outputs and their loads in the
converter's snapshot and slot registers, whose nets grew after extraction.
The scan ports meet their flops directly, since the chains are stitched
after the ports are buffered.

Next
====

The global-route stage of r10 (``flow/pre_grt.tcl``) buffers the scan
ports, keeps a 20% slew margin in its repair, and raises the SRAMs' hold
checks by 20% for its repair. The clock skew and clock slew at SS and TT
need the tree, and were not changed.
