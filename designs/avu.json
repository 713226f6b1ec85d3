{
  "top": "avu",
  "files": [
    "rtl/avu_sync.sv",
    "rtl/avu_reset_sync.sv",
    "rtl/avu_clock_gate.sv",
    "rtl/avu_sram_512x32.sv",
    "rtl/avu_fma_csa.sv",
    "rtl/avu_fma_booth.sv",
    "rtl/avu_fma_adder.sv",
    "rtl/avu_fma_lzc.sv",
    "rtl/avu_fma.sv",
    "rtl/avu_accumulator_file.sv",
    "rtl/avu_lane.sv",
    "rtl/avu_cluster_control.sv",
    "rtl/avu_cluster.sv",
    "rtl/avu_reg_port.sv",
    "rtl/avu_revision_tie.sv",
    "rtl/avu_reg_file.sv",
    "rtl/avu_op_queue.sv",
    "rtl/avu_scoreboard.sv",
    "rtl/avu_sequencer.sv",
    "rtl/avu_descriptors.sv",
    "rtl/avu_addr_gen.sv",
    "rtl/avu_bank_arbiter.sv",
    "rtl/avu_delay_memory.sv",
    "rtl/avu_crossbar.sv",
    "rtl/avu_sample_in.sv",
    "rtl/avu_cluster_if.sv",
    "rtl/avu_lane_shuffle.sv",
    "rtl/avu_sample_out.sv",
    "rtl/avu_table_load.sv",
    "rtl/avu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avu_tb",
    "files": [
      "tb/avu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=table",
      "+test=backpressure",
      "+test=conflict",
      "+test=registers",
      "+test=fma",
      "+test=samples",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=1",
      "+test=corners"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/avu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "avu_cluster"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/avu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}