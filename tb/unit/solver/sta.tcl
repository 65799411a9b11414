# ----------------------------------------------------------------------
# sta.tcl    Unplaced stage timing of the solver at SS LVT
# ----------------------------------------------------------------------

set build build/solver
set top   [expr {[info exists ::env(TOP)] ? $::env(TOP) : "mhe_solver"}]
set lef   $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $build/lib/*.lib] {
  read_liberty $lib
}
read_liberty [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
read_verilog $build/synth/$top.v
link_design $top

# Library time unit is the picosecond
# A period below 1111 tests the margin left for wires after placement
set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 1111}]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_load 2 [all_outputs]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Fanout buffering and sizing without placement, so wires are ideal
set_max_fanout 16 [current_design]
set_max_transition 160 [current_design]
repair_design
puts "worst stage before sizing"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end
repair_timing -setup -skip_pin_swap
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 400 -endpoint_path_count 1 -format end
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {fanout slew} -digits 1
report_wns
report_design_area
