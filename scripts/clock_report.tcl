# ----------------------------------------------------------------------
# clock_report.tcl    Clock arrival at every register clock pin
# ----------------------------------------------------------------------

# Run by scripts/check_layout.py with MHE_ODB, MHE_FLOW (the flow's
# settings folder) and MHE_ARRIVALS (the table written) set, and
# optionally MHE_SPEF ("slow=FILE fast=FILE") and MHE_INJECT.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The kit's library set of each corner, as the flow reads it, and the
# typical-only macro views at both corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
      if {$files eq ""} {
        puts "MHE-CLOCK error no $tag Liberty for $group $vt"
        exit 1
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

read_db $::env(MHE_ODB)
set ::env(PLATFORM_DIR) $platform
source $::env(MHE_FLOW)/set_rc.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# ----------------------------------------------------------------------
# Registers at each port interface
# ----------------------------------------------------------------------

# Found before scan_en is held low, so that the scan ports still reach
# their first and last flops.
set interfaces {
  points     {pt_valid pt_sof pt_data[*]}            {pt_ready}
  homography {hom_ready}                              {hom_valid hom_data[*]}
  ring_in    {cfg_in_valid cfg_in_data[*]}            {}
  ring_out   {}                                       {cfg_out_valid cfg_out_data[*]}
  scan       {scan_in[*]}                             {scan_out[*]}
}
set at_port [dict create]
foreach {name inputs outputs} $interfaces {
  set registers {}
  if {$inputs ne ""} {
    foreach pin [get_fanout -flat -endpoints_only -from [get_ports $inputs]] {
      if {![$pin is_top_level_port]} {
        lappend registers [[[sta::sta_to_db_pin $pin] getInst] getName]
      }
    }
  }
  if {$outputs ne ""} {
    foreach pin [get_fanin -flat -startpoints_only -to [get_ports $outputs]] {
      if {![$pin is_top_level_port]} {
        lappend registers [[[sta::sta_to_db_pin $pin] getInst] getName]
      }
    }
  }
  foreach register [lsort -unique $registers] {
    dict lappend at_port $register $name
  }
  puts "MHE-CLOCK interface $name [llength [lsort -unique $registers]] registers"
}

set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Fault for the check's own test
# ----------------------------------------------------------------------

# One register of the point input taken off the tree onto the clock
# port's net, as a missed or shorted leaf would be
if {[info exists ::env(MHE_INJECT)] && $::env(MHE_INJECT) eq "clock"} {
  set victim ""
  foreach register [lsort [dict keys $at_port]] {
    set inst [$block findInst $register]
    if {"points" in [dict get $at_port $register] && [$inst findITerm CLK] ne "NULL"
        && ![string match ICG* [[$inst getMaster] getName]]} {
      set victim $inst
      break
    }
  }
  if {$victim eq ""} {
    puts "MHE-CLOCK error no point-input flop to move"
    exit 1
  }
  set iterm [$victim findITerm CLK]
  $iterm disconnect
  $iterm connect [[$block findBTerm core_clk] getNet]
  puts "MHE-CLOCK injected [$victim getName]/CLK onto the core_clk port net"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

if {[info exists ::env(MHE_SPEF)] && $::env(MHE_SPEF) ne ""} {
  foreach entry $::env(MHE_SPEF) {
    lassign [split $entry =] corner file
    read_spef -corner $corner $file
  }
  puts "MHE-CLOCK parasitics spef $::env(MHE_SPEF)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "MHE-CLOCK parasitics global_routing"
} else {
  estimate_parasitics -placement
  puts "MHE-CLOCK parasitics placement"
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Late arrival of the rising clock at a vertex, in ps, for each corner
proc arrivals {vertex} {
  set found [dict create]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[string first "(clock prop)" $tag] < 0 || [lindex $tag 4] ne "^"} {
      continue
    }
    dict set found [lindex $tag 1] [list [lindex $tag 3] [expr {[$path arrival] * 1e12}]]
  }
  $paths finish
  return $found
}

# Nearest clock gate above a clock net, through buffers and inverters
set gate_of [dict create]
proc gate_above {net} {
  global gate_of
  set start [$net getName]
  if {[dict exists $gate_of $start]} {
    return [dict get $gate_of $start]
  }
  set gate "-"
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  dict set gate_of $start $gate
  return $gate
}

set table [open $::env(MHE_ARRIVALS) w]

# Register clock pins and the clock pins of the clock gates, which the
# timer does not count as registers
set sinks [sta::all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend sinks $pin
    }
  }
}

report_worst_slack -max -digits 1

set count 0
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    puts "MHE-CLOCK error no database pin for [get_full_name $pin]"
    exit 1
  }
  set inst [$iterm getInst]
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    set kind flop
  }
  set net [$iterm getNet]
  set gate [expr {$net eq "NULL" ? "-" : [gate_above $net]}]
  set times [arrivals [lindex [$pin vertices] 0]]
  set clock "-"
  set row ""
  foreach corner {slow fast} {
    if {[dict exists $times $corner]} {
      lassign [dict get $times $corner] clock time
      append row [format " %.2f" $time]
    } else {
      append row " none"
    }
  }
  set ports [expr {[dict exists $at_port $inst_name] ? [join [dict get $at_port $inst_name] ,] : "-"}]
  puts $table "sink $kind $clock$row $gate $ports [get_full_name $pin]"
  incr count
}
close $table
puts "MHE-CLOCK sinks $count"

# Optionally, the leaf of each sink: its net, the net's driver, where it
# stands, the span of the net's pins (half perimeter, um) and the clock's
# arrival at the driver's input, for scripts/clock_leaves.py
if {[info exists ::env(MHE_LEAVES)] && $::env(MHE_LEAVES) ne ""} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaves [open $::env(MHE_LEAVES) w]
  set done [dict create]
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    puts $leaves [format "sink %s %s %.2f %.2f" [get_full_name $pin] [$net getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set driver ""
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] px py
      lappend xs $px
      lappend ys $py
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$driver eq ""} {
      puts $leaves [format "net %s - - 0 0 %d %.2f none none" [$net getName] [llength [$net getITerms]] $span]
      continue
    }
    set dinst [$driver getInst]
    lassign [$dinst getLocation] dx dy
    set input " none none"
    set sta_driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $sta_driver] == 1} {
      foreach in [get_pins -quiet -of_objects [get_cells -of_objects $sta_driver] -filter "direction == input"] {
        if {[get_property $in lib_pin_name] in {A CLK}} {
          set times [arrivals [lindex [$in vertices] 0]]
          set input ""
          foreach corner {slow fast} {
            if {[dict exists $times $corner]} {
              append input [format " %.2f" [lindex [dict get $times $corner] 1]]
            } else {
              append input " none"
            }
          }
          break
        }
      }
    }
    puts $leaves [format "net %s %s %s %.2f %.2f %d %.2f%s" [$net getName] [$dinst getName] \
      [[$dinst getMaster] getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] \
      [llength [$net getITerms]] $span $input]
  }
  close $leaves
  puts "MHE-CLOCK leaves written"
}
puts "MHE-CLOCK done"
