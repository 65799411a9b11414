# ----------------------------------------------------------------------
# eco_apply.tcl    Apply an ECO's pin changes to the base
# ----------------------------------------------------------------------

read_db $::env(MHE_ECO_BASE_ODB)
source $::env(MHE_FLOW)/eco_metal.tcl
source $::env(MHE_ECO_SCRIPT)

set block [ord::get_db_block]
if {[dict size $::mhe_eco_used] == 0 || [dict size $::mhe_eco_touched] == 0} {
  utl::error FLW 972 "eco_apply: the ECO script used no spare or touched no net"
}

# The touched nets lose their wiring and are routed again alone
set stream [open $::env(MHE_ECO_NETS) w]
dict for {name flag} $::mhe_eco_touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $stream $name
}
close $stream

set stream [open $::env(MHE_ECO_USED) w]
dict for {name master} $::mhe_eco_used {
  puts $stream "$name $master"
}
close $stream

set stream [open $::env(MHE_ECO_NAMED) w]
dict for {old name} $::mhe_eco_named {
  puts $stream "$old $name"
}
close $stream

write_def $::env(MHE_ECO_DEF)
puts "MHE-ECO-APPLY [dict size $::mhe_eco_used] spares used, [dict size $::mhe_eco_touched] nets touched"
puts "MHE-ECO-APPLY done"
