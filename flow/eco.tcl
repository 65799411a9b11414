# ----------------------------------------------------------------------
# eco.tcl    Threshold-voltage ECO on the routed database
# ----------------------------------------------------------------------
# Run by the Makefile's eco stage through the flow's 'run' target, with
# the flow's environment. Reads the filled, routed database, extracts it
# with the platform's RC rules, reads the parasitics for each corner on
# its own (one set serves both in this kit), and repairs what the
# estimates of the global-route stage missed:
#
#   - hold at the fast corner below MHE_ECO_HOLD_MARGIN ps: a cell on the
#     failing path, the one with the most setup slack, goes one flavour
#     slower (SLVT to LVT, LVT to RVT);
#   - slew over the Liberty limit: the net's driver goes one flavour
#     faster (RVT to LVT, LVT to SLVT).
#
# The three flavours of a cell share its footprint and pins, so a swap
# needs no placement or routing change, and the extraction stays valid.
# A first version of this stage inserted buffers and rerouted the touched
# nets; the detailed router then took the whole routed database as its
# work, counted 1.38 million violations a third into its first pass and
# grew to 43 GB, and was stopped (run r11).
#
# The extraction rewrites the session's wires, so the swaps are written
# to a fresh copy of the routed database; the stage's output then differs
# from the router's only in the swapped cells' masters.
#
# Reads  results/5_3_fillcell.odb, results/5_route.sdc
# Writes results/5_route.odb, results/5_4_eco.spef, logs/5_4_eco.log

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set hold_margin $::env(MHE_ECO_HOLD_MARGIN)
set setup_keep  $::env(MHE_ECO_SETUP_KEEP)
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Worst slack in ps (the kit's Liberty unit), of all corners
proc mhe_worst {min_max} {
  return [sta::worst_slack -$min_max]
}

# Pins over their slew limit, from the checker's own report
proc mhe_slew_violators {} {
  set file $::env(RESULTS_DIR)/5_4_eco_slew.rpt
  report_check_types -max_slew -violators > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

# The same cell in the next flavour, or "" where there is none
proc mhe_flavour {master direction} {
  set name [$master getName]
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt] } {
    return ""
  }
  set order {SL L R}
  set index [expr { [lsearch $order $vt] + ($direction eq "slower" ? 1 : -1) }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  set other [[ord::get_db] findMaster "${stem}[lindex $order $index]"]
  if { $other eq "NULL" || [$other getWidth] != [$master getWidth] } {
    return ""
  }
  return $other
}

# Through the timer's own command, so that its graph follows the change
proc mhe_swap {sta_inst inst master why} {
  puts "MHE-ECO swap [$inst getName] [[$inst getMaster] getName] -> [$master getName] ($why)"
  replace_cell $sta_inst [lindex [get_lib_cells */[$master getName]] 0]
}

set hold_before [mhe_worst min]
set setup_before [mhe_worst max]
set slew_before [mhe_slew_violators]
puts [format "MHE-ECO before: setup %.1f ps, hold %.1f ps, %d slew violations" \
  $setup_before $hold_before [llength $slew_before]]
report_checks -path_delay min -group_path_count 10 -format end

# ----------------------------------------------------------------------
# Choices
# ----------------------------------------------------------------------

# Every choice is made on the timing of the routed database as it stands,
# and the swaps follow together: after a swap, the timer's path objects of
# this version crash the session (Path::vertex), so there is one round.
# The paths' own pins are read before any other timing query.
set chosen {}

# Hold: on each path under the margin, the cell with the most setup
# slack, from the endpoint back to the launching register, one flavour
# slower.
# The paths' pins are copied out first: a timing query made while the
# path objects are held invalidates them (the session then crashes).
set hold_paths {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
  set path [$path_end path]
  lappend hold_paths [list [get_full_name [$path pin]] [$path pins]]
}
foreach hold_path $hold_paths {
  lassign $hold_path endpoint pins
  set best ""
  set best_slack 0
  foreach pin $pins {
    if { ![$pin is_driver] || [$pin is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst eq "NULL" || $inst eq "" } {
      break
    }
    set slack [get_property $pin slack_max]
    set slower [mhe_flavour [$inst getMaster] slower]
    if { $slower ne "" && $slack > $setup_keep && $slack > $best_slack } {
      set best [list [$pin instance] $inst $slower]
      set best_slack $slack
    }
    if { [[$inst getMaster] isSequential] || [string match "*clkbuf*" [$inst getName]] } {
      break
    }
  }
  if { $best eq "" } {
    puts "MHE-ECO no cell to slow on the hold path to $endpoint"
  } elseif { ![dict exists $chosen [[lindex $best 1] getName]] } {
    dict set chosen [[lindex $best 1] getName] [concat $best [list "hold at $endpoint"]]
  }
}

# Slew: the driver of each pin over its limit one flavour faster
foreach name $slew_before {
  set slash [string last "/" $name]
  set load [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if { $load eq "NULL" } {
    puts "MHE-ECO no instance for the slew pin $name"
    continue
  }
  set net [[$load findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set faster [mhe_flavour [$inst getMaster] faster]
    if { $faster ne "" && ![dict exists $chosen [$inst getName]] } {
      dict set chosen [$inst getName] [list [get_cells [$inst getName]] $inst $faster "slew at $name"]
    }
  }
}

set swaps 0
dict for {name choice} $chosen {
  mhe_swap {*}$choice
  incr swaps
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set slew_after [mhe_slew_violators]
puts [format "MHE-ECO after: %d swaps; setup %.1f ps, hold %.1f ps, %d slew violations" \
  $swaps [mhe_worst max] [mhe_worst min] [llength $slew_after]]
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators

# The extraction rewrites the session's wires (run r11 lost the router's
# 180,000 patch rectangles and 30,000 V1 vias this way, and sign-off's
# deck then found 26,055 V1 enclosure markers), so the swaps are made on
# a fresh copy of the routed database, which is what is written.
set clean [odb::dbDatabase_create]
odb::read_db $clean $::env(RESULTS_DIR)/5_3_fillcell.odb
set clean_block [[$clean getChip] getBlock]
dict for {name choice} $chosen {
  set master [lindex $choice 2]
  set inst [$clean_block findInst $name]
  set clean_master [$clean findMaster [$master getName]]
  if { $inst eq "NULL" || $clean_master eq "NULL" } {
    error "eco: $name or [$master getName] not found in the routed database"
  }
  $inst swapMaster $clean_master
}
odb::write_db $clean $::env(RESULTS_DIR)/5_route.odb
puts "MHE-ECO wrote [dict size $chosen] swaps to a fresh copy of the routed database"
puts "MHE-ECO done"
