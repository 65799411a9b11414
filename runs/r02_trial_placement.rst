.. ----------------------------------------------------------------------
.. r02_trial_placement.rst    First placement at six lanes
.. ----------------------------------------------------------------------

====================================
r02: First placement at six lanes
====================================

The block at six lanes was synthesized (95,315 cells with macros), placed on
the generated floorplan (core 234.6 x 155.5 um at 54.4% starting
utilization) with global placement not timing-driven, resized by
``repair_design`` and legalized. It has 95,550 standard cells besides 4,348
taps, all LVT and RVT, no SLVT.

Register-to-register timing on core_clk, read by ``report_checks`` on the
legalized database::

    u_solver/flag_q$_SDFFE_PP0P_/D            1046.96 1165.30 -118.34 (VIOLATED)
    u_convert/magnitude_q[3][42]$_DFF_P_/D    1052.84 1156.66 -103.82 (VIOLATED)
    u_solver/u_divsqrt/rem[12]$_DFFE_PP_/D    1057.67 1148.83  -91.16 (VIOLATED)
    u_rowform/ev_range$_SDFF_PP0_/D           1046.81 1136.95  -90.15 (VIOLATED)
    REG2REG core_clk endpoints 171 TNS -5649.3

The 171 failing endpoints lie in four places: the solver's finite and zero
flags (an OR tree over the adder's normalized result in the cycle of the
add), the divide and square-root recurrence (two remainder steps a cycle),
the converter's magnitude stage (a select register that fans out through
four BUFx2 levels before the multiplexers), and the range flag of row
formation. Port paths meet with at least 205 ps to spare, and no cfg_clk
path fails. These are fixed in the RTL before the next placement.

Two constraint faults showed in the same run. The crossing bounds in the
functional SDC matched no synchronizer pins in the hierarchical netlist, so
``set_max_delay 1111 -from [get_clocks cfg_clk]`` with an empty ``-to`` list
bounded every path from cfg_clk, and ``cfg_in_valid`` failed by 1,353 ps.
And ``scan_en``, left free for the flow, was buffered as a chain of 25
buffers to its 17,000 loads, 2,060 ps long. Both go to the constraints and
the flow.

The layout picture of this run is ``runs/mhe_placed.png``.
