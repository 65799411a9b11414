.. ----------------------------------------------------------------------
.. r01_first_synthesis.rst    First synthesis and the lane count
.. ----------------------------------------------------------------------

=======================================
r01: First synthesis and the lane count
=======================================

The first synthesis of the whole block at its planned eight MAC lanes
(OpenROAD-flow-scripts, Yosys with read_slang, ASAP7 LVT at the SS corner,
``SYNTH_HIERARCHICAL = 1``) stopped at first because the solver's register
banks exceed the flow's default ``SYNTH_MEMORY_MAX_BITS`` of 4,096::

    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS
    - Largest single memory instance: 8192 bits (module mhe_solver$mhe.u_solver)

The banks are meant as flops behind clock gates, so the limit was raised to
16,384 in ``flow/synth.mk``. The run then gave 102,421 cells including the
seven macros, about twice the plan's estimate of 50,000. The units compare
with the plan's estimates as follows.

==========================  ===========  =============
Unit                        Cells        Plan estimate
==========================  ===========  =============
``mhe_solver`` with units   20,441       10,000
``mhe_convert``             9,704        1,500
``mhe_rowform``             8,452        6,000
``mhe_cfg_regs``            8,366        2,500
``mhe_core_cfg``            6,234        1,800
``mhe_ingest``              4,085        2,500
one ``mhe_mac_lane``        3,250-3,433  2,800
``mhe_sequencer``           2,296        1,500
==========================  ===========  =============

``MAC_LANES`` is the sizing parameter. Each lane pair with its group register
costs about 7,300 cells, so no lane count from 6 to 12 comes near 50,000.
The lowest accepted value, 6, comes nearest, and the plan's throughput
condition holds there (``FIGURE frame_cycles 81889`` in the bench's workload
run at six lanes, against 95,000). ``MAC_LANES`` was set to 6.

The estimate is missed by the units outside the lanes. The main causes are
the enable and reset multiplexers on the 1,122 staging and 1,122 active
configuration bits, the converter's 1,936-bit snapshot, and the solver's
four wide register-file read ports. The count stands as an open item.
