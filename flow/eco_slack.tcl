# ----------------------------------------------------------------------
# eco_slack.tcl    Slack of the ECO's own paths after its route
# ----------------------------------------------------------------------
# Run by scripts/eco_flow.py through the flow's 'run' target with one
# corner loaded (CORNERS=slow for setup, CORNERS=fast for hold), as
# sign-off times one corner a session. Reads the ECO's final database,
# extracts it with the platform's RC rules, reads the functional SDC with
# the tree built, and reports the worst slack of the paths through the
# pins of the ECO's cells (the spares it used and the registers it
# named), in all and for each cell.
#
#   MHE_ECO_CELLS   database names of the ECO's cells
#   MHE_ECO_DELAY   max (setup) or min (hold)
#   MHE_ECO_SPEF    the extraction written

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if {[llength $::env(CORNERS)] != 1} {
  puts "MHE-ECO-SLACK error: one corner is loaded a session, not $::env(CORNERS)"
  exit 1
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MHE_ECO_SPEF)
read_spef $::env(MHE_ECO_SPEF)
# Functional mode, as sign-off's: scan_en held low
unset -nocomplain ::env(MHE_SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(MHE_SDC)
set_propagated_clock [all_clocks]

set wanted [dict create]
foreach name $::env(MHE_ECO_CELLS) {
  dict set wanted $name 1
}
set cells {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $wanted [$inst getName]]} {
    lappend cells $cell
    dict unset wanted [$inst getName]
  }
}
if {[dict size $wanted] > 0} {
  puts "MHE-ECO-SLACK error: cells not found: [dict keys $wanted]"
  exit 1
}

set delay $::env(MHE_ECO_DELAY)

# The cells' pins other than clock pins
proc mhe_data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend pins $pin
    }
  }
  return $pins
}
proc mhe_worst_through {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

foreach cell $cells {
  set worst [mhe_worst_through [mhe_data_pins $cell] $delay]
  if {$worst eq ""} {
    puts "MHE-ECO-SLACK cell [get_full_name $cell] none"
  } else {
    puts [format "MHE-ECO-SLACK cell %s %.2f %s %s" [get_full_name $cell] {*}$worst]
  }
}
set worst [mhe_worst_through [mhe_data_pins $cells] $delay]
if {$worst eq ""} {
  puts "MHE-ECO-SLACK error: no constrained path through the ECO's cells"
  exit 1
}
puts [format "MHE-ECO-SLACK worst %s %.2f %s %s" $delay {*}$worst]
puts "MHE-ECO-SLACK done"
