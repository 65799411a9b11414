# ----------------------------------------------------------------------
# clock_tree.tcl    Clock nets, leaves and their balance
# ----------------------------------------------------------------------
# Sourced by post_cts.tcl (the tree's own changes) and post_grt.tcl (the
# leaves' flavours again on global-route parasitics). Hook scripts are
# sourced inside a procedure, so these are procedures only.

# ----------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------

# A flop: a sequential standard cell other than a clock gate
proc mhe_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# A tree buffer: the tree builder's buffers and delay buffers
proc mhe_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [string match BUF* [$master getName]]}]
}

proc mhe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Kind of a clock net by its loads: leaf (flops only), upper (tree
# buffers only) or mixed (anything else, such as a clock gate or an SRAM).
# The tree builder's dummy loads (buffers that drive nothing) do not count.
proc mhe_net_kind {net} {
  set flops 0
  set buffers 0
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[mhe_is_flop $inst]} {
      incr flops
    } elseif {[mhe_is_buffer $inst] && [[$inst findITerm Y] getNet] eq "NULL"} {
      # The tree builder's dummy load, which drives nothing
    } elseif {[mhe_is_buffer $inst]} {
      incr buffers
    } else {
      incr other
    }
  }
  if {$other == 0 && $buffers == 0 && $flops > 0} {
    return leaf
  }
  if {$other == 0 && $flops == 0 && $buffers > 0} {
    return upper
  }
  return mixed
}

