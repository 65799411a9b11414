# ----------------------------------------------------------------------
# sta.tcl    Unplaced stage timing of one MAC unit at SS
# ----------------------------------------------------------------------

set lanes [expr {[info exists ::env(MAC_LANES)] ? $::env(MAC_LANES) : 6}]
set build build/mac/synth_$lanes
set top   $::env(TOP)
set lef   $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/fakeram7_64x256.lef
foreach lib [glob build/mac/lib/*.lib] {
  read_liberty $lib
}
read_liberty [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
read_verilog $build/$top.v
link_design $top

# Library time unit is the picosecond. Inputs come from flops in the
# neighbouring unit and outputs go to flops.
set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 1111}]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 100 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock core_clk [all_outputs]
set_load 2 [all_outputs]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Fanout buffering without placement, so wires are ideal
set_max_fanout 16 [current_design]
set_max_transition 160 [current_design]
repair_design

puts "== $top"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -format end
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {fanout slew} -digits 1
report_wns
report_design_area

# Worst path to chosen flops, for example TO=ev_range_q*
if {[info exists ::env(TO)]} {
  report_checks -path_delay max -to [get_pins -of_objects [get_cells $::env(TO)] -filter "direction == input"] \
    -fields {fanout slew} -digits 1
}
