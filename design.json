{
  "top": "ogma_llr",
  "files": [
    "rtl/ogma_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/csr_apb.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/retry_buffer.sv",
    "rtl/rx_lane.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sync_bit.sv",
    "rtl/tx_lane.sv",
    "rtl/tx_striper.sv",
    "rtl/window_bank.sv",
    "rtl/window_manager.sv",
    "rtl/wm_control_build.sv",
    "rtl/wm_drain.sv",
    "rtl/wm_highest.sv",
    "rtl/wm_link_control.sv",
    "rtl/wm_replay_picker.sv",
    "rtl/wm_ring_first.sv",
    "rtl/wm_rx_lane.sv",
    "rtl/wm_sender.sv",
    "rtl/wm_seq_lane.sv",
    "rtl/ogma_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[4]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[5]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[6]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[7]",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ogma_llr_tb",
    "files": [
      "tb/ogma_ref_pkg.sv",
      "tb/ogma_llr_model.sv",
      "tb/ogma_bench_env.sv",
      "tb/ogma_llr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=stall",
      "+test=resets",
      "+test=apb",
      "+test=corners",
      "+test=testmode",
      "+test=missedinit",
      "+test=windowtop",
      "+test=skipmarks",
      "+test=lostrange"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ogma_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}