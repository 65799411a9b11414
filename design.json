{
  "top": "mhe",
  "files": [
    "rtl/mhe_sync.sv",
    "rtl/mhe_reset_sync.sv",
    "rtl/mhe_clock_gate.sv",
    "rtl/mhe_sram_256x64.sv",
    "rtl/mhe_sram_64x256.sv",
    "rtl/mhe_ingest.sv",
    "rtl/mhe_point_store.sv",
    "rtl/mhe_sequencer.sv",
    "rtl/mhe_rowform.sv",
    "rtl/mhe_mac_lane.sv",
    "rtl/mhe_mac_group.sv",
    "rtl/mhe_convert.sv",
    "rtl/mhe_nmq.sv",
    "rtl/mhe_fp_prefix_adder.sv",
    "rtl/mhe_fp_add.sv",
    "rtl/mhe_fp_mul.sv",
    "rtl/mhe_fp_divsqrt.sv",
    "rtl/mhe_solver_program.sv",
    "rtl/mhe_solver.sv",
    "rtl/mhe_solution_store.sv",
    "rtl/mhe_output.sv",
    "rtl/mhe_cfg_ring.sv",
    "rtl/mhe_cfg_regs.sv",
    "rtl/mhe_core_cfg.sv",
    "rtl/mhe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mhe_tb",
    "files": ["tb/mhe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=ring +seed=2",
      "+test=limits +seed=3",
      "+test=empty",
      "+test=core_reset +seed=4",
      "+test=cfg_reset +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mhe_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mhe_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
