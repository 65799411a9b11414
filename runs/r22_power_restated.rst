.. ----------------------------------------------------------------------
.. r22_power_restated.rst    Power of 1.0 and 1.1 on the corrected limits
.. ----------------------------------------------------------------------

======================================================
r22: Power of releases 1.0 and 1.1, SRAMs counted once
======================================================

The sign-off limits of releases 1.0 and 1.1 added 2.5 mW to each SRAM
macro on top of what the kit's Liberty gives it. That Liberty already
carries 1.345 pJ a clock edge and 0.129 mW of leakage, which is 2.55 mW at
900 MHz, so the seven SRAMs were counted twice. Run r21's SRAM group read
35.36 mW (5.05 mW each), where about 17.9 mW is right, and the static IR
drop was computed from the same inflated power.

Run r22 measured both releases again on the corrected limits. For each, a
checkout of the release tag with the current locked limits in
``signoff/mhe.limits.toml`` was pointed at that release's build folder,
and ``signoff run signoff/mhe.toml --only power,ir -j 4 --out ...`` ran
on the routed final database: run r18's for 1.0 (tag ``v1.0``) and run
r21's for 1.1 (tag ``v1.1``). Both used the workload run ``test=workload``
at TT, as at their releases. The layouts are unchanged, so only the power
and drop figures move.

The following table gives the figures before and after (sign-off 1.6d).

==========================  ===========  ===========  ===========  ===========
Figure                      1.0 (r18)    1.0 (r22)    1.1 (r21)    1.1 (r22)
==========================  ===========  ===========  ===========  ===========
Total power, mW             52.8         35.34        48.61        31.11
Clock network, mW           6.34         6.34         4.79         4.79
Registers, mW               5.39         5.39         3.75         3.75
Combinational logic, mW     5.75         5.75         4.71         4.71
SRAMs, mW                   35.36        17.86        35.36        17.86
Leakage, mW                              1.05                      1.03
Static drop VDD             1.12%        1.08%        1.00%        0.85%
Static drop VSS             1.16%        0.95%        1.16%        0.95%
==========================  ===========  ===========  ===========  ===========

The report's lines for 1.1:

.. code-block:: text

   total 31.11 mW on the run test=workload, mode func, corner TT
   drop/VSS 0.954 % (at most 3), 6.68 mV at u_point_store/delaybuf_39_core_clk (24.948, 146.34)
   drop/VDD 0.84714 % (at most 3), 5.93 mV at u_point_store/delaybuf_39_core_clk (24.948, 146.61)

and for 1.0:

.. code-block:: text

   total 35.34 mW on the run test=workload, mode func, corner TT
   drop/VSS 0.94857 % (at most 3), 6.64 mV at u_point_store/delaybuf_24_core_clk (24.948, 158.76)
   drop/VDD 1.0773 % (at most 3), 7.54 mV at u_point_store/delaybuf_24_core_clk (24.948, 159.03)

Both checks passed. Only the two checks ran, so these runs are no
sign-off of either release, whose sign-off runs (r18, r21) stand. The
1.1 aim of at most 50 mW was met on either accounting.
