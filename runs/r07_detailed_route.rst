.. ----------------------------------------------------------------------
.. r07_detailed_route.rst    Detailed route of r07, stopped
.. ----------------------------------------------------------------------

===============================
r07: detailed route, stopped
===============================

Purpose
=======

Route r07's global-route database (commit 6417def) to GDS with the stock
detailed router on eight threads.

Result
======

The run was stopped in its fourth pass, about 4 h 50 min after it started. Pin access took
12 minutes. Each pass re-routes most of the die, and the count fell slowly
after the second.

====  ==============  ==========  ===========
Pass  Violations      Time        Peak memory
====  ==============  ==========  ===========
0     42,441          1 h 21 min  33.7 GB
1     7,168           1 h 49 min  36.6 GB
2     5,750           1 h 22 min  36.6 GB
====  ==============  ==========  ===========

Pass 1 ran beside two deck runs of 15 processes each and lost time to
them. After pass 2 the faults lay by type and layer as below, M2 alone
holding 3,133 of the 5,750.

===================  ====  =====  ====  ====  ==
Type                 M1    M2     M3    M4    M5
===================  ====  =====  ====  ====  ==
eolKeepOut           0     2,022  258   347   18
Metal Spacing        81    97     715   144   18
Recheck              6     308    235   25    0
Short                0     247    184   123   3
EOL                  0     458    80    77    6
===================  ====  =====  ====  ====  ==

Cut spacing added 147 faults on V3, 42 on V4 and 8 on V5, and M6 held 93.

Reading
=======

At global route M2 was the fullest layer (45.6% of its capacity) and M3
the next (38.0%), while M5 to M7 were under 15%. The router spends its
passes on M2 end-of-line keep-outs among pin stubs, and at this rate it
would not have ended within a working session. The next run (r08) has the global
router take 50% of the M2 tracks and 40% of the M3 tracks out of its
capacity, against the platform's 25% on every layer, so that trunks move
to M4 and above. The 81 M1 spacing faults lie between cell pins and are not changed
by that.
