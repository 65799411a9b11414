# ----------------------------------------------------------------------
# post_cts.tcl    The tree's own changes, constraints, repair
# ----------------------------------------------------------------------
# Sourced by the flow's clock-tree stage after clock_tree_synthesis
# (specification section 14.1): the spare flops join leaves of their
# clocks, long leaves are split, lone registers get a leaf buffer, the
# free-running tree is balanced against the gated trees and the port
# registers' leaves against each other, and setup and hold are repaired
# against the built tree.

source $::env(MHE_FLOW)/clock_tree.tcl

# Largest span of a leaf net, in um (MHE_LEAF_SPAN, cts.mk), under the
# 40 um that the specification allows, with room for legalization.
set leaf_span [expr {$::env(MHE_LEAF_SPAN) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# ----------------------------------------------------------------------
# Spare flops onto a leaf of their clock near them
# ----------------------------------------------------------------------

# pre_cts.tcl took the spare flops off the clock port nets. Each joins the
# leaf of its clock's free-running tree (flops only) whose span grows
# least with it. A leaf that a spare flop draws over the span limit is
# split below, so that the spare flops far from any leaf get a leaf
# buffer beside them, on the net that drives the leaf they joined. In run
# r26 a leaf of their own hung on the upper net whose span grew least
# loaded the tree's upper levels and made the free-running registers
# 13.7 ps later.
set spare_joined 0
set trees [dict create]
dict for {name port} $::mhe_spare_clocks {
  if {![dict exists $trees $port]} {
    dict set trees $port [mhe_tree_nets $port]
  }
  set inst [[ord::get_db_block] findInst $name]
  set point [$inst getLocation]
  set best ""
  set best_cost 1e18
  dict for {net_name item} [dict get $trees $port] {
    lassign $item net kind
    if {$kind ne "leaf"} {
      continue
    }
    set cost [expr {[mhe_box_span [mhe_net_box $net [list $point]]] - [mhe_box_span [mhe_net_box $net]]}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "post_cts.tcl: no $port leaf for the spare flop $name"
  }
  [$inst findITerm CLK] connect $best
  puts [format "post_cts: %s on the %s leaf %s, span %.1f um" $name $port [$best getName] \
    [mhe_um [mhe_box_span [mhe_net_box $best]]]]
  incr spare_joined
}
puts "post_cts: $spare_joined spare flops joined leaves of their clocks"

# ----------------------------------------------------------------------
# Long leaves split
# ----------------------------------------------------------------------

# A leaf net that spans more than the limit is split. Its flops nearest
# the driver stay on it while the net's span stays within the limit; the
# rest are grouped, each group seeded by the flop farthest from the driver
# and grown by the flops nearest to its seed while its span stays within
# the limit, and each group gets a buffer of the driver's master at its
# centre, driven by the driver's input net. In run r24 nine leaves of
# core_clk spanned over 40 um, three of them gated leaves of the
# converter's meta_clk (up to 80 um); a spare flop far from every leaf of
# its clock is split off the leaf that it joined.
proc mhe_span_of {points} {
  set xs [lmap p $points { lindex $p 0 }]
  set ys [lmap p $points { lindex $p 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Indices of POINTS taken from REMAINING, nearest to SEED first, while
# the span of SEED's group (with FIXED points) stays within LIMIT
proc mhe_grow {points remaining seed fixed limit} {
  set order [lsort -real -index 1 [lmap i $remaining {
    list $i [expr {abs([lindex $points $i 0] - [lindex $seed 0]) + abs([lindex $points $i 1] - [lindex $seed 1])}]
  }]]
  set taken {}
  set group $fixed
  foreach item $order {
    set i [lindex $item 0]
    if {[mhe_span_of [concat $group [list [lindex $points $i]]]] <= $limit} {
      lappend taken $i
      lappend group [lindex $points $i]
    }
  }
  return $taken
}

set split 0
dict for {net_name net} [mhe_all_leaves] {
  set span [mhe_box_span [mhe_net_box $net]]
  if {$span <= $leaf_span} {
    continue
  }
  set driver [mhe_driver $net]
  set dinst [$driver getInst]
  set input [[$dinst findITerm A] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set points [lmap iterm $loads { [$iterm getInst] getLocation }]
  set here [$dinst getLocation]
  set remaining [lsearch -all $points *]
  set kept [mhe_grow $points $remaining $here [list $here] $leaf_span]
  set remaining [lmap i $remaining { expr {$i in $kept ? [continue] : $i} }]
  set part 0
  while {[llength $remaining] > 0} {
    # The flop farthest from the driver seeds the next group
    set seed [lindex [lsort -real -decreasing -index 1 [lmap i $remaining {
      list $i [expr {abs([lindex $points $i 0] - [lindex $here 0]) + abs([lindex $points $i 1] - [lindex $here 1])}]
    }]] 0 0]
    set members [mhe_grow $points $remaining [lindex $points $seed] {} $leaf_span]
    set remaining [lmap i $remaining { expr {$i in $members ? [continue] : $i} }]
    set cx [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $points $m 0 }]] / double([llength $members])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $points $m 1 }]] / double([llength $members])}]
    set leaf [mhe_new_buffer "[$dinst getName]_split$part" [$dinst getMaster] $input \
      "${net_name}_split$part" $cx $cy]
    foreach m $members {
      set iterm [lindex $loads $m]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr part
  }
  puts [format "post_cts: leaf %s (%.1f um, %d flops) split in %d" $net_name [mhe_um $span] \
    [llength $loads] [expr {$part + 1}]]
  incr split
}
puts "post_cts: $split leaves split"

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

mhe_report_leaves "after the tree"

# ----------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of the clock at the block's
# registers, which exists only now: read the SDC again with the tree
# marked built, then repair setup and hold against it.
set ::clock_tree_built 1
log_cmd source $::env(MHE_SDC)
estimate_parasitics -placement

# The free-running tree against the gated trees, then the port registers'
# leaves (flow/clock_tree.tcl), ahead of the repair, so that the repair
# times the tree as it will stay
mhe_free_tree_shift core_clk $::env(MHE_FREE_TREE_DRIFT)
mhe_balance_interfaces cts 1 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
mhe_report_leaves "after the balance"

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
