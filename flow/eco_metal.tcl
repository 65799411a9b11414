# ----------------------------------------------------------------------
# eco_metal.tcl    Pin reconnection procedures of a metal-only ECO
# ----------------------------------------------------------------------

# An ECO's own script (eco/NAME/eco.tcl) maps its change onto spares with
# these procedures and nothing else, so that no cell is added, removed,
# moved, resized or swapped. Every net whose pins change is recorded as
# touched, and only those are routed again.
set ::mhe_eco_used    [dict create]
set ::mhe_eco_touched [dict create]
set ::mhe_eco_named   [dict create]

proc mhe_eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "eco: no instance $name"
  }
  return $inst
}

proc mhe_eco_iterm {name pin} {
  set iterm [[mhe_eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 962 "eco: $name has no pin $pin"
  }
  return $iterm
}

proc mhe_eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::mhe_eco_touched [$net getName] 1
  }
}

# A spare taken into use: dont_touch is cleared on it alone, since the
# database refuses a connection change on a dont_touch instance (ODB-0370)
proc mhe_eco_spare {name} {
  if {![string match spare_* $name]} {
    utl::error FLW 963 "eco: $name is not a spare"
  }
  set inst [mhe_eco_inst $name]
  $inst setDoNotTouch 0
  dict set ::mhe_eco_used $name [[$inst getMaster] getName]
  return $inst
}

# The net on an existing pin, by instance and pin name, since repair
# renames nets but keeps register names
proc mhe_eco_net_of {name pin} {
  set net [[mhe_eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 964 "eco: $name/$pin is on no net"
  }
  return [$net getName]
}

proc mhe_eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 965 "eco: net $name exists"
  }
  odb::dbNet_create $block $name
  return $name
}

# Moves a pin onto a net; a pin of a cell that is neither a spare in use
# nor a released cell whose input moves onto a spare's output is refused
proc mhe_eco_connect {name pin net_name} {
  set inst [mhe_eco_inst $name]
  if {[$inst isDoNotTouch]} {
    utl::error FLW 966 "eco: $name is dont_touch; take it with mhe_eco_spare first"
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 967 "eco: no net $net_name"
  }
  set iterm [mhe_eco_iterm $name $pin]
  mhe_eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  mhe_eco_touch $net
  puts "MHE-ECO connect $name/$pin to $net_name"
}

proc mhe_eco_disconnect {name pin} {
  set iterm [mhe_eco_iterm $name $pin]
  mhe_eco_touch [$iterm getNet]
  $iterm disconnect
  puts "MHE-ECO disconnect $name/$pin"
}

# A flop takes the name that the patched RTL's synthesis gives its
# register, since sign-off's rtl check pairs the final netlist's registers
# with the RTL's by name: a spare flop that becomes a new register (for
# example u_ingest/ev_count_sof_q$_SDFF_PP0_), or a released register that
# synthesis names after another signal once the RTL changes. The cell, its
# master, its place and its connections stay as they are.
proc mhe_eco_name_register {old name} {
  set inst [mhe_eco_inst $old]
  if {![[$inst getMaster] isSequential]} {
    utl::error FLW 968 "eco: $old is not a flop"
  }
  if {[string match spare_* $old] && ![dict exists $::mhe_eco_used $old]} {
    utl::error FLW 969 "eco: $old is a spare not in use; take it with mhe_eco_spare first"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 979 "eco: instance $name exists"
  }
  if {![$inst rename $name]} {
    utl::error FLW 978 "eco: $old could not be renamed $name"
  }
  dict set ::mhe_eco_named $old $name
  puts "MHE-ECO name $old $name"
  return $inst
}
