{
  "top": "ddic",
  "files": [
    "rtl/ddic_pkg.sv",
    "rtl/bank_arb.sv",
    "rtl/bank_slice.sv",
    "rtl/blk_dec.sv",
    "rtl/blk_enc.sv",
    "rtl/blk_enc_lane.sv",
    "rtl/blk_enc_palette.sv",
    "rtl/blk_gather.sv",
    "rtl/blk_gather_jobs.sv",
    "rtl/cdc_word.sv",
    "rtl/cg_cell.sv",
    "rtl/ddic.sv",
    "rtl/ddic_core.sv",
    "rtl/link_rx.sv",
    "rtl/mbist.sv",
    "rtl/pad_in.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pix_fifo.sv",
    "rtl/pkt.sv",
    "rtl/refresh.sv",
    "rtl/ring.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_line.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.574,
      "target_ns": 11.574
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddic_tb",
    "files": [
      "tb/ddic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=bist",
      "+test=windows",
      "+test=errors",
      "+test=resets",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddic_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
