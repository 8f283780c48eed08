{
  "top": "vcp_chip",
  "files": [
    "build/vcp_chip/bist_edges/src/rtl/vcp_pkg.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_sync.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_clock_gate.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_clock_mux.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_test_mux.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_sram_prog.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_sram_var.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_sram_ref.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_reset_sync.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_clock_ctrl.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_spi_slave.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_host_if.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_sequencer.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_mbist_collar.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_lane_multiplier.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_lane.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_signature.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_checker.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_vital_out.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_mbist.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_core.sv",
    "build/vcp_chip/bist_edges/src/rtl/vcp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.45,
      "target_ns": 7.45
    },
    {
      "port": "spi_sck",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "tck",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vcp_tb",
    "files": [
      "build/vcp_chip/bist_edges/src/tb/vcp_output_monitor.sv",
      "build/vcp_chip/bist_edges/src/tb/vcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fault_latency",
      "+test=reset_single",
      "+test=reset_transfer",
      "+test=reset_random +verilator+rand+reset+2",
      "+test=stale",
      "+test=review",
      "+test=wrap",
      "+test=missed_run",
      "+test=hazard",
      "+test=mbist",
      "+test=sharing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vcp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vcp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
