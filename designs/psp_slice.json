{
  "top": "psp_slice",
  "files": [
    "rtl/common/psp_pkg.sv",
    "rtl/common/psp_sync.sv",
    "rtl/common/psp_sram_256x128.sv",
    "rtl/common/psp_sram_256x34.sv",
    "rtl/slice/psp_desc_build.sv",
    "rtl/slice/psp_hdr_check.sv",
    "rtl/slice/psp_hdr_extract.sv",
    "rtl/slice/psp_hold_buffer.sv",
    "rtl/slice/psp_in_stage.sv",
    "rtl/slice/psp_key_cache.sv",
    "rtl/slice/psp_miss_tracker.sv",
    "rtl/slice/psp_pkt_queue.sv",
    "rtl/slice/psp_realign.sv",
    "rtl/slice/psp_slice.sv",
    "rtl/slice/psp_spi_hash.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psp_slice_tb",
    "files": [
      "tb/psp_crypto_pkg.sv",
      "tb/psp_pkt_pkg.sv",
      "tb/psp_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=errors +seed=3",
      "+test=misses +seed=4",
      "+test=fills +seed=5",
      "+test=rotation +seed=6",
      "+test=keyerr +seed=7",
      "+test=reset +seed=8",
      "+test=backpressure +seed=9",
      "+test=backpressure +seed=10",
      "+test=errors +seed=12",
      "+test=clear_fills +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/slice.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psp_slice/config.mk",
    "sdc": [
      "constraints/psp_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
