// ----------------------------------------------------------------------
// files.f    RTL source list in compile order
// ----------------------------------------------------------------------

rtl/mhe_sync.sv
rtl/mhe_reset_sync.sv
rtl/mhe_clock_gate.sv
rtl/mhe_sram_256x64.sv
rtl/mhe_sram_64x256.sv
rtl/mhe_ingest.sv
rtl/mhe_point_store.sv
rtl/mhe_sequencer.sv
rtl/mhe_rowform.sv
rtl/mhe_mac_lane.sv
rtl/mhe_mac_group.sv
rtl/mhe_convert.sv
rtl/mhe_nmq.sv
rtl/mhe_fp_prefix_adder.sv
rtl/mhe_fp_add.sv
rtl/mhe_fp_mul.sv
rtl/mhe_fp_divsqrt.sv
rtl/mhe_solver_program.sv
rtl/mhe_solver.sv
rtl/mhe_solution_store.sv
rtl/mhe_output.sv
rtl/mhe_cfg_ring.sv
rtl/mhe_cfg_regs.sv
rtl/mhe_core_cfg.sv
rtl/mhe.sv
