# ----------------------------------------------------------------------
# scan_replace.tcl    Swap flops for their scan twins
# ----------------------------------------------------------------------

# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of
# the same drive by odb. SE joins scan_en, and SI takes the flop's own QN
# until scan_stitch.tcl chains it. The two flops of each mhe_reset_sync
# stay plain, since the synchronizers must take the raw reset in every
# mode.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------

# Flops whose D a net reaches through buffers and inverters only
proc mhe_flops_behind {net} {
  set flops {}
  set frontier [list $net]
  for {set depth 0} {$depth < 3 && $frontier ne {}} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $flops
}

# The first stage takes the reset pin, the second the first stage
set kept {}
foreach port $::env(MHE_RESET_PORTS) {
  foreach first [mhe_flops_behind [[$block findBTerm $port] getNet]] {
    set second [mhe_flops_behind [[$first findITerm QN] getNet]]
    if {[llength $second] != 1} {
      utl::error FLW 934 "scan_replace.tcl: [$first getName] feeds [llength $second] flops, not one second stage"
    }
    lappend kept [$first getName] [[lindex $second 0] getName]
  }
}
if {[llength $kept] == 0} {
  utl::error FLW 935 "scan_replace.tcl: no reset synchronizer behind $::env(MHE_RESET_PORTS)"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 931 "scan_replace.tcl: scan_en drives no net"
}

set replaced 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    if {[string match DFF* $master] || [string match ASYNC* $master]} {
      utl::error FLW 932 "scan_replace.tcl: $name is a $master, which has no scan twin"
    }
    continue
  }
  if {$name in $kept} {
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    utl::error FLW 933 "scan_replace.tcl: no SDFHx${drive}_ASAP7_75t_${vt} for $name"
  }

  # Rebuild under the same name with the same connections
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect [dict get $nets QN]
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr replaced
}

puts "scan_replace.tcl: $replaced flops replaced, kept [join $kept {, }]"

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Rebuilding a flop drops its pins from the exceptions that name them,
# and an exception left without its -to pins would then cover every path
# from its clock. Drop the clock-based exceptions and read the SDC again.
foreach clock [all_clocks] {
  sta::unset_path_exceptions -from [get_clocks [get_name $clock]]
}
source $::env(MHE_SDC)
