# ----------------------------------------------------------------------
# spares.tcl    Spare cell groups after global placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set pitch_x       $::env(MHE_SPARE_PITCH_X)
set pitch_y       $::env(MHE_SPARE_PITCH_Y)
set ::mhe_reach         $::env(MHE_SPARE_REACH)
set ::mhe_channel_reach $::env(MHE_SPARE_CHANNEL_REACH)
set cfg_reach     $::env(MHE_SPARE_CFG_REACH)
set channel_gap   $::env(MHE_SPARE_CHANNEL_GAP)

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

# Name suffix, master and tie of each input (lo or hi). All LVT.
# HB1xp67 is the kit's only small hold delay cell; the flow's ban on xp
# cells holds for synthesis and repair, and a spare is placed here.
set ::mhe_whole_group {
  sdfh0  SDFHx1   {}
  sdfh1  SDFHx1   {}
  nand0  NAND2x1  {A lo B lo}
  nand1  NAND2x1  {A lo B lo}
  nor0   NOR2x1   {A hi B hi}
  nor1   NOR2x1   {A hi B hi}
  aoi22  AOI22x1  {A1 lo A2 lo B1 lo B2 lo}
  oai22  OAI22x1  {A1 hi A2 hi B1 hi B2 hi}
  xor0   XOR2x1   {A lo B lo}
  inv0   INVx1    {A lo}
  inv1   INVx1    {A lo}
  buf0   BUFx4f   {A lo}
  hold0  HB1xp67  {A lo}
  tiehi  TIEHIx1  {}
  tielo  TIELOx1  {}
}

set ::mhe_small_group {
  sdfh0  SDFHx1   {}
  nand0  NAND2x1  {A lo B lo}
  nor0   NOR2x1   {A hi B hi}
  inv0   INVx1    {A lo}
  inv1   INVx1    {A lo}
  buf0   BUFx4f   {A lo}
  hold0  HB1xp67  {A lo}
  tiehi  TIEHIx1  {}
  tielo  TIELOx1  {}
}

# ----------------------------------------------------------------------
# Core, macros and channels
# ----------------------------------------------------------------------

proc mhe_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set core_x0 [mhe_um [$core xMin]]
set core_y0 [mhe_um [$core yMin]]
set core_x1 [mhe_um [$core xMax]]
set core_y1 [mhe_um [$core yMax]]
set ::mhe_core_x0 $core_x0
set ::mhe_core_y0 $core_y0
set ::mhe_core_x1 $core_x1
set ::mhe_core_y1 $core_y1

set ::mhe_halo_x $::env(MHE_SPARE_HALO_X)
set ::mhe_halo_y $::env(MHE_SPARE_HALO_Y)

set ::mhe_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::mhe_macros [list [mhe_um [$box xMin]] [mhe_um [$box yMin]] [mhe_um [$box xMax]] [mhe_um [$box yMax]]]
  }
}
set ::mhe_macros [lsort -real -index 0 $::mhe_macros]

# A channel is the gap between two macros side by side, up to
# channel_gap wide, over the height that both share.
set ::mhe_channels {}
foreach left $::mhe_macros {
  foreach right $::mhe_macros {
    lassign $left  lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    set y0 [expr {max($ly0, $ry0)}]
    set y1 [expr {min($ly1, $ry1)}]
    if {$gap > 0 && $gap <= $channel_gap && $y1 - $y0 > 10} {
      lappend ::mhe_channels [list $lx1 $y0 $rx0 $y1]
    }
  }
}
puts "spares.tcl: [llength $::mhe_macros] macros, [llength $::mhe_channels] channels"
foreach channel $::mhe_channels {
  puts [format "spares.tcl: channel %.2f %.2f %.2f %.2f" {*}$channel]
}

proc mhe_inside {x y box {grow_x 0} {grow_y 0}} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $grow_x && $x <= $x1 + $grow_x && $y >= $y0 - $grow_y && $y <= $y1 + $grow_y}]
}

