{
  "top": "waterfall_bsid",
  "files": [
    "rtl/waterfall_bsid_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1rw_256x128.sv",
    "rtl/sram_1rw_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/intake.sv",
    "rtl/residual_buffer.sv",
    "rtl/policy_stage.sv",
    "rtl/policy_bank.sv",
    "rtl/policy_fetch.sv",
    "rtl/stitch_lane.sv",
    "rtl/srh_builder.sv",
    "rtl/axi_slave.sv",
    "rtl/control_regs.sv",
    "rtl/waterfall_bsid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68966,
      "target_ns": 0.68966
    },
    {
      "port": "axi_clk",
      "period_ns": 1.37932,
      "target_ns": 1.37932
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waterfall_bsid_tb",
    "files": [
      "sim/fakeram_256x128.v",
      "sim/fakeram_256x64.v",
      "sim/fakeregfile_128x64.v",
      "model/waterfall_bsid_model.sv",
      "tb/waterfall_bsid_tb_pkg.sv",
      "tb/waterfall_bsid_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=drops +counters",
      "+test=stitch",
      "+test=order",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core +random_start +verilator+rand+reset+2",
      "+test=reset_axi +random_start +verilator+rand+reset+2",
      "+test=reset_both +random_start +verilator+rand+reset+2",
      "+test=reset_transfer +random_start +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/waterfall_bsid_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
