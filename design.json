{
  "top": "cxl_ingress",
  "files": [
    "rtl/igr_pkg.sv",
    "rtl/cxl_ingress.sv",
    "rtl/igr_clk_gate.sv",
    "rtl/igr_clk_mux.sv",
    "rtl/igr_clocks.sv",
    "rtl/igr_config.sv",
    "rtl/igr_crc16.sv",
    "rtl/igr_crc64.sv",
    "rtl/igr_credits.sv",
    "rtl/igr_fbuf_read.sv",
    "rtl/igr_fbuf_write.sv",
    "rtl/igr_framer.sv",
    "rtl/igr_iobuf_read.sv",
    "rtl/igr_iobuf_write.sv",
    "rtl/igr_iobuf_room.sv",
    "rtl/igr_ram_128x64.sv",
    "rtl/igr_ram_64x64.sv",
    "rtl/igr_rx.sv",
    "rtl/igr_steer.sv",
    "rtl/igr_sync_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lnk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_lnk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_io_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cxl_ingress_tb",
    "files": [
      "tb/macros/igr_mem_log.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/igr_tb_pkg.sv",
      "tb/cxl_ingress_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=crc",
      "+test=replay",
      "+test=linkdown",
      "+test=config",
      "+test=backpressure",
      "+test=pidswap",
      "+test=resets",
      "+test=resetmin",
      "+test=masterup",
      "+test=mixed",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cm_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