# open, channel or blocked
proc mhe_region {x y} {
  foreach box $::mhe_macros {
    if {[mhe_inside $x $y $box $::mhe_halo_x $::mhe_halo_y]} {
      return blocked
    }
  }
  foreach box $::mhe_channels {
    if {[mhe_inside $x $y $box]} {
      return channel
    }
  }
  return open
}

proc mhe_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
  return [expr {$dx + $dy}]
}

# ----------------------------------------------------------------------
# Group creation
# ----------------------------------------------------------------------

# Cells are set down side by side in two rows around the target and
# legalized with the rest of the design below.
set ::mhe_groups [dict create]
set ::mhe_whole_count 0
set ::mhe_small_count 0

proc mhe_add_group {kind x y} {
  if {$kind eq "whole"} {
    set name [format "spare_g%02d" $::mhe_whole_count]
    incr ::mhe_whole_count
    set contents $::mhe_whole_group
  } else {
    set name [format "spare_c%02d" $::mhe_small_count]
    incr ::mhe_small_count
    set contents $::mhe_small_group
  }
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set insts {}
  set widths 0
  foreach {suffix master ties} $contents {
    set cell [$db findMaster ${master}_ASAP7_75t_L]
    if {$cell eq "NULL"} {
      utl::error FLW 951 "spares.tcl: no master ${master}_ASAP7_75t_L"
    }
    set inst [odb::dbInst_create $block $cell ${name}_$suffix]
    lappend insts $inst
    incr widths [$cell getWidth]
  }
  set left [expr {int($x * $dbu) - $widths / 4}]
  set offset 0
  set row 0
  foreach inst $insts {
    if {$row == 0 && $offset > $widths / 2} {
      set row 1
      set offset 0
    }
    $inst setLocation [expr {$left + $offset}] [expr {int($y * $dbu) + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }

  # Ties
  set lo_net [odb::dbNet_create $block ${name}_lo]
  set hi_net [odb::dbNet_create $block ${name}_hi]
  [[$block findInst ${name}_tielo] findITerm L] connect $lo_net
  [[$block findInst ${name}_tiehi] findITerm H] connect $hi_net
  foreach {suffix master ties} $contents {
    set inst [$block findInst ${name}_$suffix]
    foreach {pin level} $ties {
      [$inst findITerm $pin] connect [expr {$level eq "lo" ? $lo_net : $hi_net}]
    }
  }
  dict set ::mhe_groups $name [list $kind $insts]
  return $name
}

# Whole groups count toward the open rows' distance, every group toward
# the channels'.
proc mhe_group_box {name} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst [lindex [dict get $::mhe_groups $name] 1] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [mhe_um [$box xMin]])}]
    set y0 [expr {min($y0, [mhe_um [$box yMin]])}]
    set x1 [expr {max($x1, [mhe_um [$box xMax]])}]
    set y1 [expr {max($y1, [mhe_um [$box yMax]])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc mhe_boxes {kind} {
  set boxes {}
  dict for {name item} $::mhe_groups {
    if {$kind eq "any" || [lindex $item 0] eq $kind} {
      lappend boxes [mhe_group_box $name]
    }
  }
  return $boxes
}

proc mhe_nearest {x y boxes} {
  set best 1e9
  foreach box $boxes {
    set best [expr {min($best, [mhe_distance $x $y $box])}]
  }
  return $best
}

# ----------------------------------------------------------------------
# Staggered grid
# ----------------------------------------------------------------------

# Rows of groups about pitch_y apart, groups about pitch_x apart along a
# row, every other row offset by half a pitch: no point is then more than
# about pitch_y (Manhattan) from a group's centre. The spacings are
# shrunk until the first and last rows and columns lie on the core's
# edges, since the rows beyond them are missing. A grid point on a macro
# moves to the nearest open point off its edge, unless a group already
# stands within half a row pitch of it.
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $pitch_y))}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / ($pitch_x / 2.0)))}]
set step_y  [expr {($core_y1 - $core_y0 - 1.0) / $rows}]
set step_x  [expr {($core_x1 - $core_x0 - 4.0) / $columns}]

