{
  "top": "avu",
  "files": ["rtl/avu_sync.sv", "rtl/avu_reset_sync.sv", "rtl/avu_clock_gate.sv", "rtl/avu_sram_512x32.sv", "rtl/avu_cluster.sv", "rtl/avu.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {"top": "avu_tb", "files": ["tb/avu_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/avu_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/avu_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
