# ----------------------------------------------------------------------
# pre_cts.tcl    Spare flops off the clock nets while the tree is built
# ----------------------------------------------------------------------
# Sourced by the flow's clock-tree stage before clock_tree_synthesis.
#
# The spare flops stand in their groups, laid on a grid across the core
# (flow/spares.tcl), away from most registers of their clock. As sinks of
# the tree builder they were clustered with distant registers: in run r24
# a cfg_clk leaf ran 66 um along the bottom row to the spare flops of three
# groups, and its slew at TT was 55.8 ps of 60. Their clock pins are taken
# off the clock port nets here, and post_cts.tcl hangs each on the leaf of
# its clock nearest to it once the tree is built, so that the tree is
# built for the design's own registers alone (runs/r26_clock_causes).

set block [ord::get_db_block]
set ::mhe_spare_clocks [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 980 "pre_cts.tcl: spare flop [$inst getName] has no clock net"
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    utl::error FLW 981 "pre_cts.tcl: spare flop [$inst getName] is not on a clock port's net ([$net getName])"
  }
  dict set ::mhe_spare_clocks [$inst getName] [[lindex $ports 0] getName]
  $iterm disconnect
}
puts "pre_cts: [dict size $::mhe_spare_clocks] spare flops taken off the clock port nets"
