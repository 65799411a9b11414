# ----------------------------------------------------------------------
# r30_grt_probe.tcl    The global-route stage's first steps, with dumps
# ----------------------------------------------------------------------
# Run r30's probe of the global-route stage. It runs the steps of the
# flow's scripts/global_route.tcl (OpenROAD-flow-scripts) from the
# clock-tree database up to the first timing repair, as that script runs
# them, and writes after each step what a second run can be compared
# with: the guides after the first route (g0.guide), the netlist after
# the design repair (n1.v), the placement and guides after the
# incremental route (p1.def, g1.guide), the estimated SPEF after each
# route (e0_*.spef, e1_*.spef) and the slack totals at 6 digits. With
# PROBE_STOP_AT_G1 unset it then runs the first timing repair, whose
# first rows tell the two bases apart (row 16: WNS -2.858 ps on the way
# to the released base, -2.826 ps on the other).
#
# It was run at commit 45b1340 through the flow's run target, as the
# ECO stages are (see scripts/eco_flow.py):
#   make -C $FLOW_HOME DESIGN_CONFIG=ROOT/flow/config.mk MHE_ROOT=ROOT \
#     MHE_RTL_FILES=... MHE_OUTLINE_MK=... WORK_HOME=W NUM_CORES=8 \
#     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*' \
#     RUN_SCRIPT=runs/r30_grt_probe.tcl RUN_LOG_NAME_STEM=probe run
# with PROBE_OUT set to an output folder and the released base's
# 4_cts.odb and 4_cts.sdc in W/results/asap7/mhe/base. No make target
# or CI step runs it.
utl::set_metrics_stage "probe__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set out $::env(PROBE_OUT)
source_step_tcl PRE GLOBAL_ROUTE
set res_aware ""
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -congestion_report_file $out/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) {*}$res_aware
write_guides $out/g0.guide
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing -spef_file $out/e0.spef
puts "PROBE e0"; report_tns -digits 6; report_wns -digits 6
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper
write_verilog $out/n1.v
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental {*}$res_aware -congestion_report_file $out/congestion_post_repair_design.rpt
write_guides $out/g1.guide
write_def $out/p1.def
log_cmd estimate_parasitics -global_routing -spef_file $out/e1.spef
puts "PROBE e1"
report_tns -digits 6
report_wns -digits 6
if {![info exists ::env(PROBE_STOP_AT_G1)]} { repair_timing_helper }
puts "PROBE done"
