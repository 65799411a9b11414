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

write_def $::env(MHE_ECO_ROUTED_DEF)
puts "MHE-ECO-ROUTE done"
