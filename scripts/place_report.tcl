# ----------------------------------------------------------------------
# place_report.tcl    Timing and channel congestion of a placed database
# ----------------------------------------------------------------------

# Run from the repository root with MHE_ODB (a placed database),
# MHE_SDC and MHE_REPORT set, and FLOW_HOME for the kit's views.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------
# Views, corners and constraints
# ----------------------------------------------------------------------

define_corners slow fast
foreach vt {LVT RVT SLVT} {
  foreach {corner tag} {slow SS fast FF} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
}
foreach corner {slow fast} {
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
read_db $::env(MHE_ODB)
read_sdc $::env(MHE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report [open $::env(MHE_REPORT) w]
proc emit {text} {
  global report
  puts $text
  puts $report $text
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# Worst and total negative slack by corner, from every violating endpoint
proc slack_summary {corner delay} {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  return [list $worst $total [llength $paths]]
}
foreach {corner delay} {slow max fast max slow min fast min} {
  lassign [slack_summary $corner $delay] worst total count
  emit [format "%-4s %-3s WNS %8.1f ps  TNS %10.1f ps  %6d violating endpoints" $corner $delay $worst $total $count]
}

# Violating endpoints by top-level instance
set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
set units [dict create]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  dict incr units [lindex [split $end /] 0]
}
emit "violating endpoints by unit: [lsort -stride 2 -index 1 -integer -decreasing $units]"

# Worst stall-enable, broadcast, lane and solver paths
foreach {kind from to} {
  stall     *stall_q*    *
  broadcast *bcast*_q*   *
  lane      *            g_group*/g_lane*/*/D
  solver    *            u_solver/*/D
} {
  set options {}
  if {$from ne "*"} {
    lappend options -from [get_cells -hierarchical $from]
  }
  if {$to ne "*"} {
    lappend options -to [get_pins -hierarchical $to]
  }
  foreach path [find_timing_paths -scenes slow -path_delay max {*}$options -group_path_count 1] {
    emit [format "worst %-9s %8.1f ps  %s -> %s" $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Crossing paths outside the path-delay group would be timed as if the
# clocks were related
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  report_checks -scenes slow -from [get_clocks $from] -to [get_clocks $to] -group_path_count 5 \
    -format end > $::env(MHE_REPORT).crossing
  set text [read [set handle [open $::env(MHE_REPORT).crossing]]]
  close $handle
  emit "crossing $from to $to: [regexp -all {group path delay} $text] paths in the path-delay group,\
    [regexp -all {group (core|cfg)_clk} $text] in a clock group"
}

report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $::env(MHE_REPORT).paths
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1 >> $::env(MHE_REPORT).paths

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

if {[info exists ::env(MHE_SKIP_ROUTE)]} {
  close $report
  exit
}
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(MHE_REPORT).congestion.rpt

# Overflow markers by region: each macro channel with 10 um beyond its
# ends (the mouth), then the rest
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set regions {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set name [format "channel_%.0f_%.0f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    lappend regions [list $name [$box xMin] [expr {[$box yMin] - 10 * $dbu}] \
      [$box xMax] [expr {[$box yMax] + 10 * $dbu}]]
  }
}
set counts [dict create]
foreach category [$block getMarkerCategories] {
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    set where outside_channels
    foreach region $regions {
      lassign $region name x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set where $name
      }
    }
    dict incr counts $where
  }
}
emit "global-route overflow markers by region: $counts"
close $report
