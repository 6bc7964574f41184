{
  "top": "fathom_smb",
  "files": [
    "rtl/smb_pkg.sv",
    "rtl/fathom_smb.sv",
    "rtl/smb_clock_mux.sv",
    "rtl/smb_core_regs.sv",
    "rtl/smb_distributor.sv",
    "rtl/smb_distributor_rank.sv",
    "rtl/smb_input_stage.sv",
    "rtl/smb_merger.sv",
    "rtl/smb_offset_sum.sv",
    "rtl/smb_pll_wrap.sv",
    "rtl/smb_regs.sv",
    "rtl/smb_sync2.sv",
    "rtl/smb_lane_pair.sv",
    "rtl/smb_lane.sv",
    "rtl/smb_lane_input_buffer.sv",
    "rtl/smb_lane_insert.sv",
    "rtl/smb_lane_free_list.sv",
    "rtl/smb_lane_walker.sv",
    "rtl/smb_lane_count.sv",
    "rtl/smb_lane_staging.sv",
    "rtl/smb_chain_stage.sv",
    "rtl/smb_chain_fifo.sv",
    "rtl/smb_clock_gate.sv",
    "rtl/smb_reset_sync.sv",
    "rtl/smb_sram_256x64.sv",
    "rtl/smb_sram_128x64.sv",
    "rtl/smb_sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "sys_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fathom_smb_tb",
    "files": [
      "tb/smb_ref_model.sv",
      "tb/fathom_smb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=shuffled +seed=2",
      "+test=same_row +seed=3",
      "+test=overflow +seed=4",
      "+test=reuse +seed=11",
      "+test=backpressure +seed=5",
      "+test=windows +seed=6",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_axi +seed=9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2",
      "+test=drops_clear +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/smb_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "smb_pll",
    "smb_lane_pair"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_insert_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
