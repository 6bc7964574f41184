{
  "top": "smb_lane_pair",
  "files": [
    "rtl/smb_pkg.sv",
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
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fathom_smb_tb",
    "files": [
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
      "tb/smb_ref_model.sv",
      "tb/fathom_smb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_pair0",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=10",
      "+test=shuffled +seed=2 +period_ns=10",
      "+test=same_row +seed=3 +period_ns=10",
      "+test=overflow +seed=4 +period_ns=10",
      "+test=reuse +seed=11 +period_ns=10",
      "+test=backpressure +seed=5 +period_ns=10",
      "+test=windows +seed=6 +period_ns=10",
      "+test=registers +seed=7 +period_ns=10",
      "+test=reset_core +seed=8 +period_ns=10",
      "+test=reset_axi +seed=9 +period_ns=10",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +period_ns=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/smb_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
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
