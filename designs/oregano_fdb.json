{
  "top": "oregano_fdb",
  "files": [
    "rtl/fdb_pkg.sv",
    "rtl/fdb_top_pkg.sv",
    "rtl/fdb_aging.sv",
    "rtl/fdb_async_fifo.sv",
    "rtl/fdb_bank.sv",
    "rtl/fdb_clock_gate.sv",
    "rtl/fdb_core_regs.sv",
    "rtl/fdb_dispatch.sv",
    "rtl/fdb_ecc_check.sv",
    "rtl/fdb_ecc_encode.sv",
    "rtl/fdb_hash.sv",
    "rtl/fdb_log.sv",
    "rtl/fdb_merge.sv",
    "rtl/fdb_mirror.sv",
    "rtl/fdb_pipe.sv",
    "rtl/fdb_reset_sync.sv",
    "rtl/fdb_reset_tree.sv",
    "rtl/fdb_ring.sv",
    "rtl/fdb_sequencer.sv",
    "rtl/fdb_sram_256x128.sv",
    "rtl/fdb_sync.sv",
    "rtl/oregano_fdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oregano_fdb_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_ring +seed=3",
      "+test=host_race +seed=4",
      "+test=log_overflow,replay_search +seed=5",
      "+test=ecc +seed=6",
      "+test=full_bucket +seed=7",
      "+test=new_stations +seed=8",
      "+test=filter_aging,aging_step +seed=9",
      "+test=issue_order +seed=10",
      "+test=ecc_ways +seed=11",
      "+test=restart_notice +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fdb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oregano_fdb/setup.tcl",
    "sdc": [
      "constraints/oregano_fdb.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
