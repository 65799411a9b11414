# ----------------------------------------------------------------------
# views.tcl    Hand-off views of the routed mhe block
# ----------------------------------------------------------------------
# Run by the Makefile's views stage through the flow's run target, once
# for each view in a session of its own (MHE_VIEW). With both corners
# loaded, the fast model would take the slow clock-to-output and hide
# hold misses at the top.

set view  $::env(MHE_VIEW)
set final $::env(MHE_FINAL)
set out   $::env(MHE_VIEWS)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $final.odb

# The parasitics are read ahead of the constraints, so that the port
# budgets are referred to a register picked on the extracted clock tree.
# Read after them, as in run r19, the budgets counted from a register
# chosen on unannotated wires, and the FF model's hold at hom_ready read
# -11.0 ps. Read first, it is +9.1 ps on the same database.
read_spef $final.spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The flow carries scan_en free; the views are of the functional mode
# with scan_en held at 0, or of shift mode.
unset -nocomplain ::env(MHE_SCAN_EN_FREE)
set ::clock_tree_built 1

if { $view eq "shift" } {
  read_sdc $::env(MHE_ROOT)/constraints/mhe_shift.sdc
} elseif { $view eq "func" } {
  read_sdc $::env(MHE_ROOT)/constraints/mhe_func.sdc
} else {
  # The models leave the input drivers out. write_timing_model counts a
  # port's driving cell into every arc of that port, the clock ports'
  # too, so the top would take the block's own BUFx2 twice.
  rename set_driving_cell mhe_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(MHE_ROOT)/constraints/mhe_func.sdc
  rename set_driving_cell {}
  rename mhe_set_driving_cell set_driving_cell
}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

switch $view {
  slow {
    write_timing_model -library_name mhe_ss -cell_name mhe $out/mhe_ss.lib
    write_abstract_lef -bloat_occupied_layers $out/mhe_bloated.lef
  }
  fast {
    write_timing_model -library_name mhe_ff -cell_name mhe $out/mhe_ff.lib
  }
  func -
  shift {
    write_sdc -no_timestamp $out/mhe_$view.sdc
  }
  default {
    error "unknown view $view"
  }
}

# ----------------------------------------------------------------------
# Port slack against the budgets
# ----------------------------------------------------------------------

# The SDC states each interface's budget from the mean clock arrival at
# its registers, so the slack of a port path is the margin that the model
# leaves the top within that budget. Setup is read at SS, hold at both.
if { $view eq "slow" || $view eq "fast" } {
  set interfaces {
    point_input       in  {pt_valid pt_sof pt_data[*]}
    point_ready       out {pt_ready}
    homography_output out {hom_valid hom_data[*]}
    homography_ready  in  {hom_ready}
    ring_input        in  {cfg_in_valid cfg_in_data[*]}
    ring_output       out {cfg_out_valid cfg_out_data[*]}
  }
  set stream [open $out/ports_$view.txt w]
  foreach {name direction ports} $interfaces {
    foreach check {max min} {
      if { $direction eq "in" } {
        set paths [find_timing_paths -from [get_ports $ports] -path_delay $check -group_path_count 1]
      } else {
        set paths [find_timing_paths -to [get_ports $ports] -path_delay $check -group_path_count 1]
      }
      if { [llength $paths] == 0 } {
        error "views.tcl: no $check path for $name"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      puts $stream [format "port %s %s %s slack=%.1f start=%s end=%s" $view $name $check $slack $start $end]
    }
  }
  close $stream
}

# ----------------------------------------------------------------------
# M7 reservation in the abstract
# ----------------------------------------------------------------------

# The abstract blocks each occupied layer in full. On M7 it must leave the
# reserved columns open for the ISP's image buses, so its M7 obstruction
# becomes the die less the block's own M7 routing blockages.
if { $view eq "slow" } {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]

  set columns {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq "M7" } {
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  if { [llength $columns] == 0 } {
    error "views.tcl: the database has no M7 reservation"
  }

  set m7_rects ""
  set x [$die xMin]
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column x0 x1
    if { $x0 > $x } {
      append m7_rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set x [expr {max($x, $x1)}]
  }
  if { $x < [$die xMax] } {
    append m7_rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
      [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }

  set stream [open $out/mhe_bloated.lef]
  set lef [read $stream]
  close $stream
  set full_m7 {\n    LAYER M7 ;\n     RECT  0 0 [0-9.]+ [0-9.]+ ;\n}
  if { [regsub -all -- $full_m7 $lef "\n    LAYER M7 ;\n$m7_rects" lef] != 1 } {
    error "views.tcl: expected one full M7 obstruction in the abstract"
  }
  set stream [open $out/mhe.lef w]
  puts -nonewline $stream $lef
  close $stream
  file delete $out/mhe_bloated.lef
  puts [format "MHE-VIEWS M7: %d reserved columns left open" [llength $columns]]
}

puts "MHE-VIEWS done $view"
