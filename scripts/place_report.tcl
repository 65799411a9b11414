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
global_route -verbose -congestion_iterations 30 -allow_congestion \
  -guide_file $::env(MHE_REPORT).guide \
  -congestion_report_file $::env(MHE_REPORT).congestion.rpt

# Channel mouths: nets that the global router takes across the open end
# of each macro channel on each vertical layer, against the free tracks
# there (M7 less its reserved columns)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set mouth [expr {[$box yMin] - [$core yMin] < 10 * $dbu ? [$box yMax] : [$box yMin]}]
  lappend channels [list [format "channel %.1f-%.1f um at y %.1f" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {$mouth / double($dbu)}]] [$box xMin] [$box xMax] $mouth]
}

set crossing [dict create]
set handle [open $::env(MHE_REPORT).guide]
set net ""
while {[gets $handle line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  if {$layer ni {M3 M5 M7}} {
    continue
  }
  foreach channel $channels {
    lassign $channel name cx0 cx1 mouth
    if {$x1 > $cx0 && $x0 < $cx1 && $y0 < $mouth && $y1 > $mouth} {
      dict set crossing $name $layer $net 1
    }
  }
}
close $handle

set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend obstructions [list [$box xMin] [$box xMax]]
  }
}
foreach channel $channels {
  lassign $channel name cx0 cx1 mouth
  set line "$name:"
  foreach layer {M3 M5 M7} {
    set pitch [[$tech findLayer $layer] getPitchX]
    set free [expr {($cx1 - $cx0) / double($pitch)}]
    if {$layer eq "M7"} {
      foreach span $obstructions {
        lassign $span ox0 ox1
        set overlap [expr {min($cx1, $ox1) - max($cx0, $ox0)}]
        if {$overlap > 0} {
          set free [expr {$free - $overlap / double($pitch)}]
        }
      }
    }
    set used [expr {[dict exists $crossing $name $layer] ? [dict size [dict get $crossing $name $layer]] : 0}]
    append line [format " %s %d nets / %.0f tracks" $layer $used $free]
  }
  emit $line
}

# Overflow markers, if any
set counts [dict create]
foreach category [$block getMarkerCategories] {
  dict incr counts [$category getName] [llength [$category getAllMarkers]]
}
emit "global-route overflow markers: $counts"
close $report
