{
  "top": "psp_top",
  "files": [
    "rtl/common/psp_pkg.sv",
    "rtl/common/psp_sync.sv",
    "rtl/common/psp_reset_sync.sv",
    "rtl/common/psp_sram_256x128.sv",
    "rtl/common/psp_sram_256x34.sv",
    "rtl/common/psp_sram_128x64.sv",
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
    "rtl/slice/psp_spi_hash.sv",
    "rtl/top/psp_aes_sbox.sv",
    "rtl/top/psp_apb_regs.sv",
    "rtl/top/psp_cdc.sv",
    "rtl/top/psp_counters.sv",
    "rtl/top/psp_kdf.sv",
    "rtl/top/psp_key_bcast.sv",
    "rtl/top/psp_key_manager.sv",
    "rtl/top/psp_miss_arbiter.sv",
    "rtl/top/psp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psp_top_tb",
    "files": [
      "tb/psp_crypto_pkg.sv",
      "tb/psp_pkt_pkg.sv",
      "tb/psp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=keys",
      "+test=apb",
      "+test=rotation",
      "+test=nokey",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=sizes",
      "+test=keyerrors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top.py",
  "macros": [
    "psp_slice",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psp_top/config.mk",
    "sdc": [
      "constraints/psp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_key_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
