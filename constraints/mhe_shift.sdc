# ----------------------------------------------------------------------
# mhe_shift.sdc    Scan-shift constraints of the mhe block
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives both clocks at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 150 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk cfg_clk}]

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

# Shift mode: scan_en is held high at the block's pin, so every flop
# takes SI and every clock gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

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

# Chains 0 to 13 shift on core_clk and 14 to 15 on cfg_clk. The tester
# gets 20% of the shift period on each side of the block.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set cfg_scan_in  {scan_in[14] scan_in[15]}
set cfg_scan_out {scan_out[14] scan_out[15]}

set_input_delay  {*}$core_outside -max 2000 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$cfg_outside  -max 2000 [get_ports $cfg_scan_in]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports $cfg_scan_in]
set_output_delay {*}$cfg_outside  -max 2000 [get_ports $cfg_scan_out]
set_output_delay {*}$cfg_outside  -min 0    [get_ports $cfg_scan_out]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both reset pins are asynchronous and enter only two-stage
# mhe_reset_sync instances, and keep their functional bounds with no
# hold check. The zero input delay only gives each bound a start, since
# the timer leaves paths from an undelayed input untimed, and the bound
# replaces the clocked check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk  [get_ports cfg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# ----------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------

# The functional crossings keep their functional bounds in this mode.
# Requests, acknowledges and the core reset cross by the first stage of a
# two-stage mhe_sync, bounded without hold.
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