# Nets of a clock's free-running tree: reached from its registers' root
# through the tree's buffers. Clock gates end the walk, since each gate's output is a
# root of its own. Returns a dict of net name to {net kind}.
proc mhe_tree_nets {port} {
  set block [ord::get_db_block]
  # The tree builder gives the free-running registers a tree of their own,
  # rooted at the net PORT_regs, and hangs the clock gates and SRAMs on the
  # port's net: the walk starts at the registers' root where there is one.
  set root [$block findNet ${port}_regs]
  if {$root eq "NULL"} {
    set root [[$block findBTerm $port] getNet]
  }
  set todo [list $root]
  set found [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] [list $net [mhe_net_kind $net]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [mhe_is_buffer [$iterm getInst]]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $found
}

# Leaf nets of every tree, gated ones too: nets at flop clock pins that a
# tree buffer drives and that clock only flops
proc mhe_all_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![mhe_is_flop $inst]} {
      continue
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    set net [$clk getNet]
    if {[dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [mhe_driver $net]
    if {$driver ne "" && [mhe_is_buffer [$driver getInst]] && [mhe_net_kind $net] eq "leaf"} {
      dict set leaves [$net getName] $net
    }
  }
  return $leaves
}

# Bounding box of a net's pins (instance locations) in DBU, with optional
# extra points
proc mhe_net_box {net {extra {}}} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach point $extra {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc mhe_box_span {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc mhe_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# A new tree buffer at a point, between two nets
proc mhe_new_buffer {name master input output_name x y} {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Span of the leaf nets, the largest named
proc mhe_report_leaves {what} {
  set spans {}
  dict for {name net} [mhe_all_leaves] {
    lappend spans [list [mhe_um [mhe_box_span [mhe_net_box $net]]] $name]
  }
  set spans [lsort -real -decreasing -index 0 $spans]
  set over [llength [lmap s $spans { expr {[lindex $s 0] > 40.0 ? 1 : [continue]} }]]
  puts [format "MHE-LEAVES %s: %d leaves, largest span %.1f um on %s, %d over 40 um" \
    $what [llength $spans] {*}[lindex $spans 0] $over]
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Clock arrival in ps (the kit's Liberty unit) at a timer pin, the latest
# of the loaded corners, which is the slow one
proc mhe_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mhe_mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mhe_median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n % 2} {
    return [lindex $sorted [expr {$n / 2}]]
  }
  return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}

# Register clock pins by database instance name, as timer pins
proc mhe_clock_pins {} {
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [mhe_is_flop [$iterm getInst]]} {
      dict set pins [[$iterm getInst] getName] $pin
    }
  }
  return $pins
}

# ----------------------------------------------------------------------
# Free-running tree against the gated trees
# ----------------------------------------------------------------------

# The tree builder gives the free-running registers a tree of their own
# (PORT_regs) and hangs it, behind a chain of delay buffers, on the tree
# of the clock gates and SRAMs, so that the two reach their sinks
# together. It balances the free tree against the clock gates' pins on
# placement parasitics, and the routed tree then differed: in run r24 the
# free-running registers' mean arrival at SS was 14.8 ps after the gated
# registers' at the clock tree stage (the spare flops were among its
# sinks) and 34.7 ps after them on the final extraction; in run r21,
# -0.3 and +9.0 ps (runs/r26_clock_causes). The drift from the tree stage
# to the extraction, DRIFT ps, is allowed for here: the delay buffers
# next to the free tree's root are taken out, one each, while that
# brings the two means closer once the drift is added.
proc mhe_free_tree_shift {port drift} {
  set block [ord::get_db_block]
  set regs_net [$block findNet ${port}_regs]
  if {$regs_net eq "NULL"} {
    puts "MHE-BALANCE $port: no free-running tree (${port}_regs), nothing shifted"
    return
  }
  # The free tree's root buffer and the chain of single-load delay
  # buffers ahead of it
  set root [[mhe_driver $regs_net] getInst]
  set chain {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [mhe_driver $net]
    if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]
        || [llength [$net getITerms]] != 2} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # Means of the free and the gated registers of the clock
  set free [dict create]
  dict for {name item} [mhe_tree_nets $port] {
    lassign $item tree_net kind
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isOutputSignal] && [mhe_is_flop [$iterm getInst]]} {
        dict set free [[$iterm getInst] getName] 1
      }
    }
  }
  set pins [mhe_clock_pins]
  proc mhe_means {pins free port} {
    set f {}
    set g {}
    foreach {name pin} $pins {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $port} {
        continue
      }
      if {[dict exists $free $name]} {
        lappend f [mhe_arrival $pin]
      } else {
        lappend g [mhe_arrival $pin]
      }
    }
    return [list [mhe_mean $f] [llength $f] [mhe_mean $g] [llength $g]]
  }
  lassign [mhe_means $pins $free $port] free_mean free_count gated_mean gated_count
  if {$free_count == 0 || $gated_count == 0} {
    puts "MHE-BALANCE $port: $free_count free and $gated_count gated registers, nothing shifted"
    return
  }
  set removed 0
  while {[llength $chain] > 0} {
    set last [lindex $chain end]
    set step [expr {[mhe_arrival [get_pins [$last getName]/Y]] - [mhe_arrival [get_pins [$last getName]/A]]}]
    set gap [expr {$free_mean - $gated_mean + $drift}]
    puts [format "MHE-BALANCE %s: free registers %d at %.1f ps, gated %d at %.1f ps, drift %.1f, delay buffer %s %.1f ps" \
      $port $free_count $free_mean $gated_count $gated_mean $drift [$last getName] $step]
    if {abs($gap - $step) >= abs($gap)} {
      break
    }
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    set load [lindex [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }] 0]
    $load disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    $load connect $input
    set chain [lrange $chain 0 end-1]
    incr removed
    estimate_parasitics -placement
    lassign [mhe_means $pins $free $port] free_mean free_count gated_mean gated_count
  }
  puts [format "MHE-BALANCE %s: %d delay buffers taken out of the free tree's root, free %.1f ps, gated %.1f ps" \
    $port $removed $free_mean $gated_mean]
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Registers at each port interface, found through the timer as
# scripts/clock_report.tcl finds them: the first flops of the inputs and
# the last flops of the outputs. The reset synchronizer's output flop,
# which gates pt_ready, hom_valid and cfg_out_valid, is among them.
proc mhe_interface_registers {} {
  set interfaces {
    homography {hom_ready}                   {hom_valid hom_data[*]}
    points     {pt_valid pt_sof pt_data[*]}  {pt_ready}
    ring_in    {cfg_in_valid cfg_in_data[*]} {}
    ring_out   {}                            {cfg_out_valid cfg_out_data[*]}
  }
  set found [dict create]
  foreach {name inputs outputs} $interfaces {
    set pins {}
    if {$inputs ne ""} {
      set pins [concat $pins [get_fanout -flat -endpoints_only -from [get_ports $inputs]]]
    }
    if {$outputs ne ""} {
      set pins [concat $pins [get_fanin -flat -startpoints_only -to [get_ports $outputs]]]
    }
    set registers {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[mhe_is_flop $inst] && ![string match spare_* [$inst getName]]} {
        lappend registers [$inst getName]
      }
    }
    dict set found $name [lsort -unique $registers]
  }
  return $found
}

