{
  "top": "jota_cpc",
  "files": [
    "rtl/cpc_pkg.sv",
    "rtl/cpc_clock_gate.sv",
    "rtl/cpc_sync.sv",
    "rtl/cpc_reset_sync.sv",
    "rtl/cpc_map_ram.sv",
    "rtl/cpc_drain_ram.sv",
    "rtl/cpc_drain_buffer.sv",
    "rtl/cpc_host_port.sv",
    "rtl/cpc_l2_port.sv",
    "rtl/cpc_regs.sv",
    "rtl/cpc_reg_cdc.sv",
    "rtl/cpc_map_bank.sv",
    "rtl/cpc_map.sv",
    "rtl/cpc_txn_table.sv",
    "rtl/cpc_scope_walker.sv",
    "rtl/cpc_host_engine.sv",
    "rtl/cpc_l2_engine.sv",
    "rtl/jota_cpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jota_cpc_tb",
    "files": [
      "tb/jota_cpc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=snoop",
      "+test=review_ordinary",
      "+test=review_limits",
      "+test=limits",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=cases",
      "+test=review_second",
      "+test=random +seed=1 +cycles=12000",
      "+test=random +seed=2 +cycles=20000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cpc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snoop_response_cycles",
    "claimed": 6
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Memory Hierarchy and Network Design Tradeoffs for Clustered Processors"
    ]
  }
}