# ----------------------------------------------------------------------
# pre_grt.tcl    Global-route capacity and repair margins
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------

# Run r07's detailed route kept 2,000 end-of-line faults on M2 after three
# passes, with M2 the fullest layer at global route (45.6%) and M5 to M7
# under 15%. Less M2 and M3 capacity moves trunks up and leaves M2 to the
# pin stubs. The platform sets 0.25 on every layer in the floorplan step.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40

# ----------------------------------------------------------------------
# Macro hold
# ----------------------------------------------------------------------

# The SRAMs have a typical view only, with a 50 ps hold check on every
# input. After extraction, two of their data pins missed hold at FF by up
# to 2.6 ps where the flow had read 6 ps of margin (run r09). Their hold
# checks are raised by 20% for the repair of this stage, which gives
# these pins alone 10 ps more margin.
set_timing_derate -cell_check -early 1.2 [get_lib_cells fakeram*]

# ----------------------------------------------------------------------
# Slew margin
# ----------------------------------------------------------------------

# After extraction, 43 pins in the converter's snapshot and slot registers
# read up to 0.372 ns of slew at SS against the 0.32 ns limit (run r09),
# where global-route parasitics had them under it. The repair of this
# stage keeps 20% below the limit. Set here, it reaches this stage alone.
set ::env(SLEW_MARGIN) 20

# ----------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------

# Chains are stitched after the ports were buffered, so some scan inputs
# drive a flop's SI directly and every scan output hangs on its last
# flop's functional net. Each such port gets a buffer of its own beside
# it. The buffers are not marked dont_touch: the repair of this stage
# then fails (RSZ-3006) where it buffers a net that one of them loads.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers {}

foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match scan_in* $port] && ![string match scan_out* $port] } {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1 } {
      set buffered 1
    }
  }
  if { $buffered } {
    continue
  }

  # The port keeps its own net, whose name the netlist writer gives the
  # port. The cells move to a new net behind the buffer.
  set base [string map {[ _ ] {}} $port]
  set inner_net [odb::dbNet_create $block "${base}_inner"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "${base}_port_buf"]
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }

  lassign [$bterm getFirstPinLocation] placed x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}

if { [llength $port_buffers] > 0 } {
  detailed_placement
  check_placement -verbose
}
puts "pre_grt: [llength $port_buffers] scan port buffers"
