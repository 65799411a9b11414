# ----------------------------------------------------------------------
# eco_final.tcl    ECO database and netlist from the spliced DEF
# ----------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MHE_ECO_SPLICED_DEF)

write_db  $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "MHE-ECO-FINAL done"
