# ----------------------------------------------------------------------
# eco_route.tcl    Route an ECO's touched nets, every other net held
# ----------------------------------------------------------------------

# A scratch session read from the patched DEF: routing the routed
# database itself worked the whole die and did not converge on this block
# (runs r11 and r13). Every net outside the routed set is made special
# here, with its wires as special wires, so that the router takes them as
# fixed shapes and routes the set alone. Only the set's wiring leaves
# this session.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MHE_ECO_DEF)

set block [ord::get_db_block]
set routed {}
foreach name [split [string trim [read [open $::env(MHE_ECO_NETS)]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "eco_route: no net $name"
  }
  lappend routed $net
}
puts "MHE-ECO-ROUTE [llength $routed] nets to route"

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set itr   [odb::dbWirePathItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {$net in $routed || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set point [$piece cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
}
puts "MHE-ECO-ROUTE $held nets held as $boxes special shapes"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(MHE_ECO_LAYERS) -clock $::env(MHE_ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(MHE_ECO_DRC) -droute_end_iter $::env(MHE_ECO_DR_ITER) -verbose 1

# ----------------------------------------------------------------------
# Diagonal neighbours
# ----------------------------------------------------------------------

# The router takes the held nets' special wires as fixed shapes and does
# not judge corner spacing against them: in run r24's trial ECO three new
# wires broke Corner_Spacing on M2 and M3 with held neighbours, which
# sign-off found. Every held net with a metal shape diagonally within
# MHE_ECO_CORNER um of a new wire is listed, and the caller routes the
# set again with those nets in it. The rule asks 20 nm; at 25 nm the
# search missed one of the three faults, which 40 nm found.
set reach [expr {round($::env(MHE_ECO_CORNER) * [$block getDbUnitsPerMicron])}]
set bucket 2000
set new_shapes [dict create]
foreach net $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set bx [expr {([$shape xMin] - $reach) / $bucket}]} {$bx <= ([$shape xMax] + $reach) / $bucket} {incr bx} {
        for {set by [expr {([$shape yMin] - $reach) / $bucket}]} {$by <= ([$shape yMax] + $reach) / $bucket} {incr by} {
          dict lappend new_shapes "$layer,$bx,$by" $box
        }
      }
    }
  }
}

set neighbours {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set found 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || $found} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket && !$found} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket && !$found} {incr by} {
          if {![dict exists $new_shapes "$layer,$bx,$by"]} {
            continue
          }
          foreach box [dict get $new_shapes "$layer,$bx,$by"] {
            lassign $box nx0 ny0 nx1 ny1
            set dx [expr {max($nx0 - $x1, $x0 - $nx1)}]
            set dy [expr {max($ny0 - $y1, $y0 - $ny1)}]
            if {$dx > 0 && $dy > 0 && $dx < $reach && $dy < $reach} {
              set found 1
              break
            }
          }
        }
      }
    }
  }
  if {$found} {
    lappend neighbours $net
  }
}
puts "MHE-ECO-ROUTE [llength $neighbours] held nets stand diagonally next to new wires"

# The neighbours are routed in a fresh session of their own, with the set
set stream [open $::env(MHE_ECO_ADDED) w]
foreach net $neighbours {
  puts $stream [$net getName]
}
close $stream

write_def $::env(MHE_ECO_ROUTED_DEF)
puts "MHE-ECO-ROUTE done"
