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

# ----------------------------------------------------------------------
# Scan ports gated by scan_en
# ----------------------------------------------------------------------

# In the functional mode the last flop of each chain drove its scan_out
# port, and the first flop's SI pin hung on its scan_in port, so these
# flops counted among the core_clk registers on port paths. They lie
# anywhere on the die. In run r09 three of the 396 port registers were
# clocked more than 5% of the period (55.6 ps) from their mean, the
# latest by 61.4 ps: chain 7's last flop, an accumulator register of
# MAC group 2. An AND gate with scan_en between each scan port's
# buffer and its chain holds scan_out at 0 in the functional mode, as the
# RTL ties it, and cuts the SI path; in shift mode it passes the chain.
# repair_design of this stage then buffers the scan_en branch that it
# adds.
#
# Behind each scan input's gate a hold buffer (HB4xp67, about 45 ps at
# FF) delays the chain's first SI pin. A scan input's hold counts from the
# clock's mean arrival at the registers, and each timer picks its own
# reference register for that mean: in run r15 the eco stage read
# scan_in[2]'s path at +3.1 ps where sign-off, with another reference,
# read -0.58 ps in shift mode, because the chain's first flop sits behind
# a clock gate, 64 ps later than the reference. The scan inputs have no
# setup need for this time (shift runs at 100 MHz, and in the functional
# mode the gate holds them at 0), so the delay costs nothing.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_loads [$scan_en_net getITerms]
if { [llength $scan_en_loads] == 1 && [string match BUF* [[[[lindex $scan_en_loads 0] getInst] getMaster] getName]] } {
  set scan_en_net [[[[lindex $scan_en_loads 0] getInst] findITerm Y] getNet]
}
set scan_gates {}
set scan_delays {}

foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match scan_in* $port] && ![string match scan_out* $port] } {
    continue
  }
  set port_net [$bterm getNet]
  set port_iterms [$port_net getITerms]
  if { [llength $port_iterms] != 1 || ![string match BUF* [[[[lindex $port_iterms 0] getInst] getMaster] getName]] } {
    error "pre_grt: $port is not driven or loaded by one buffer"
  }
  set buffer [[lindex $port_iterms 0] getInst]
  set base [string map {[ _ ] {}} $port]
  set gated_net [odb::dbNet_create $block "${base}_gated"]
  set gate [odb::dbInst_create $block $and_master "${base}_scan_en_gate"]
  [$gate findITerm B] connect $scan_en_net
  if { [$bterm getIoType] == "INPUT" } {
    # buffer -> inner net -> gate -> gated net -> delay cell -> delayed
    # net -> SI pins
    set inner_net [[$buffer findITerm Y] getNet]
    set delayed_net [odb::dbNet_create $block "${base}_delayed"]
    foreach iterm [$inner_net getITerms] {
      if { [$iterm getInst] ne $buffer } {
        $iterm disconnect
        $iterm connect $delayed_net
      }
    }
    [$gate findITerm A] connect $inner_net
    [$gate findITerm Y] connect $gated_net
    set delay [odb::dbInst_create $block $delay_master "${base}_hold_delay"]
    [$delay findITerm A] connect $gated_net
    [$delay findITerm Y] connect $delayed_net
    set location [$buffer getLocation]
    $delay setLocation [lindex $location 0] [lindex $location 1]
    $delay setPlacementStatus PLACED
    lappend scan_delays [$delay getName]
  } else {
    # chain end's net -> gate -> gated net -> buffer -> port
    set chain_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated_net
    [$gate findITerm A] connect $chain_net
    [$gate findITerm Y] connect $gated_net
  }
  set location [$buffer getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED
  lappend scan_gates [$gate getName]
}

detailed_placement
check_placement -verbose
global_connect
puts "pre_grt: [llength $port_buffers] scan port buffers, [llength $scan_gates] scan_en gates on [$scan_en_net getName], [llength $scan_delays] scan-in delay cells"
if { [llength $scan_delays] != 16 } {
  error "pre_grt: [llength $scan_delays] scan-in delay cells, 16 expected"
}

# ----------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------

# In run r10 four converter scan hops missed hold at FF by up to 6.2 ps
# after extraction where this stage had left 6 ps of margin. The repair of
# this stage keeps 10 ps; the routed database's own extraction then
# decides the rest (flow/eco.tcl).
set ::env(HOLD_SLACK_MARGIN) 10
