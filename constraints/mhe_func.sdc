# ----------------------------------------------------------------------
# mhe_func.sdc    Functional-mode constraints of the mhe block
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical-only and serves both corners, so the
# macros get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

if {![info exists ::env(MHE_SCAN_EN_FREE)]} {
  # Functional mode: scan_en is held low at the block's pin.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 3 [get_ports {pt_ready cfg_out_valid cfg_out_data[*] scan_out[*]}]
set_load 5 [get_ports {hom_valid hom_data[*]}]

# ----------------------------------------------------------------------
# Point input, core_clk
# ----------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 440 [get_ports {pt_valid pt_sof pt_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {pt_valid pt_sof pt_data[*]}]
set_output_delay {*}$core_outside -max 440 [get_ports pt_ready]
set_output_delay {*}$core_outside -min 0   [get_ports pt_ready]

# ----------------------------------------------------------------------
# Homography output, core_clk
# ----------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 555 [get_ports hom_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports hom_ready]
set_output_delay {*}$core_outside -max 555 [get_ports {hom_valid hom_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {hom_valid hom_data[*]}]

# ----------------------------------------------------------------------
# Configuration ring, cfg_clk
# ----------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_outside -max 2250 [get_ports {cfg_in_valid cfg_in_data[*]}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {cfg_in_valid cfg_in_data[*]}]
set_output_delay {*}$cfg_outside -max 2250 [get_ports {cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {cfg_out_valid cfg_out_data[*]}]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Chains 0 to 13 shift on core_clk and 14 to 15 on cfg_clk. The chain
# ports get 20% of the core_clk period on either clock, which in this mode
# only keeps the last flop's output path and the first flop's SI path
# short.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set cfg_scan_in  {scan_in[14] scan_in[15]}
set cfg_scan_out {scan_out[14] scan_out[15]}

set_input_delay  {*}$core_outside -max 222  [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 222  [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$cfg_outside  -max 222  [get_ports $cfg_scan_in]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports $cfg_scan_in]
set_output_delay {*}$cfg_outside  -max 222  [get_ports $cfg_scan_out]
set_output_delay {*}$cfg_outside  -min 0    [get_ports $cfg_scan_out]

if {[info exists ::env(MHE_SCAN_EN_FREE)]} {
  # Implementation only: scan_en switches between shift and capture with
  # the clocks stopped, so its tree is bounded at 20% of the shift period
  # and needs no hold check. The zero input delay gives the bound a start.
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  set_max_delay 2000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both reset pins are asynchronous and enter only two-stage
# mhe_reset_sync instances. core_rst_n, which also reaches the cfg_clk
# synchronizer of the core reset, is bounded by one core_clk period, and
# cfg_rst_n by one cfg_clk period, with no hold check. The zero input
# delay only gives each bound a start, since the timer leaves paths from
# an undelayed input untimed, and the bound replaces the clocked check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk  [get_ports cfg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# ----------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------

# Requests, acknowledges and the core reset cross by the first stage of a
# two-stage mhe_sync. The first stages on each side are bounded by one
# period of their own clock, without hold, which keeps the crossing
# shorter than one receiving cycle.
set sync_first [get_pins -hierarchical */u_*_sync/sync_meta_q*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to $sync_first
set_false_path -hold -from [get_clocks cfg_clk] -to $sync_first
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first
set_false_path -hold -from [get_clocks core_clk] -to $sync_first

# The staging set is held from before the commit request rises until the
# acknowledge returns, and the core samples it only after the request
# has passed its synchronizer, so the active registers are a qualified
# endpoint bounded by one core_clk period.
set active_set [get_pins -hierarchical {u_core_cfg/act_*/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to $active_set
set_false_path -hold -from [get_clocks cfg_clk] -to $active_set

# The status word is held while its request is high and for 16 core_clk
# cycles after a core reset, and the cfg side samples it only after the
# request has passed its synchronizer, so the frame count and error
# registers are a qualified endpoint bounded by one cfg_clk period.
set status_set [get_pins -hierarchical {u_cfg_regs/frame_count_q*/D u_cfg_regs/errors_q*/D}]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to $status_set
set_false_path -hold -from [get_clocks core_clk] -to $status_set
