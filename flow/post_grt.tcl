# ----------------------------------------------------------------------
# post_grt.tcl    Slew and hold repair again after the global-route repair
# ----------------------------------------------------------------------
# Sourced by the flow's global-route stage after its own slew repair,
# timing repair and power recovery, and before the database is written;
# the detailed route takes its guides from that database.

# The hold repair of this stage inserts its buffers after the slew repair
# and does not keep the slew margin. In run r15, four of its buffers
# stood in the queue channel up to 38 um from their INVx1 drivers in the
# converter, and after extraction one of these nets read 0.367 ns of slew
# at SS against the 0.32 ns limit, which no flavour swap of the eco stage
# could mend. The slew repair runs again on the repaired netlist with the
# same 20% margin; the timing repair then mends the setup that its
# buffers cost and the hold that its faster nets lost, and a last slew
# repair catches any net that the new hold buffers overload. Each step is
# followed by a legal placement and an incremental global route, as in the
# flow's own repair.
#
# A trial on run r15's global-route database (routed afresh, so its setup
# read -18.2 ps where the stage had ended at +0.4 ps) found 54 nets over
# the margin, 49 of them buffered; setup fell by 12.2 ps and 172 endpoints
# came under the 10 ps hold margin, which 164 hold buffers mended. The
# last slew repair found nothing, and no pin was left over its limit.
proc mhe_post_grt_step {what script} {
  puts "MHE-POST-GRT $what"
  global_route -start_incremental
  uplevel #0 $script
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_[string map {" " _} $what].rpt
  estimate_parasitics -global_routing
  puts [format "MHE-POST-GRT after %s: setup %.1f ps, hold %.1f ps" $what \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

source $::env(MHE_FLOW)/clock_tree.tcl

# The converter's slot registers ended under +6 ps of hold at FF in run
# r24 (round_q, mantissa_q and exponent_q into g_slot[*].slot_q), where
# the repairs' 10 ps margin, less what the extraction took, was all they
# had. Their clock pins get MHE_SLOT_HOLD_EXTRA ps more hold uncertainty
# than the SDC's 8 ps for the repairs of this stage, so that they are
# repaired to about 13 ps, and lose it before the database is written.
set slot_pins [get_pins -hierarchical {u_convert/g_slot*slot_q*/CLK}]
if {[llength $slot_pins] == 0} {
  utl::error FLW 983 "post_grt.tcl: no converter slot registers found"
}
set_clock_uncertainty -hold [expr {8 + $::env(MHE_SLOT_HOLD_EXTRA)}] $slot_pins
puts "MHE-POST-GRT [llength $slot_pins] slot register clock pins at [expr {8 + $::env(MHE_SLOT_HOLD_EXTRA)}] ps of hold uncertainty"

# The scan hops that a spare flop launches lost 7 to 19 ps of hold from
# this stage's parasitics to the extraction in run r27 (20.4 ps here,
# +1.2 ps at FF on the final database, spare_g04_sdfh0 to
# u_solver/chain_value[14]), and the eco stage may not slow a spare. The
# registers whose scan input a spare flop drives get MHE_SPARE_HOLD_EXTRA
# ps more hold uncertainty for this stage's repairs, which buffer only
# the scan hop, since the functional paths into those registers do not
# start at a spare.
set clock_pins [mhe_clock_pins]
set spare_next_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  # Through the hold buffers that the repairs put on the hop
  set todo [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 16 && [llength $todo] > 0} {incr depth} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set next [$load getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $clock_pins $next]} {
        lappend spare_next_pins [dict get $clock_pins $next]
      } elseif {[mhe_is_buffer $load]} {
        lappend todo [[$load findITerm Y] getNet]
      }
    }
  }
}
if {[llength $spare_next_pins] == 0} {
  utl::error FLW 984 "post_grt.tcl: no register found behind a spare flop's scan output"
}
set_clock_uncertainty -hold [expr {8 + $::env(MHE_SPARE_HOLD_EXTRA)}] $spare_next_pins
puts "MHE-POST-GRT [llength $spare_next_pins] clock pins behind spare flops at [expr {8 + $::env(MHE_SPARE_HOLD_EXTRA)}] ps of hold uncertainty"

mhe_post_grt_step "slew repair" { repair_design_helper }
mhe_post_grt_step "timing repair" { repair_timing_helper }
mhe_post_grt_step "last slew repair" { repair_design_helper }

# The last slew repair can take hold back under the margin: in run r23 it
# left -1.4 ps on a shift hop launched by a spare flop, which the eco
# stage may not swap, and sign-off read -4.0 ps there. A hold repair
# closes the stage.
mhe_post_grt_step "last hold repair" {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}
unset_clock_uncertainty -hold $slot_pins
unset_clock_uncertainty -hold $spare_next_pins
estimate_parasitics -global_routing

# The port registers' balance again on the global route's parasitics,
# which give the tree's upper nets more truly than the placement's
# estimate (runs/r26_clock_causes), after the repairs: a repair after
# the resizer's trial swaps at this stage stopped with EST-0104
# (inconsistent parasitics state) in run r27. Only the leaves' flavours
# change here, which keep the cells' footprints and pins and need no
# route: moves of port registers, each routed again incrementally, took
# about 40 s a trial and left the homography's figure where it was in
# run r27.
puts "MHE-POST-GRT port register balance"
mhe_balance_interfaces grt 0 0

estimate_parasitics -global_routing

puts [format "MHE-POST-GRT with the SDC's uncertainty: setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators
puts "MHE-POST-GRT done"
