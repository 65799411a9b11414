# ----------------------------------------------------------------------
# post_grt.tcl    Slew repair after the global-route hold repair
# ----------------------------------------------------------------------

# The hold repair of this stage inserts its buffers after the slew
# repair. In run r15 one of them stood 38 um from its SLVT INVx1 driver in
# the queue channel, and that net read 0.367 ns of slew at SS after
# extraction, which no flavour swap of the eco stage could mend. The slew
# repair runs again on the repaired netlist, with the same margin.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
