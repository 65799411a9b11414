# ----------------------------------------------------------------------
# eco.tcl    Hold and slew repair on the routed database
# ----------------------------------------------------------------------
# Run by the Makefile's eco stage through the flow's 'run' target, with
# the flow's environment. Reads the filled, routed database, extracts it
# with the platform's RC rules, reads the parasitics for each corner on
# its own (one set serves both in this kit), and repairs what the
# estimates of the global-route stage missed:
#
#   - hold at the fast corner below MHE_ECO_HOLD_MARGIN ps: in run r10,
#     four converter scan hops missed hold at FF by up to 6.2 ps after
#     extraction where global route had read at least 6 ps of margin;
#   - Liberty and SDC slew and capacitance limits (neither sets a fanout
#     limit).
#
# New cells go in beside their loads; all other cells are locked while
# the new ones are legalised, and only nets with a new or moved pin lose
# their wires, so the incremental global route and the detailed route
# see only those. Fill goes back in afterwards. Without a miss, the
# database passes through unchanged.
#
# Reads  results/5_3_fillcell.odb, results/5_route.sdc
# Writes results/5_route.odb, results/5_4_eco.spef, logs/5_4_eco.log

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set hold_margin $::env(MHE_ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

proc mhe_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}

# Worst slack in ps (the kit's Liberty unit), of all corners
proc mhe_worst {min_max} {
  return [sta::worst_slack -$min_max]
}

proc mhe_electrical_count {} {
  set count 0
  foreach kind {slew capacitance} {
    incr count [sta::max_${kind}_violation_count]
  }
  return $count
}

mhe_extract
set hold_before [mhe_worst min]
set setup_before [mhe_worst max]
set electrical_before [mhe_electrical_count]
puts [format "MHE-ECO before: setup %.1f ps, hold %.1f ps, %d electrical violations" \
  $setup_before $hold_before $electrical_before]
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators

if { $hold_before >= $hold_margin && $electrical_before == 0 } {
  puts "MHE-ECO nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "MHE-ECO done"
  exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

if { $electrical_before > 0 } {
  repair_design -verbose
}
if { $hold_before < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Only new and resized cells are legalised: every other cell is locked.
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $locations $name] && [lindex [dict get $locations $name] 1] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets with a new, resized or moved cell lose their wires; a net that a
# hold buffer splits has the buffer's input pin on it.
set touched {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $locations $name] && [dict get $locations $name] eq $now } {
    continue
  }
  if { ![dict exists $locations $name] } {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "MHE-ECO $new_cells new cells, [dict size $touched] nets rerouted"

global_route -end_incremental

set droute_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var droute_args dbProcessNode -db_process_node 1
append_env_var droute_args OR_SEED -or_seed 1
append_env_var droute_args OR_K -or_k 1
append_env_var droute_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var droute_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var droute_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var droute_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$droute_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

mhe_extract
puts [format "MHE-ECO after: setup %.1f ps, hold %.1f ps, %d electrical violations" \
  [mhe_worst max] [mhe_worst min] [mhe_electrical_count]]
report_checks -path_delay min -group_path_count 10 -format end

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "MHE-ECO done"
