{
  "top": "tic_icache",
  "files": [
    "build/eco/src/rtl/tic_pkg.sv",
    "build/eco/src/rtl/tic_bank_pkg.sv",
    "build/eco/src/rtl/tic_sram_tag.sv",
    "build/eco/src/rtl/tic_sram_data.sv",
    "build/eco/src/rtl/tic_clock_gate.sv",
    "build/eco/src/rtl/tic_bank_state.sv",
    "build/eco/src/rtl/tic_bank_evict.sv",
    "build/eco/src/rtl/tic_bank_lookup.sv",
    "build/eco/src/rtl/tic_bank_miss.sv",
    "build/eco/src/rtl/tic_bank_probe.sv",
    "build/eco/src/rtl/tic_fill_entry.sv",
    "build/eco/src/rtl/tic_fill_match.sv",
    "build/eco/src/rtl/tic_fill_buffer.sv",
    "build/eco/src/rtl/tic_fill_write.sv",
    "build/eco/src/rtl/tic_bank.sv",
    "build/eco/src/rtl/tic_config.sv",
    "build/eco/src/rtl/tic_credit.sv",
    "build/eco/src/rtl/tic_fill_column.sv",
    "build/eco/src/rtl/tic_fill_port.sv",
    "build/eco/src/rtl/tic_miss_arbiter.sv",
    "build/eco/src/rtl/tic_miss_column.sv",
    "build/eco/src/rtl/tic_request_column.sv",
    "build/eco/src/rtl/tic_request_steer.sv",
    "build/eco/src/rtl/tic_reset_distribution.sv",
    "build/eco/src/rtl/tic_reset_sync.sv",
    "build/eco/src/rtl/tic_response.sv",
    "build/eco/src/rtl/tic_return_column.sv",
    "build/eco/src/rtl/tic_return_reduce.sv",
    "build/eco/src/rtl/tic_scan_lockup.sv",
    "build/eco/src/rtl/tic_snoop_queue.sv",
    "build/eco/src/rtl/tic_snoop_table.sv",
    "build/eco/src/rtl/tic_icache.sv"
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
      "build/eco/src/tb/tic_icache_tb_pkg.sv",
      "build/eco/src/tb/tic_icache_tb.sv"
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
  "model": "build/eco/src/model/tic_model.py",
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
