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

set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set kind other
  if {[string match *stall_q* $start]} {
    set kind stall
  } elseif {[string match *bcast* $start]} {
    set kind broadcast
  } elseif {[string match *u_solver* $end]} {
    set kind solver
  } elseif {[string match *u_group* $end]} {
    set kind lane
  }
  if {![dict exists $worst $kind]} {
    dict set worst $kind [list $slack $start $end]
  }
}
dict for {kind entry} $worst {
  lassign $entry slack start end
  emit [format "worst %-9s %8.1f ps  %s -> %s" $kind $slack $start $end]
}
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $::env(MHE_REPORT).paths
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1 >> $::env(MHE_REPORT).paths

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

source $platform/fastroute.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(MHE_REPORT).congestion.rpt

# Overflow markers by region: each macro channel, then the rest
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set regions {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend regions [list channel_[format %.0f [expr {[$box xMin] / double($dbu)}]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set counts [dict create]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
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
