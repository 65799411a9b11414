# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location after global placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count  $::env(MHE_SCAN_CHAINS)
set cfg_chains   $::env(MHE_CFG_SCAN_CHAINS)
set core_chains  [expr {$chain_count - $cfg_chains}]

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# Walk back from the flop's clock pin through buffers, inverters and
# clock gates to the clock port.
proc mhe_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create core_clk {} cfg_clk {}]
set clock_of_net [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_of_net $net]} {
    dict set clock_of_net $net [mhe_clock_port $net]
  }
  set clock [dict get $clock_of_net $net]
  if {![dict exists $flops $clock]} {
    utl::error FLW 941 "scan_stitch.tcl: [$inst getName] is clocked from '$clock', not core_clk or cfg_clk"
  }
  dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------

# A synchronizer's first stage must shift straight into its own second
# stage, so that it feeds no other flop and never ends a chain. The
# second stage is the scan flop that the first stage reaches on D
# through at most three gates, preferring one of the same instance.
proc mhe_second_stage {first} {
  set frontier [list [[$first findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && $frontier ne {}} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } elseif {![$master isSequential] && ![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    if {$found ne {}} {
      break
    }
    set frontier $next
  }
  set parent [file dirname [$first getName]]
  foreach inst $found {
    if {[file dirname [$inst getName]] eq $parent} {
      return $inst
    }
  }
  return [lindex $found 0]
}

set follower [dict create]
dict for {clock insts} $flops {
  foreach inst $insts {
    if {[string match $::env(MHE_SYNC_FIRST_PATTERN) [$inst getName]]} {
      set second [mhe_second_stage $inst]
      if {$second eq ""} {
        utl::error FLW 942 "scan_stitch.tcl: no second stage behind [$inst getName]"
      }
      dict set follower $inst $second
    }
  }
}
set seconds [dict values $follower]

# ----------------------------------------------------------------------
# Chains by clock branch and location
# ----------------------------------------------------------------------

# A hop between flops on different leaf clock nets (behind different
# clock gates, or a gated and a free flop) sees the skew between two
# branches of the tree, which the tree builder balances only coarsely, and
# each such hop needs hold buffers. So the flops are grouped into
# clusters by leaf clock net and by 30 um tile, the clusters are put in a
# serpentine order of their centres (vertical strips west to east, up and
# down in turn), each cluster is walked nearest neighbour first, and the
# sequence is cut into chains of equal length. Only the hops between
# clusters cross branches.
set ::mhe_tile [expr {30 * [$block getDbUnitsPerMicron]}]

proc mhe_units {insts follower seconds} {
  set mhe_tile $::mhe_tile
  set clusters [dict create]
  foreach inst $insts {
    if {$inst in $seconds} {
      continue
    }
    lassign [$inst getLocation] x y
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set key [list $leaf [expr {$x / $mhe_tile}] [expr {$y / $mhe_tile}]]
    dict lappend clusters $key [list $x $y $unit]
  }
  return $clusters
}

proc mhe_sequence {clusters strips width} {
  set centres {}
  dict for {key units} $clusters {
    set sx 0.0
    set sy 0.0
    foreach unit $units {
      set sx [expr {$sx + [lindex $unit 0]}]
      set sy [expr {$sy + [lindex $unit 1]}]
    }
    set n [llength $units]
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    set strip [expr {min($strips - 1, int($cx * $strips / $width))}]
    set order [expr {$strip % 2 ? -$cy : $cy}]
    lappend centres [list $strip $order $key]
  }
  set centres [lsort -real -index 1 $centres]
  set centres [lsort -integer -index 0 $centres]

  set sequence {}
  set px 0
  set py 0
  foreach centre $centres {
    set left [dict get $clusters [lindex $centre 2]]
    while {[llength $left] > 0} {
      set best 0
      set best_d -1
      set i 0
      foreach unit $left {
        set d [expr {abs([lindex $unit 0] - $px) + abs([lindex $unit 1] - $py)}]
        if {$best_d < 0 || $d < $best_d} {
          set best $i
          set best_d $d
        }
        incr i
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lassign $unit px py
      lappend sequence [list [lindex $centre 2] [lindex $unit 2]]
    }
  }
  return $sequence
}

# Consecutive pieces of equal flop count
proc mhe_cut {sequence chains} {
  set total 0
  foreach item $sequence {
    incr total [llength [lindex $item 1]]
  }
  set pieces {}
  set piece {}
  set filled 0
  set index 0
  foreach item $sequence {
    lappend piece $item
    incr filled [llength [lindex $item 1]]
    if {$filled >= round(double($total) * ($index + 1) / $chains) && $index < $chains - 1} {
      lappend pieces $piece
      set piece {}
      incr index
    }
  }
  lappend pieces $piece
  return $pieces
}

set die_width [[$block getDieArea] dx]
set chains {}
foreach {clock count} [list core_clk $core_chains cfg_clk $cfg_chains] {
  set clusters [mhe_units [dict get $flops $clock] $follower $seconds]
  set sequence [mhe_sequence $clusters $count $die_width]
  if {[llength $sequence] < $count} {
    utl::error FLW 943 "scan_stitch.tcl: $clock has [llength $sequence] scan units for $count chains"
  }
  foreach piece [mhe_cut $sequence $count] {
    set ordered {}
    set crossings 0
    set last ""
    foreach item $piece {
      lassign $item key unit
      set leaf [lindex $key 0]
      if {$last ne "" && $leaf ne $last} {
        incr crossings
      }
      set last $leaf
      lappend ordered {*}$unit
    }
    lappend chains [list $clock $ordered $crossings]
  }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# SDFH has only QN, so each stage inverts. The chain file records the
# parity for the shift test instead of spending an inverter per stage.
proc mhe_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc mhe_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc mhe_remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set source NULL
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set source [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $source
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $report "\{\"chains\": \["
set index 0
foreach chain $chains {
  lassign $chain clock insts crossings
  set previous [mhe_port_net "scan_in\[$index\]"]
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [mhe_output_net $inst]
  }

  # scan_out is tied low in the RTL: move the port to the chain's end and
  # remove the tie cell and any port buffer that it leaves unloaded
  set out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $previous
  mhe_remove_unloaded $tie_net

  set length [llength $insts]
  set names [join [lmap inst $insts { format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$inst getName]] }] ", "]
  set separator [expr {$index < [llength $chains] - 1 ? "," : ""}]
  puts $report "  \{\"index\": $index, \"clock\": \"$clock\", \"length\": $length,\
    \"inverting\": [expr {$length % 2 ? "true" : "false"}],\
    \"branch_hops\": $crossings, \"flops\": \[$names\]\}$separator"
  puts [format "scan_stitch.tcl: chain %2d %-8s %5d flops, %3d hops between leaf clock nets" \
    $index $clock $length $crossings]
  incr index
}
puts $report "\]\}"
close $report

# Supplies of the buffers that timing-driven placement inserted
global_connect
