.. ----------------------------------------------------------------------
.. r08_layer_capacity.rst    Global route with less M2 and M3 capacity
.. ----------------------------------------------------------------------

=====================================
r08: global route with less M2 and M3
=====================================

Purpose
=======

r07's detailed route spent three passes on M2 end-of-line keep-outs
(``runs/r07_detailed_route.rst``). r08 (commit eb09a47) starts again from
r07's clock-tree database, with the global router taking 50% of the M2
tracks and 40% of the M3 tracks out of its capacity (``flow/grt_layers.tcl``)
in place of the platform's 25%.

Global route
============

=====  ====================  ====================
Layer  r07 demand (usage)    r08 demand (usage)
=====  ====================  ====================
M2     347,248 (45.6%)       265,791 (52.6%)
M3     409,918 (38.0%)       372,208 (45.0%)
M4     284,755 (34.4%)       344,091 (41.5%)
M5     117,030 (13.3%)       174,674 (19.9%)
M6     90,865 (14.9%)        113,662 (18.6%)
M7     14,106 (3.0%)         23,137 (5.0%)
=====  ====================  ====================

Usage is of each run's own capacity, so r08's M2 and M3 figures are of the
reduced one. M2 carries 23% less wire and M5 49% more. Neither run has
overflow. Wire length rose from 911,652 to 935,571 um (2.6%).

The flow's estimates after the global-route repair are setup +2.5 ps at SS
and hold +6.0 ps at FF, with 107,468 instances (r07: +0.2 ps, +6.0 ps,
107,217).

Detailed route
==============

The first pass ended with 35,789 faults in 56 minutes at 33 GB, against
r07's 42,441 in 81 minutes. r07's first pass ran partly beside deck runs,
so its time is not a fair comparison. The count is.

===================  =======  =======
Fault on M2          r07      r08
===================  =======  =======
eolKeepOut           12,963   10,515
Recheck              6,493    6,580
Short                3,953    2,272
EOL                  2,448    1,606
Metal Spacing        1,024    693
===================  =======  =======

M2 holds 21,666 faults after r08's first pass, against 26,881 in r07. M3
holds 7,490 against 9,211, M4 about the same (4,036 against 4,044) and M5
more (933 against 625).
The later passes were running when this record was written.
