# ----------------------------------------------------------------------
# blockages.tcl    Channel blockages and the M7 reservation
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------
# Macro channels
# ----------------------------------------------------------------------

# Each facing pair and the gap between the high queue half and the
# solution store carry the macros' pin escapes. The placer would fill
# them with logic and the router would then overflow at their mouths, so
# global placement is kept out by a soft blockage; legalisation and
# repair buffers may still use them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set channels 0
foreach left $macros {
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    if {$left eq $right || [$right_box xMin] <= [$left_box xMax]} {
      continue
    }

    # Horizontal neighbours of overlapping height, within 30 um, where
    # at least one of them has its pins on the gap (R0 pins face west)
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    set y0  [expr {max([$left_box yMin], [$right_box yMin])}]
    set y1  [expr {min([$left_box yMax], [$right_box yMax])}]
    set facing [expr {[$left getOrient] eq "MY" || [$right getOrient] eq "R0"}]
    if {$gap > 30 * $dbu || $y1 <= $y0 || !$facing} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [$left_box xMax] $y0 [$right_box xMin] $y1]
    $blockage setSoft
    incr channels
    puts "blockages.tcl: soft blockage between [$left getName] and [$right getName],\
      [format %.2f [expr {$gap / double($dbu)}]] um"
  }
}

# ----------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------

# The ISP's image buses cross the block on M7, so one third of its
# tracks is kept free here: full-height routing blockages of 30 tracks in
# every 90, in the gaps of the M5 straps, so that no supply via stack
# lands in them (see pdn.tcl). The abstract must leave them open.
set m7        [$tech findLayer M7]
set m7_grid   [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set period    $::env(MHE_M7_PERIOD_TRACKS)
set reserved  $::env(MHE_M7_RESERVED_TRACKS)
set phase     $::env(MHE_M7_PHASE_TRACKS)
set pitch     [$m7 getPitchX]

set track_count [llength $m7_tracks]
set columns     0
set kept        0
for {set first $phase} {$first < $track_count} {incr first $period} {
  set last [expr {min($first + $reserved, $track_count) - 1}]
  set x0 [expr {max([lindex $m7_tracks $first] - $pitch / 2, [$die xMin])}]
  set x1 [expr {min([lindex $m7_tracks $last] + $pitch / 2, [$die xMax])}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  incr columns
  incr kept [expr {$last - $first + 1}]
}
puts [format "blockages.tcl: %d M7 columns hold %d of %d tracks (%.1f%%)" \
  $columns $kept $track_count [expr {100.0 * $kept / $track_count}]]
