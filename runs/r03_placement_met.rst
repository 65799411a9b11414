.. ----------------------------------------------------------------------
.. r03_placement_met.rst    Placement after the RTL timing fixes
.. ----------------------------------------------------------------------

==========================================
r03: Placement after the RTL timing fixes
==========================================

The failing stages of ``runs/r02`` were fixed in the RTL (commits e57bec1
and d604172): the solver's replacement flags now test the registered
results one cycle later, the divide and square-root recurrence starts its
subtractors from registers that hold the remainder and trial multiples
already aligned, the converter's group select is a one-hot register per
conversion unit and 11-bit slice, and row formation's range flag compares
the offset with fixed bounds. The solver program grew from 535 to 541
cycles. The block was then synthesized, floorplanned, placed with
``GPL_TIMING_DRIVEN = 0`` (given on make's command line in this run, and
since set in ``flow/place.mk``), resized, stitched into 16 scan chains and
legalized, from commit d604172 with the flow files of that working tree.

Timing at SS in the functional mode (``scan_en`` at 0), 5% OCV derates,
30 ps setup uncertainty, ideal clocks, placement parasitics, on the
legalized database::

    u_solver/u_add/s2_normalized[25]$_DFF_P_/D   1058.89 1010.88   48.01 (MET)
    u_solver/forward_value[30]$_DFFE_PP_/D        1052.54 1000.15   52.38 (MET)
    u_solver/u_divsqrt/partial[25]$_DFFE_PP_/D    1052.46  995.62   56.84 (MET)
    REG2REG core_clk endpoints 0 TNS 0.0

==========================  ===========  ===========
Figure                      r02          r03
==========================  ===========  ===========
core_clk WNS                -118 ps      +48 ps
core_clk TNS                -5,649 ps    0
failing endpoints           171          0
standard cells (no taps)    95,550       95,557
cell area                   13,650 um2   13,667 um2
SLVT cells                  0            4
==========================  ===========  ===========

The worst stages are now the FP adder's normalization (``s2_normalized``),
the forward register after the adder and the divide recurrence, with 48 to
57 ps to spare before the clock tree. ``scripts/check_floorplan.py`` passed
117 of 117 checks on the globally placed database (pins by edge, macro
places and orientations, the M7 reservation, 16 chains of 593 to 1,105
flops holding all 16,646 scan flops, none ending on a synchronizer's
first stage). On a copy of the flow settings with ``MAX_ROUTING_LAYER``
set to M8 the same check failed as it should::

    FAIL  MAX_ROUTING_LAYER M8 (want M7)
    116 passed, 1 failed

Not run in this record: clock tree synthesis, hold at FF, global routing
and the channel congestion view (DR-11), and the flow's timing-driven
placement, whose first passes took over 30 minutes each. The layout
picture is ``runs/mhe_placed.png``.