proc mhe_off_macro {x y limit} {
  for {set d 0.0} {$d <= $limit} {set d [expr {$d + 0.5}]} {
    foreach {dx dy} [list 0 $d 0 -$d $d 0 -$d 0] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {$px >= $::mhe_core_x0 && $px <= $::mhe_core_x1 && $py >= $::mhe_core_y0 && $py <= $::mhe_core_y1
          && [mhe_region $px $py] eq "open"} {
        return [list $px $py]
      }
    }
  }
  return {}
}

for {set row 0} {$row <= $rows} {incr row} {
  set y [expr {$core_y0 + 0.5 + $row * $step_y}]
  for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
    set x [expr {$core_x0 + 2.0 + $column * $step_x}]
    set region [mhe_region $x $y]
    if {$region eq "open"} {
      mhe_add_group whole $x $y
    } elseif {$region eq "blocked"} {
      set point [mhe_off_macro $x $y [expr {$step_y / 2.0}]]
      if {$point ne {} && [mhe_nearest {*}$point [mhe_boxes whole]] > $step_y / 2.0} {
        mhe_add_group whole {*}$point
      }
    }
  }
}
set grid_groups $::mhe_whole_count
puts "spares.tcl: $grid_groups groups on the staggered grid"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

# Points every um over the core, its edges included. An open point
# beyond reach of every whole group gets a whole group of its own; a
# channel point beyond channel_reach of every group gets a small group on
# the channel's centre line. A cell's centre lies within 1 um (Manhattan)
# of a point, so the points are held 1 um inside each reach. The check
# repeats on the legalized places.
set ::mhe_samples {}
set sample_step 1.0
set ::mhe_sample_slack 1.0
proc mhe_steps {low high step} {
  set values {}
  for {set value $low} {$value < $high} {set value [expr {$value + $step}]} {
    lappend values $value
  }
  lappend values $high
  return $values
}
foreach y [mhe_steps $core_y0 $core_y1 $sample_step] {
  foreach x [mhe_steps $core_x0 $core_x1 $sample_step] {
    set region [mhe_region $x $y]
    if {$region ne "blocked"} {
      lappend ::mhe_samples [list $x $y $region]
    }
  }
}

