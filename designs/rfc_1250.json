{
  "top": "rfc",
  "files": [
    "rtl/rfc.sv",
    "rtl/rfc_ahb.sv",
    "rtl/rfc_align.sv",
    "rtl/rfc_align_beat.sv",
    "rtl/rfc_align_select.sv",
    "rtl/rfc_axi.sv",
    "rtl/rfc_axi_slice.sv",
    "rtl/rfc_cfg_cross.sv",
    "rtl/rfc_clk_unit.sv",
    "rtl/rfc_clkmux.sv",
    "rtl/rfc_comp.sv",
    "rtl/rfc_comp_group.sv",
    "rtl/rfc_comp_pack.sv",
    "rtl/rfc_comp_row.sv",
    "rtl/rfc_fetch.sv",
    "rtl/rfc_fetch_units.sv",
    "rtl/rfc_hc_lru.sv",
    "rtl/rfc_hc_miss.sv",
    "rtl/rfc_hc_wbuf.sv",
    "rtl/rfc_hdr_cache.sv",
    "rtl/rfc_icg.sv",
    "rtl/rfc_issue.sv",
    "rtl/rfc_issue_lane.sv",
    "rtl/rfc_lane.sv",
    "rtl/rfc_lane_rebuild.sv",
    "rtl/rfc_lane_unpack.sv",
    "rtl/rfc_lstore.sv",
    "rtl/rfc_pbuf.sv",
    "rtl/rfc_pbuf_track.sv",
    "rtl/rfc_ram_128x64.sv",
    "rtl/rfc_ram_256x32.sv",
    "rtl/rfc_ram_256x64.sv",
    "rtl/rfc_ram_64x256.sv",
    "rtl/rfc_rbuf.sv",
    "rtl/rfc_regs.sv",
    "rtl/rfc_reset.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_rf_128x64.sv",
    "rtl/rfc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rfc_tb",
    "files": [
      "tb/rfc_tb_ref_pkg.sv",
      "tb/rfc_tb_sb_pkg.sv",
      "tb/rfc_tb_ahb.sv",
      "tb/rfc_tb_axi_mem.sv",
      "tb/rfc_tb_check.sv",
      "tb/rfc_tb_comp.sv",
      "tb/rfc_tb_fetch.sv",
      "tb/rfc_tb_hit.sv",
      "tb/rfc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=errors",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_both",
      "+test=edges",
      "+test=raw",
      "+test=flush",
      "+test=sync",
      "+test=hazards",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rfc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
