# ----------------------------------------------------------------------
# scan_replace.tcl    Swap flops for their scan twins
# ----------------------------------------------------------------------

# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of
# the same drive by odb. SE joins scan_en, and SI takes the flop's own QN
# until scan_stitch.tcl chains it. The two flops of each mhe_reset_sync
# stay plain, since no scan flop has an asynchronous path and the
# synchronizers must see the raw reset in every mode.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 931 "scan_replace.tcl: scan_en drives no net"
}

set kept     {}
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
  if {[string match $::env(MHE_RESET_SYNC_PATTERN) $name]} {
    lappend kept $name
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

# Exactly the two stages of the two reset synchronizers stay plain
if {[llength $kept] != 4} {
  utl::error FLW 934 "scan_replace.tcl: expected 4 reset synchronizer flops, kept [llength $kept]: $kept"
}
puts "scan_replace.tcl: $replaced flops replaced, kept [join $kept {, }]"