proc mhe_inward {x y} {
  set step [expr {0.4 * $::mhe_reach}]
  foreach {dx dy} [list $step $step $step 0 0 $step] {
    if {[mhe_region [expr {$x + $dx}] [expr {$y + $dy}]] eq "open"
        && $x + $dx < $::mhe_core_x1 && $y + $dy < $::mhe_core_y1} {
      return [list [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  return [list $x $y]
}

proc mhe_cover {} {
  set added 0
  set whole [mhe_boxes whole]
  set any   [mhe_boxes any]
  foreach sample $::mhe_samples {
    lassign $sample x y region
    if {$region eq "open"} {
      if {[mhe_nearest $x $y $whole] > $::mhe_reach - $::mhe_sample_slack} {
        mhe_add_group whole {*}[mhe_inward $x $y]
        set whole [mhe_boxes whole]
        set any   [mhe_boxes any]
        incr added
      }
    } elseif {[mhe_nearest $x $y $any] > $::mhe_channel_reach - $::mhe_sample_slack} {
      foreach box $::mhe_channels {
        if {[mhe_inside $x $y $box]} {
          set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
        }
      }
      mhe_add_group small $cx $y
      set any [mhe_boxes any]
      incr added
    }
  }
  return $added
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

for {set round 0} {$round < 4} {incr round} {
  set added [mhe_cover]
  puts "spares.tcl: round $round, $added groups added for coverage"
  detailed_placement
  if {$added == 0 && $round > 0} {
    break
  }
}
if {[mhe_cover] > 0} {
  utl::error FLW 952 "spares.tcl: spare coverage not reached after legalization"
}

# ----------------------------------------------------------------------
# Spare flops: clocks, scan enable
# ----------------------------------------------------------------------

# Clock of each flop, traced through the unbuilt clock nets, which at
# this stage run from the port to the clock gates and free flops
proc mhe_flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set cfg_registers {}
set scan_enable_count [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set se [[$inst findITerm SE] getNet]
  if {$se ne "NULL"} {
    dict incr scan_enable_count [$se getName]
  }
  if {[mhe_flop_clock $inst] eq "cfg_clk"} {
    lassign [$inst getLocation] x y
    lappend cfg_registers [list [mhe_um $x] [mhe_um $y]]
  }
}
set scan_enable [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_enable_count] 0]
set scan_enable_net [$block findNet $scan_enable]
puts "spares.tcl: spare flops shift on $scan_enable, [llength $cfg_registers] cfg_clk registers"

# Most spare flops run on core_clk. The second flop of the whole group
# nearest to a cfg_clk register out of cfg_reach of every cfg_clk spare
# goes to cfg_clk, until every such register is in reach.
set cfg_flops {}
proc mhe_flop_point {inst} {
  lassign [$inst getLocation] x y
  return [list [mhe_um $x] [mhe_um $y] [mhe_um $x] [mhe_um $y]]
}
foreach register $cfg_registers {
  lassign $register x y
  set boxes [lmap flop $cfg_flops { mhe_flop_point $flop }]
  if {[mhe_nearest $x $y $boxes] <= $cfg_reach} {
    continue
  }
  set best ""
  set best_d 1e9
  dict for {name item} $::mhe_groups {
    set flop [$block findInst ${name}_sdfh1]
    if {[lindex $item 0] ne "whole" || $flop in $cfg_flops} {
      continue
    }
    set d [mhe_distance $x $y [mhe_flop_point $flop]]
    if {$d < $best_d} {
      set best $flop
      set best_d $d
    }
  }
  if {$best eq "" || $best_d > $cfg_reach} {
    utl::error FLW 953 "spares.tcl: no spare group within $cfg_reach um of the cfg_clk register at $x $y"
  }
  lappend cfg_flops $best
}

set core_net [[$block findBTerm core_clk] getNet]
set cfg_net  [[$block findBTerm cfg_clk] getNet]
dict for {name item} $::mhe_groups {
  foreach inst [lindex $item 1] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] connect [expr {$inst in $cfg_flops ? $cfg_net : $core_net}]
      [$inst findITerm SE] connect $scan_enable_net
      [$inst findITerm D] connect [$block findNet ${name}_lo]
    }
  }
}

# ----------------------------------------------------------------------
# Fixing
# ----------------------------------------------------------------------

# Every spare is fixed in place. Gates are dont_touch, so that repair
# leaves them alone. Flops are not, since the tree builder stops on a
# dont_touch sink (ODB-0370). They end no functional path, the eco stage
# skips them by name, and the readiness check counts their masters.
# The supplies first: global_connect leaves a dont_touch cell's pins
# alone, and run r23 left 588 spare gates without VDD and VSS.
global_connect

set cells 0
set area 0.0
dict for {name item} $::mhe_groups {
  foreach inst [lindex $item 1] {
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set master [$inst getMaster]
    set area [expr {$area + [mhe_um [$master getWidth]] * [mhe_um [$master getHeight]]}]
    incr cells
  }
}

set report [open $::env(RESULTS_DIR)/spares.json w]
set entries {}
dict for {name item} $::mhe_groups {
  set clocks {}
  foreach inst [lindex $item 1] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend clocks [expr {$inst in $cfg_flops ? "\"cfg_clk\"" : "\"core_clk\""}]
    }
  }
  lassign [mhe_group_box $name] x0 y0 x1 y1
  lappend entries [format "  \{\"name\": \"%s\", \"kind\": \"%s\", \"box\": \[%.3f, %.3f, %.3f, %.3f\], \"cells\": %d, \"flop_clocks\": \[%s\]\}" \
    $name [lindex $item 0] $x0 $y0 $x1 $y1 [llength [lindex $item 1]] [join $clocks ", "]]
}
puts $report "\{\"groups\": \[\n[join $entries ",\n"]\n\]\}"
close $report

puts [format "spares.tcl: %d whole groups (%d on the grid), %d small groups, %d cells, %.1f um2, %d cfg_clk spare flops" \
  $::mhe_whole_count $grid_groups $::mhe_small_count $cells $area [llength $cfg_flops]]
