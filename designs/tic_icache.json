{
  "top": "tic_icache",
  "files": [
    "rtl/tic_pkg.sv",
    "rtl/tic_bank_pkg.sv",
    "rtl/tic_sram_tag.sv",
    "rtl/tic_sram_data.sv",
    "rtl/tic_clock_gate.sv",
    "rtl/tic_bank_state.sv",
    "rtl/tic_bank_evict.sv",
    "rtl/tic_bank_lookup.sv",
    "rtl/tic_bank_miss.sv",
    "rtl/tic_bank_probe.sv",
    "rtl/tic_fill_entry.sv",
    "rtl/tic_fill_match.sv",
    "rtl/tic_fill_buffer.sv",
    "rtl/tic_fill_write.sv",
    "rtl/tic_bank.sv",
    "rtl/tic_config.sv",
    "rtl/tic_credit.sv",
    "rtl/tic_fill_column.sv",
    "rtl/tic_fill_port.sv",
    "rtl/tic_miss_arbiter.sv",
    "rtl/tic_miss_column.sv",
    "rtl/tic_request_column.sv",
    "rtl/tic_request_steer.sv",
    "rtl/tic_reset_distribution.sv",
    "rtl/tic_reset_sync.sv",
    "rtl/tic_response.sv",
    "rtl/tic_return_column.sv",
    "rtl/tic_return_reduce.sv",
    "rtl/tic_scan_lockup.sv",
    "rtl/tic_snoop_queue.sv",
    "rtl/tic_snoop_table.sv",
    "rtl/tic_icache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tic_icache_tb",
    "files": [
      "tb/tic_icache_tb_pkg.sv",
      "tb/tic_icache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=snoop",
      "+test=sweep",
      "+test=flush",
      "+test=synonym",
      "+test=parity",
      "+test=reset_idle",
      "+test=reset_traffic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=models"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tic_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_256x34",
    "tic_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tic_icache/config.mk",
    "sdc": [
      "constraints/tic_icache_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
