# ----------------------------------------------------------------------
# sta.tcl    Pre-placement timing of the MAC units at SS
# ----------------------------------------------------------------------

set build build/mac/synth
foreach lib [glob build/mac/lib/*.lib] {
  read_liberty $lib
}
read_liberty [glob $env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

foreach top {mhe_mac_lane mhe_mac_group mhe_rowform mhe_convert mhe_nmq} {
  read_verilog $build/$top.v
  link_design $top

  # The kit's libraries are in ps and fF. Inputs come from flops in the
  # neighbouring unit, outputs go to flops.
  create_clock -name core_clk -period 1111 [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_input_delay 100 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 100 -clock core_clk [all_outputs]
  set_load 2 [all_outputs]

  puts "== $top"
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format end -group_path_count 1
  report_wns
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -fields {fanout} -digits 3
}
