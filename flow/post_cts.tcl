# ----------------------------------------------------------------------
# post_cts.tcl    Leaf buffers, constraints against the tree, repair
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Leaf buffers for lone registers
# ----------------------------------------------------------------------

# The tree builder hangs the clock gates on its macro tree, so a
# free-running flop among gated banks (a lane's stall copy) is a cluster
# of one on the register tree. Such a cluster gets no leaf buffer, and
# its slew then follows an upper tree net's route (59.7 ps of 60 at TT in
# run r18). Each register clock pin on a net that feeds further tree cells
# gets a buffer of its own, the smallest of the tree's buffers. The tree's
# dummy load cells drive nothing and do not count.
proc mhe_upper_net {net registers} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [dict exists $registers [$load getId]]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL"
          && [llength [$next getITerms]] + [llength [$next getBTerms]] > 1} {
        return 1
      }
    }
  }
  return 0
}

set block       [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# Flop clock pins, and macro clock pins as allowed leaf loads
set registers [dict create]
set flops     {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set registers [$iterm getId] $iterm
  if {![[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne "NULL"} {
    lappend flops $iterm
  }
}

set lone {}
foreach iterm $flops {
  if {[mhe_upper_net [$iterm getNet] $registers]} {
    lappend lone $iterm
  }
}

set index 0
foreach iterm $lone {
  set upper_net [$iterm getNet]
  set leaf_net  [odb::dbNet_create $block "clknet_single_$index"]
  $leaf_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_single_$index"]
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm Y] connect $leaf_net
  $iterm disconnect
  $iterm connect $leaf_net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: [$buffer getName] on [$upper_net getName] for\
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr index
}

detailed_placement
check_placement -verbose

set left 0
foreach iterm $flops {
  if {[mhe_upper_net [$iterm getNet] $registers]} {
    incr left
  }
}
puts "post_cts: $index leaf buffers added, $left register clock pins left on upper tree nets"
if {$left > 0} {
  error "post_cts: $left register clock pins on upper tree nets"
}

# ----------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the clock at the block's
# registers, which exists only now: read the SDC again with the tree
# marked built, then repair setup and hold against it.
set ::clock_tree_built 1
log_cmd source $::env(MHE_SDC)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