# Other flavours of a tree buffer, and with SIZES the next size down and
# up in its own flavour; all share its pins
proc mhe_buffer_options {master sizes} {
  if {![regexp {^BUFx([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> size f vt]} {
    return {}
  }
  set names {}
  foreach v {SL L R} {
    lappend names BUFx${size}${f}_ASAP7_75t_$v
  }
  if {$sizes} {
    set ladder {4 8 12}
    set at [lsearch $ladder $size]
    foreach s [list [lindex $ladder [expr {$at - 1}]] [lindex $ladder [expr {$at + 1}]]] {
      if {$s ne "" && $at >= 0} {
        lappend names BUFx${s}${f}_ASAP7_75t_$vt
      }
    }
  }
  set options {}
  foreach name $names {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend options $name
    }
  }
  return $options
}

# Distance, in ps, of an interface's registers from a target arrival:
# the worst one's, plus a tenth of the mean, so that a change that leaves
# the worst register where it is can still bring the others nearer
proc mhe_interface_error {pins names target} {
  set worst 0.0
  set sum 0.0
  foreach n $names {
    set distance [expr {abs([mhe_arrival [dict get $pins $n]] - $target)}]
    set worst [expr {max($worst, $distance)}]
    set sum [expr {$sum + $distance}]
  }
  return [expr {$worst + 0.1 * $sum / [llength $names]}]
}

# Parasitics again after a clock pin moved: on placement at the tree
# stage, on an incremental global route at the global-route stage
proc mhe_reestimate {stage {routed 0}} {
  if {$stage eq "grt" && $routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } elseif {$stage eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Balance of each interface's port registers against the median arrival
# at SS of all port registers of its clock. Each change is kept only where it brings the
# interface's worst register nearer the median (run r26: changes judged
# leaf by leaf spread the point interface from 17.4 to 31.8 ps):
#
#   - with MOVE, a register more than 8 ps from the median moves to the
#     leaf of the interface whose registers are nearest the median, where
#     that leaf's span stays within the limit;
#   - each leaf that clocks the interface's registers takes the flavour,
#     and where SIZES allows the size, of its buffer that brings the
#     interface nearest the median.
#
# A leaf that clocks several interfaces' registers is set for the first
# of them.
proc mhe_balance_interfaces {stage move sizes} {
  set block [ord::get_db_block]
  set span_limit [expr {$::env(MHE_LEAF_SPAN) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set pins [mhe_clock_pins]
  set done_leaves [dict create]
  set moved [dict create]
  if {$stage eq "grt" && $move} {
    global_route -start_incremental
  }
  # One target for each clock: the median arrival of the port registers
  # of all its interfaces, so that the reset synchronizer's flop, which
  # belongs to two of them, is not pulled two ways
  set interfaces [mhe_interface_registers]
  set by_clock [dict create]
  dict for {interface names} $interfaces {
    foreach n $names {
      if {[dict exists $pins $n]} {
        set clocks [get_property [dict get $pins $n] clocks]
        if {[llength $clocks] == 1} {
          dict lappend by_clock [get_name [lindex $clocks 0]] [mhe_arrival [dict get $pins $n]]
        }
      }
    }
  }
  set targets [dict create]
  dict for {clock values} $by_clock {
    dict set targets $clock [mhe_median $values]
    puts [format "MHE-BALANCE %s %s: port registers' median %.1f ps" $stage $clock [dict get $targets $clock]]
  }
  dict for {interface names} $interfaces {
    set names [lmap n $names { expr {[dict exists $pins $n] ? $n : [continue]} }]
    if {[llength $names] == 0} {
      puts "MHE-BALANCE $stage $interface: no registers found"
      continue
    }
    set before [lmap n $names { mhe_arrival [dict get $pins $n] }]
    set target [dict get $targets [get_name [lindex [get_property [dict get $pins [lindex $names 0]] clocks] 0]]]
    set error [mhe_interface_error $pins $names $target]
    set error_before $error
    set moves 0

    # Registers apart from the rest of the interface: more than 8 ps from
    # the interface's own median and from the target, at most eight
    # trials for an interface
    if {$move} {
      set own_median [mhe_median $before]
      set trials 0
      foreach n $names {
        set own [mhe_arrival [dict get $pins $n]]
        if {[dict exists $moved $n] || abs($own - $target) <= 8.0 || abs($own - $own_median) <= 8.0
            || $trials >= 8} {
          continue
        }
        set inst [$block findInst $n]
        set iterm [$inst findITerm CLK]
        set here [$iterm getNet]
        set best ""
        set best_distance [expr {abs($own - $target)}]
        foreach other $names {
          set net [[[$block findInst $other] findITerm CLK] getNet]
          if {$net eq $here || [mhe_net_kind $net] ne "leaf"
              || [mhe_box_span [mhe_net_box $net [list [$inst getLocation]]]] > $span_limit} {
            continue
          }
          set distance [expr {abs([mhe_arrival [dict get $pins $other]] - $target)}]
          if {$distance < $best_distance - 4.0} {
            set best $net
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          continue
        }
        incr trials
        $iterm disconnect
        $iterm connect $best
        mhe_reestimate $stage 1
        set trial [mhe_interface_error $pins $names $target]
        if {$trial < $error} {
          puts [format "MHE-BALANCE %s %s: %s from %s (%.1f ps) to %s, interface error %.1f ps about %.1f" \
            $stage $interface $n [$here getName] $own [$best getName] $trial $target]
          dict set moved $n 1
          set error $trial
          incr moves
        } else {
          $iterm disconnect
          $iterm connect $here
          mhe_reestimate $stage 1
        }
      }
    }

    # Leaves. The timer reads a swapped buffer's net without its wire
    # until the parasitics are estimated again (run r26: 30 ps early), so
    # each trial is estimated again, and only the leaves whose registers
    # stand furthest from the target are tried, at most six.
    set leaves [dict create]
    foreach n $names {
      set net [[[$block findInst $n] findITerm CLK] getNet]
      dict lappend leaves [$net getName] $n
    }
    set order {}
    dict for {leaf members} $leaves {
      set mean [mhe_mean [lmap m $members { mhe_arrival [dict get $pins $m] }]]
      if {abs($mean - $target) > 5.0 && ![dict exists $done_leaves $leaf]} {
        lappend order [list $leaf [expr {abs($mean - $target)}]]
      }
    }
    set swaps 0
    foreach item [lrange [lsort -real -decreasing -index 1 $order] 0 5] {
      set leaf [lindex $item 0]
      set members [dict get $leaves $leaf]
      dict set done_leaves $leaf 1
      set net [$block findNet $leaf]
      set driver [mhe_driver $net]
      if {$driver eq "" || ![mhe_is_buffer [$driver getInst]]} {
        continue
      }
      set dinst [$driver getInst]
      set sta_driver [get_pins -of_objects [get_nets -of_objects [dict get $pins [lindex $members 0]]] \
                        -filter "direction == output"]
      set sta_inst [get_cells -of_objects $sta_driver]
      set original [[$dinst getMaster] getName]
      set best $original
      set best_error $error
      foreach option [mhe_buffer_options $original $sizes] {
        if {$option eq $original} {
          continue
        }
        replace_cell $sta_inst [lindex [get_lib_cells */$option] 0]
        mhe_reestimate $stage
        set trial [mhe_interface_error $pins $names $target]
        if {$trial < $best_error - 0.2} {
          set best $option
          set best_error $trial
        }
      }
      if {[[$dinst getMaster] getName] ne $best} {
        replace_cell $sta_inst [lindex [get_lib_cells */$best] 0]
        mhe_reestimate $stage
      }
      if {$best ne $original} {
        incr swaps
        set error $best_error
        puts [format "MHE-BALANCE %s %s: leaf %s buffer %s %s -> %s, interface error %.1f ps about %.1f" \
          $stage $interface $leaf [$dinst getName] $original $best $best_error $target]
      }
    }
    set after [lmap n $names { mhe_arrival [dict get $pins $n] }]
    puts [format "MHE-BALANCE %s %s: %d registers on %d leaves, %d moved, %d buffers changed, error %.1f -> %.1f ps about the median, spread %.1f -> %.1f ps (%.1f to %.1f)" \
      $stage $interface [llength $names] [dict size $leaves] $moves $swaps $error_before $error \
      [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}] \
      [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}] \
      [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
  }
  if {$stage eq "grt" && $move} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}
