# ----------------------------------------------------------------------
# eco.tcl    Threshold-voltage ECO on the routed database
# ----------------------------------------------------------------------
# Run by the Makefile's eco stage through the flow's 'run' target, with
# the flow's environment. Reads the filled, routed database, extracts it
# with the platform's RC rules, reads the parasitics for each corner on
# its own (one set serves both in this kit), and repairs what the
# estimates of the global-route stage missed:
#
#   - hold at the fast corner below MHE_ECO_HOLD_MARGIN ps: the cells on
#     the failing path with the most setup slack go one flavour slower
#     (SLVT to LVT, LVT to RVT), one for each 1.5 ps short of the margin
#     and at most five;
#   - setup at the slow corner below MHE_ECO_SETUP_MARGIN ps: every cell
#     of the failing path whose hold paths keep MHE_ECO_HOLD_KEEP ps goes
#     one flavour faster;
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
# Reads  results/5_3_fillcell.odb and the flow's SDC
# Writes results/5_route.odb, results/5_4_eco.spef, logs/5_4_eco.log

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

set hold_margin  $::env(MHE_ECO_HOLD_MARGIN)
set setup_keep   $::env(MHE_ECO_SETUP_KEEP)
set setup_margin $::env(MHE_ECO_SETUP_MARGIN)
set hold_keep    $::env(MHE_ECO_HOLD_KEEP)
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# The constraints are read after the parasitics, so that the port budgets
# count from a register picked on the extracted tree, as sign-off's do.
# The stage's own SDC keeps the registers picked at the clock-tree stage
# on placement parasitics. In run r20 hold from hom_ready was not among
# this stage's worst paths with them, and sign-off read -1.3 ps.
set ::clock_tree_built 1
source $::env(MHE_SDC)
set_propagated_clock [all_clocks]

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

# Spare cells keep their master and flavour, so that a metal-only change
# finds them as the base was signed off
proc mhe_spare {inst} {
  return [string match spare_* [$inst getName]]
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
report_checks -path_delay max -group_path_count 5 -format end

# ----------------------------------------------------------------------
# Choices
# ----------------------------------------------------------------------

# Every choice is made on the timing of the routed database as it stands,
# and the swaps follow together: after a swap, the timer's path objects of
# this version crash the session (Path::vertex), so there is one round.
# The paths' own pins are read before any other timing query.
set chosen {}

# Hold: on each path under the margin, the cells with the most setup
# slack, from the endpoint back to the launching register, one flavour
# slower. A small cell's swap gained 1.5 to 1.7 ps at FF in run r20, so a
# path takes one cell for each 1.5 ps that it lacks, and at most five.
# The paths' pins are copied out first: a timing query made while the
# path objects are held invalidates them (the session then crashes).
set hold_paths {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
  set path [$path_end path]
  lappend hold_paths [list [get_full_name [$path pin]] [get_property $path_end slack] [$path pins]]
}
foreach hold_path $hold_paths {
  lassign $hold_path endpoint path_slack pins
  set candidates {}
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
    if { $slower ne "" && $slack > $setup_keep && ![dict exists $chosen [$inst getName]] && ![mhe_spare $inst] } {
      lappend candidates [list $slack [$pin instance] $inst $slower]
    }
    if { [[$inst getMaster] isSequential] || [string match "*clkbuf*" [$inst getName]] } {
      break
    }
  }
  set wanted [expr {min(5, max(1, int(ceil(($hold_margin - $path_slack) / 1.5))))}]
  set taken 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if { $taken == $wanted } {
      break
    }
    lassign $candidate slack sta_inst inst slower
    if { ![dict exists $chosen [$inst getName]] } {
      dict set chosen [$inst getName] [list $sta_inst $inst $slower "hold at $endpoint"]
      incr taken
    }
  }
  if { $taken == 0 } {
    puts "MHE-ECO no cell to slow on the hold path to $endpoint"
  }
}

# Setup: on each path under the margin, every cell from the endpoint back
# to the launching register one flavour faster, where the hold paths
# through its output keep their own margin. Clock-tree cells stay as
# they are.
set setup_paths {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
  set path [$path_end path]
  lappend setup_paths [list [get_full_name [$path pin]] [$path pins]]
}
foreach setup_path $setup_paths {
  lassign $setup_path endpoint pins
  set taken 0
  foreach pin $pins {
    if { ![$pin is_driver] || [$pin is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst eq "NULL" || $inst eq "" || [string match "*clkbuf*" [$inst getName]] } {
      break
    }
    set faster [mhe_flavour [$inst getMaster] faster]
    if { $faster ne "" && [get_property $pin slack_min] > $hold_keep
         && ![dict exists $chosen [$inst getName]] && ![mhe_spare $inst] } {
      dict set chosen [$inst getName] [list [$pin instance] $inst $faster "setup at $endpoint"]
      incr taken
    }
    if { [[$inst getMaster] isSequential] } {
      break
    }
  }
  if { $taken == 0 } {
    puts "MHE-ECO no cell to speed on the setup path to $endpoint"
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
    if { $faster ne "" && ![dict exists $chosen [$inst getName]] && ![mhe_spare $inst] } {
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
report_checks -path_delay max -group_path_count 5 -format end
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
