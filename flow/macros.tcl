# ----------------------------------------------------------------------
# macros.tcl    SRAM placement along the north and west edges
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro origins sit on the site grid in x and on the 2.16 um grid in y,
# which is both a whole number of rows and of M4 tracks, so the M4 pins
# of a macro are on track. A north macro is then up to one step below
# the core edge, and the row halo removes the sliver above it.
set site_step 0.054
set row_step  2.16

set point_channel    8.0
set queue_channel    24.0
set solution_channel 12.0

# ----------------------------------------------------------------------
# Instances by master
# ----------------------------------------------------------------------

set points {}
set wides  {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { lappend points [$inst getName] }
    fakeram7_64x256 { lappend wides  [$inst getName] }
  }
}
set points [lsort -dictionary $points]
if {[llength $points] != 4 || [llength $wides] != 3} {
  utl::error FLW 911 "macros.tcl: expected 4 fakeram_256x64 and 3 fakeram7_64x256, found $points $wides"
}

# The solution store is the wide macro of mhe_solution_store, the queue
# halves are the other two, low half first.
set solution [lsearch -all -inline $wides *solution*]
set queue    [lsort [lsearch -all -inline -not $wides *solution*]]
set queue_low  [lsearch -all -inline $queue *_lo/*]
set queue_high [lsearch -all -inline $queue *_hi/*]
if {[llength $solution] != 1 || [llength $queue_low] != 1 || [llength $queue_high] != 1} {
  utl::error FLW 912 "macros.tcl: cannot tell the solution store and the queue halves apart in $wides"
}

set point_master [[ord::get_db] findMaster fakeram_256x64]
set wide_master  [[ord::get_db] findMaster fakeram7_64x256]
set point_width  [expr {[$point_master getWidth]  / double($dbu)}]
set point_height [expr {[$point_master getHeight] / double($dbu)}]
set wide_width   [expr {[$wide_master getWidth]   / double($dbu)}]
set wide_height  [expr {[$wide_master getHeight]  / double($dbu)}]

# ----------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------

proc mhe_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc mhe_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

set point_north [mhe_down [expr {$core_y1 - $point_height}] $row_step $core_y0]
set wide_north  [mhe_down [expr {$core_y1 - $wide_height}]  $row_step $core_y0]

# Point pairs at the west corners, pins facing into their channel
set point_east_x [mhe_up [expr {$core_x0 + $point_width + $point_channel}] $site_step $core_x0]
set placements [list \
  [lindex $points 0] $core_x0      $point_north MY \
  [lindex $points 1] $point_east_x $point_north R0 \
  [lindex $points 2] $core_x0      $core_y0     MY \
  [lindex $points 3] $point_east_x $core_y0     R0]

# Solution store in the north-east corner, pins west toward the back of
# the high queue half, then the queue pair facing into its channel
set solution_x   [mhe_down [expr {$core_x1 - $wide_width}] $site_step $core_x0]
set queue_high_x [mhe_down [expr {$solution_x - $solution_channel - $wide_width}] $site_step $core_x0]
set queue_low_x  [mhe_down [expr {$queue_high_x - $queue_channel - $wide_width}] $site_step $core_x0]
lappend placements \
  $queue_low  $queue_low_x  $wide_north MY \
  $queue_high $queue_high_x $wide_north R0 \
  $solution   $solution_x   $wide_north R0

if {$queue_low_x < $point_east_x + $point_width + 2 * $point_channel} {
  utl::error FLW 913 "macros.tcl: the queue pair overlaps the north point pair"
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macros.tcl: %-40s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}
