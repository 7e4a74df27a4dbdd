{
  "top": "fec_channel",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/tinymt32.sv",
    "rtl/coef_gen.sv",
    "rtl/symbol_align.sv",
    "rtl/mac_array.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/bank_collar.sv",
    "rtl/input_buffer.sv",
    "rtl/out_stream.sv",
    "rtl/window_ctrl.sv",
    "rtl/fec_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fec_channel_tb",
    "files": [
      "tb/lanier_fec_tb_pkg.sv",
      "tb/fec_channel_tb_pkg.sv",
      "tb/fec_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": {
      "test=workload": "+test=workload",
      "test=latency": "+test=latency",
      "test=ratios": "+test=ratios",
      "test=lengths": "+test=lengths",
      "test=clears": "+test=clears",
      "test=short_groups": "+test=short_groups",
      "test=enable": "+test=enable",
      "test=stalls": "+test=stalls",
      "test=mbist": "+test=mbist",
      "test=resets": "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "test=random": "+test=random",
      "test=random,seed=2": "+test=random +seed=2"
    },
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/channel.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fec_channel/config.tcl",
    "sdc": [
      "constraints/fec_channel.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
