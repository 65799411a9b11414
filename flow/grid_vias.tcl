# ----------------------------------------------------------------------
# grid_vias.tcl    Trim the grid's M5-M8 via stacks
# ----------------------------------------------------------------------

# pdngen builds each M5-M8 stack as tall as the M8 strap and closes the
# M6 pad with a DRCFILL bar, 1.17 um high, where M6, a horizontal layer,
# allows 0.64 um (M6.W.2). The V5, V6 and V7 arrays are cut here to the
# rows that fit, and the bar to their pad, on the routed database, since
# the grid was routed around before the deck showed the rule. Only the
# supply nets' own metal shrinks, so no signal spacing changes.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set m6        [[ord::get_db_tech] findLayer M6]
set max_width [expr {round(0.640 * $dbu)}]

proc via_height {via {layer ""}} {
  set height 0
  foreach box [$via getBoxes] {
    if {$layer eq "" || [$box getTechLayer] eq $layer} {
      set height [expr {max($height, [$box yMax] - [$box yMin])}]
    }
  }
  return $height
}

# Shorter copies of the stack's vias
set replacement [dict create]
set pad_height 0
foreach via [$block getVias] {
  if {![$via hasParams] || [via_height $via] <= $max_width} {
    continue
  }
  set params [$via getViaParams]
  if {[lsearch {V5 V6 V7} [[$params getCutLayer] getName]] < 0} {
    continue
  }
  set cut       [$params getYCutSize]
  set spacing   [$params getYCutSpacing]
  set enclosure [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set rows      [expr {($max_width - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  $params setNumCutRows $rows
  set name  "grid_[[$params getCutLayer] getName]_${rows}x[$params getNumCutCols]"
  set short [odb::dbVia_create $block $name]
  $short setViaParams $params
  if {[via_height $short $m6] > $max_width} {
    error "grid_vias: $name is [via_height $short $m6] high on M6"
  }
  set pad_height [expr {max($pad_height, [via_height $short $m6])}]
  dict set replacement $via $short
  puts "grid_vias: [$via getName] -> $name"
}

# Swap vias and shorten the M6 bars
set vias 0
set bars 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set old_vias {}
    set old_bars {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[dict exists $replacement [$box getBlockVia]]} {
          lappend old_vias $box
        }
      } elseif {[$box getTechLayer] eq $m6 && [$box getWireShapeType] eq "DRCFILL" \
                  && [$box yMax] - [$box yMin] > $max_width} {
        lappend old_bars $box
      }
    }
    foreach box $old_vias {
      set origin [$box getViaXY]
      set via    [dict get $replacement [$box getBlockVia]]
      set type   [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $via [lindex $origin 0] [lindex $origin 1] $type
      incr vias
    }
    foreach box $old_bars {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set yc [expr {([$box yMin] + [$box yMax]) / 2}]
      set y0 [expr {$yc - $pad_height / 2}]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m6 $x0 $y0 $x1 [expr {$y0 + $pad_height}] DRCFILL
      incr bars
    }
  }
}
if {$vias == 0 || $bars == 0} {
  error "grid_vias: found $vias stack vias and $bars M6 bars to trim"
}
puts "grid_vias: $vias vias and $bars M6 bars trimmed"
