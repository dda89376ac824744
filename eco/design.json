{
  "top": "nqs",
  "files": [
    "build/nqs_eco/rtl/nqs_pkg.sv",
    "build/nqs_eco/rtl/nqs.sv",
    "build/nqs_eco/rtl/nqs_async_fifo.sv",
    "build/nqs_eco/rtl/nqs_bank.sv",
    "build/nqs_eco/rtl/nqs_capsule.sv",
    "build/nqs_eco/rtl/nqs_clock_div.sv",
    "build/nqs_eco/rtl/nqs_clock_gate.sv",
    "build/nqs_eco/rtl/nqs_clock_mux.sv",
    "build/nqs_eco/rtl/nqs_clocks.sv",
    "build/nqs_eco/rtl/nqs_cpl.sv",
    "build/nqs_eco/rtl/nqs_ddr_out.sv",
    "build/nqs_eco/rtl/nqs_handshake_sync.sv",
    "build/nqs_eco/rtl/nqs_reset_handshake.sv",
    "build/nqs_eco/rtl/nqs_reset_sync.sv",
    "build/nqs_eco/rtl/nqs_ring.sv",
    "build/nqs_eco/rtl/nqs_rx_lane.sv",
    "build/nqs_eco/rtl/nqs_sched.sv",
    "build/nqs_eco/rtl/nqs_sram_256x128.sv",
    "build/nqs_eco/rtl/nqs_sram_256x256.sv",
    "build/nqs_eco/rtl/nqs_sram_256x64.sv",
    "build/nqs_eco/rtl/nqs_sync.sv",
    "build/nqs_eco/rtl/nqs_tx_lane.sv",
    "build/nqs_eco/rtl/nqs_wdata.sv",
    "build/nqs_eco/rtl/nqs_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ring_clk",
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
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nqs_tb",
    "files": [
      "tb/nqs_tb_pkg.sv",
      "tb/nqs_tb_io_pkg.sv",
      "tb/nqs_tb_host.sv",
      "tb/nqs_tb_io_lane.sv",
      "tb/nqs_tb_ring.sv",
      "tb/nqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=inline",
      "+test=bad_capsule",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=ring",
      "+test=port_stall",
      "+test=exhaust",
      "+test=bank_skew",
      "+test=stale_head",
      "+test=remap_race",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nqs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
