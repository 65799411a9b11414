# ----------------------------------------------------------------------
# pins.tcl    Pin placement by edge and interface
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0    [expr {[$core xMin] / double($dbu)}]
set core_y0    [expr {[$core yMin] / double($dbu)}]
set core_x1    [expr {[$core xMax] / double($dbu)}]
set core_y1    [expr {[$core yMax] / double($dbu)}]

# Macro extents, so that no pin lands behind a macro
set point_master [[ord::get_db] findMaster fakeram_256x64]
set queue_master [[ord::get_db] findMaster fakeram7_64x256]
set point_width  [expr {[$point_master getWidth] / double($dbu)}]
set point_height [expr {[$point_master getHeight] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set point_channel 8.0
set clearance     3.0

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

# Track coordinates of a layer across the edge, in microns
proc mhe_tracks {layer_name axis} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "y"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  return [lmap c $coords { expr {$c / double($dbu)} }]
}

# Spread the named pins evenly over [low, high] on one edge, each on its
# own track, in list order from low to high.
proc mhe_spread_pins {names edge layer_name low high} {
  set axis  [expr {$edge in {west east} ? "y" : "x"}]
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set tracks [lsearch -all -inline -exact -not \
    [lmap t [mhe_tracks $layer_name $axis] { expr {$t >= $low && $t <= $high ? $t : "-"} }] -]
  set count [llength $names]
  if {$count > [llength $tracks] / 2} {
    utl::error FLW 901 "pins.tcl: $count pins do not fit on $edge between $low and $high um"
  }
  set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
  if {$count == 1} {
    set indices [list [expr {[llength $tracks] / 2}]]
  } else {
    set indices {}
    for {set i 0} {$i < $count} {incr i} {
      lappend indices [expr {int(round($i * $step))}]
    }
  }
  foreach name $names index $indices {
    set along [lindex $tracks $index]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list [expr {[$die dx] / double($dbu)}] $along] }
      south { set location [list $along 0.0] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -force_to_die_boundary
  }
}

# Port names of a bus, lowest bit first
proc mhe_bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# ----------------------------------------------------------------------
# West edge: point input
# ----------------------------------------------------------------------

# Between the two point-memory pairs, with the handshake in the middle
set west_low  [expr {$core_y0 + $point_height + $clearance}]
set west_high [expr {$core_y1 - $point_height - $clearance}]
set west_pins [concat [lrange [mhe_bus pt_data 64] 0 31] {pt_valid pt_ready pt_sof} \
                      [lrange [mhe_bus pt_data 64] 32 63]]
mhe_spread_pins $west_pins west M4 $west_low $west_high

# ----------------------------------------------------------------------
# East edge: homography output
# ----------------------------------------------------------------------

# Below the solution store, with the handshake in the middle
set east_low  [expr {$core_y0 + $clearance}]
set east_high [expr {$core_y1 - $queue_height - $clearance}]
set east_pins [concat [lrange [mhe_bus hom_data 264] 0 131] {hom_valid hom_ready} \
                      [lrange [mhe_bus hom_data 264] 132 263]]
mhe_spread_pins $east_pins east M4 $east_low $east_high

# ----------------------------------------------------------------------
# South edge: ring, clocks, resets and scan
# ----------------------------------------------------------------------

# East of the south point-memory pair. The ring, its clock and reset and
# the cfg_clk scan chains form one group west of the centre, core_clk
# and core_rst_n sit at the centre, and the core_clk chains' ports are
# spread along the edge in chain order, as the stitching orders chains
# from west to east.
set south_low  [expr {$core_x0 + 2 * $point_width + $point_channel + $clearance}]
set south_high [expr {$core_x1 - $clearance}]
set south_span [expr {$south_high - $south_low}]

set core_chains [expr {$::env(MHE_SCAN_CHAINS) - $::env(MHE_CFG_SCAN_CHAINS)}]
set ring_pins [concat {cfg_in_valid} [mhe_bus cfg_in_data 8] {cfg_rst_n cfg_clk} \
                      {cfg_out_valid} [mhe_bus cfg_out_data 8]]
for {set chain $core_chains} {$chain < $::env(MHE_SCAN_CHAINS)} {incr chain} {
  lappend ring_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set centre_pins {scan_en core_rst_n core_clk}

# Ring group over 12% of the edge at 30%, clock group at 50%
set ring_low    [expr {$south_low + 0.24 * $south_span}]
set ring_high   [expr {$south_low + 0.36 * $south_span}]
set centre_low  [expr {$south_low + 0.48 * $south_span}]
set centre_high [expr {$south_low + 0.52 * $south_span}]
mhe_spread_pins $ring_pins   south M5 $ring_low   $ring_high
mhe_spread_pins $centre_pins south M5 $centre_low $centre_high

# Core chains: one pair per slice of the edge, clear of the two groups
set slice [expr {$south_span / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set middle [expr {$south_low + ($chain + 0.5) * $slice}]
  foreach {group_low group_high} [list $ring_low $ring_high $centre_low $centre_high] {
    if {$middle > $group_low - 1.0 && $middle < $group_high + 1.0} {
      set middle [expr {$middle < ($group_low + $group_high) / 2 ? $group_low - 1.5 : $group_high + 1.5}]
    }
  }
  mhe_spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 \
    [expr {$middle - 0.5}] [expr {$middle + 0.5}]
}
