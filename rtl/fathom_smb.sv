// Sparse matrix builder top level: stream path, lane pairs, registers, PLL and resets.
module fathom_smb (
  // CLOCKS AND RESETS
  input  logic         ref_clk,
  input  logic         sys_rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // NONZERO INPUT
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // PAIR OUTPUT
  output logic [255:0] m_axis_nz_tdata,
  output logic [31:0]  m_axis_nz_tkeep,
  output logic         m_axis_nz_tlast,
  output logic         m_axis_nz_tvalid,
  input  logic         m_axis_nz_tready,

  // ROW OFFSET OUTPUT
  output logic [63:0]  m_axis_offset_tdata,
  output logic [7:0]   m_axis_offset_tkeep,
  output logic         m_axis_offset_tlast,
  output logic         m_axis_offset_tvalid,
  input  logic         m_axis_offset_tready,

  output logic         core_clk_out,

  // AXI4-LITE
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  localparam int PAIRS = smb_pkg::PAIRS;

  // PLL
  logic        pll_run;
  logic        pll_reset;
  logic [7:0]  pll_mult;
  logic [3:0]  pll_ref_div;
  logic        pll_clk;
  logic        pll_lock;

  assign pll_reset = ~sys_rst_n | ~pll_run;

  smb_pll_wrap u_pll (
    .ref_clk(ref_clk),
    .reset  (pll_reset),
    .mult   (pll_mult),
    .ref_div(pll_ref_div),
    .clk_out(pll_clk),
    .lock   (pll_lock)
  );

  // CORE CLOCK
  logic core_clk;

  smb_clock_mux u_clock_mux (
    .clk_function(pll_clk),
    .clk_test    (ref_clk),
    .select      (test_mode),
    .clk_out     (core_clk)
  );

  assign core_clk_out = core_clk;

  // CORE RESET
  logic       core_async_rst_n;
  logic       core_sync_rst_n;
  logic [5:0] core_reset_count;
  logic       core_rst_n;
  logic       core_reset;

  assign core_async_rst_n = sys_rst_n & pll_lock;

  smb_reset_sync u_reset_core (
    .clk        (core_clk),
    .async_rst_n(core_async_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_sync_rst_n)
  );

  // The count restarts on the two edges that the synchronizer holds low, even if the clock stopped in reset.
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      core_reset_count <= '0;
    end else if (!core_reset_count[5]) begin
      core_reset_count <= core_reset_count + 6'd1;
    end
  end

  assign core_rst_n = (core_sync_rst_n & core_reset_count[5]) | test_mode;
  assign core_reset = ~core_rst_n;

  // RESET TREE
  logic             top_rst_n;
  logic [PAIRS-1:0] pair_rst_n;

  smb_reset_sync u_reset_top (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (top_rst_n)
  );

  smb_reset_sync u_reset_pair0 (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pair_rst_n[0])
  );

  smb_reset_sync u_reset_pair1 (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pair_rst_n[1])
  );

  smb_reset_sync u_reset_pair2 (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pair_rst_n[2])
  );

  smb_reset_sync u_reset_pair3 (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pair_rst_n[3])
  );

  smb_reset_sync u_reset_pair4 (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pair_rst_n[4])
  );

  smb_reset_sync u_reset_pair5 (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pair_rst_n[5])
  );

  smb_reset_sync u_reset_pair6 (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pair_rst_n[6])
  );

  smb_reset_sync u_reset_pair7 (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pair_rst_n[7])
  );

  // AXI RESET
  logic axi_sync_rst_n;

  smb_reset_sync u_reset_axi (
    .clk        (axi_clk),
    .async_rst_n(axi_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (axi_sync_rst_n)
  );

  // INPUT STAGE
  logic         stage_valid;
  logic         stage_ready;
  logic [255:0] stage_data;
  logic [3:0]   stage_present;
  logic         stage_last;
  logic [15:0]  lane_done;
  logic [15:0]  lane_drop;
  logic [15:0]  lane_credit;
  logic         window_taken;

  smb_input_stage u_input_stage (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .out_valid    (stage_valid),
    .out_ready    (stage_ready),
    .out_data     (stage_data),
    .out_present  (stage_present),
    .out_last     (stage_last),
    .lane_done    (lane_done),
    .window_taken (window_taken),
    .test_mode    (test_mode)
  );

  // DISTRIBUTOR
  logic [3:0]   ins_valid;
  logic [255:0] ins_data;
  logic         ins_last;

  smb_distributor u_distributor (
    .clk       (core_clk),
    .rst_n     (top_rst_n),
    .in_valid  (stage_valid),
    .in_ready  (stage_ready),
    .in_data   (stage_data),
    .in_present(stage_present),
    .in_last   (stage_last),
    .ins_valid (ins_valid),
    .ins_data  (ins_data),
    .ins_last  (ins_last),
    .crd_return(lane_credit),
    .test_mode (test_mode)
  );

  // LANE PAIRS
  // Link p joins u_pair(p-1) to u_pair(p), and link 0 is the idle start of both chains.
  logic         chain_valid [PAIRS+1];
  logic         chain_ready [PAIRS+1];
  logic [255:0] chain_data  [PAIRS+1];
  logic [2:0]   chain_count [PAIRS+1];
  logic [3:0]   chain_eog   [PAIRS+1];
  logic [7:0]   chain_empty [PAIRS+1];
  logic         cnt_valid   [PAIRS+1];
  logic         cnt_ready   [PAIRS+1];
  logic [21:0]  cnt_data    [PAIRS+1];

  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = '0;
  assign chain_count[0] = '0;
  assign chain_eog[0] = '0;
  assign chain_empty[0] = '0;
  assign cnt_valid[0] = 1'b0;
  assign cnt_data[0] = '0;

  smb_lane_pair u_pair0 (
    .clk            (core_clk),
    .rst_n          (pair_rst_n[0]),
    .pair_index     (3'd0),
    .ins_valid      (ins_valid),
    .ins_data       (ins_data),
    .ins_last       (ins_last),
    .crd_return     (lane_credit[1:0]),
    .sts_done       (lane_done[1:0]),
    .sts_drop       (lane_drop[1:0]),
    .chain_in_valid (chain_valid[0]),
    .chain_in_ready (chain_ready[0]),
    .chain_in_data  (chain_data[0]),
    .chain_in_count (chain_count[0]),
    .chain_in_eog   (chain_eog[0]),
    .chain_in_empty (chain_empty[0]),
    .chain_out_valid(chain_valid[1]),
    .chain_out_ready(chain_ready[1]),
    .chain_out_data (chain_data[1]),
    .chain_out_count(chain_count[1]),
    .chain_out_eog  (chain_eog[1]),
    .chain_out_empty(chain_empty[1]),
    .cnt_in_valid   (cnt_valid[0]),
    .cnt_in_ready   (cnt_ready[0]),
    .cnt_in_data    (cnt_data[0]),
    .cnt_out_valid  (cnt_valid[1]),
    .cnt_out_ready  (cnt_ready[1]),
    .cnt_out_data   (cnt_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  smb_lane_pair u_pair1 (
    .clk            (core_clk),
    .rst_n          (pair_rst_n[1]),
    .pair_index     (3'd1),
    .ins_valid      (ins_valid),
    .ins_data       (ins_data),
    .ins_last       (ins_last),
    .crd_return     (lane_credit[3:2]),
    .sts_done       (lane_done[3:2]),
    .sts_drop       (lane_drop[3:2]),
    .chain_in_valid (chain_valid[1]),
    .chain_in_ready (chain_ready[1]),
    .chain_in_data  (chain_data[1]),
    .chain_in_count (chain_count[1]),
    .chain_in_eog   (chain_eog[1]),
    .chain_in_empty (chain_empty[1]),
    .chain_out_valid(chain_valid[2]),
    .chain_out_ready(chain_ready[2]),
    .chain_out_data (chain_data[2]),
    .chain_out_count(chain_count[2]),
    .chain_out_eog  (chain_eog[2]),
    .chain_out_empty(chain_empty[2]),
    .cnt_in_valid   (cnt_valid[1]),
    .cnt_in_ready   (cnt_ready[1]),
    .cnt_in_data    (cnt_data[1]),
    .cnt_out_valid  (cnt_valid[2]),
    .cnt_out_ready  (cnt_ready[2]),
    .cnt_out_data   (cnt_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  smb_lane_pair u_pair2 (
    .clk            (core_clk),
    .rst_n          (pair_rst_n[2]),
    .pair_index     (3'd2),
    .ins_valid      (ins_valid),
    .ins_data       (ins_data),
    .ins_last       (ins_last),
    .crd_return     (lane_credit[5:4]),
    .sts_done       (lane_done[5:4]),
    .sts_drop       (lane_drop[5:4]),
    .chain_in_valid (chain_valid[2]),
    .chain_in_ready (chain_ready[2]),
    .chain_in_data  (chain_data[2]),
    .chain_in_count (chain_count[2]),
    .chain_in_eog   (chain_eog[2]),
    .chain_in_empty (chain_empty[2]),
    .chain_out_valid(chain_valid[3]),
    .chain_out_ready(chain_ready[3]),
    .chain_out_data (chain_data[3]),
    .chain_out_count(chain_count[3]),
    .chain_out_eog  (chain_eog[3]),
    .chain_out_empty(chain_empty[3]),
    .cnt_in_valid   (cnt_valid[2]),
    .cnt_in_ready   (cnt_ready[2]),
    .cnt_in_data    (cnt_data[2]),
    .cnt_out_valid  (cnt_valid[3]),
    .cnt_out_ready  (cnt_ready[3]),
    .cnt_out_data   (cnt_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  smb_lane_pair u_pair3 (
    .clk            (core_clk),
    .rst_n          (pair_rst_n[3]),
    .pair_index     (3'd3),
    .ins_valid      (ins_valid),
    .ins_data       (ins_data),
    .ins_last       (ins_last),
    .crd_return     (lane_credit[7:6]),
    .sts_done       (lane_done[7:6]),
    .sts_drop       (lane_drop[7:6]),
    .chain_in_valid (chain_valid[3]),
    .chain_in_ready (chain_ready[3]),
    .chain_in_data  (chain_data[3]),
    .chain_in_count (chain_count[3]),
    .chain_in_eog   (chain_eog[3]),
    .chain_in_empty (chain_empty[3]),
    .chain_out_valid(chain_valid[4]),
    .chain_out_ready(chain_ready[4]),
    .chain_out_data (chain_data[4]),
    .chain_out_count(chain_count[4]),
    .chain_out_eog  (chain_eog[4]),
    .chain_out_empty(chain_empty[4]),
    .cnt_in_valid   (cnt_valid[3]),
    .cnt_in_ready   (cnt_ready[3]),
    .cnt_in_data    (cnt_data[3]),
    .cnt_out_valid  (cnt_valid[4]),
    .cnt_out_ready  (cnt_ready[4]),
    .cnt_out_data   (cnt_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  smb_lane_pair u_pair4 (
    .clk            (core_clk),
    .rst_n          (pair_rst_n[4]),
    .pair_index     (3'd4),
    .ins_valid      (ins_valid),
    .ins_data       (ins_data),
    .ins_last       (ins_last),
    .crd_return     (lane_credit[9:8]),
    .sts_done       (lane_done[9:8]),
    .sts_drop       (lane_drop[9:8]),
    .chain_in_valid (chain_valid[4]),
    .chain_in_ready (chain_ready[4]),
    .chain_in_data  (chain_data[4]),
    .chain_in_count (chain_count[4]),
    .chain_in_eog   (chain_eog[4]),
    .chain_in_empty (chain_empty[4]),
    .chain_out_valid(chain_valid[5]),
    .chain_out_ready(chain_ready[5]),
    .chain_out_data (chain_data[5]),
    .chain_out_count(chain_count[5]),
    .chain_out_eog  (chain_eog[5]),
    .chain_out_empty(chain_empty[5]),
    .cnt_in_valid   (cnt_valid[4]),
    .cnt_in_ready   (cnt_ready[4]),
    .cnt_in_data    (cnt_data[4]),
    .cnt_out_valid  (cnt_valid[5]),
    .cnt_out_ready  (cnt_ready[5]),
    .cnt_out_data   (cnt_data[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  smb_lane_pair u_pair5 (
    .clk            (core_clk),
    .rst_n          (pair_rst_n[5]),
    .pair_index     (3'd5),
    .ins_valid      (ins_valid),
    .ins_data       (ins_data),
    .ins_last       (ins_last),
    .crd_return     (lane_credit[11:10]),
    .sts_done       (lane_done[11:10]),
    .sts_drop       (lane_drop[11:10]),
    .chain_in_valid (chain_valid[5]),
    .chain_in_ready (chain_ready[5]),
    .chain_in_data  (chain_data[5]),
    .chain_in_count (chain_count[5]),
    .chain_in_eog   (chain_eog[5]),
    .chain_in_empty (chain_empty[5]),
    .chain_out_valid(chain_valid[6]),
    .chain_out_ready(chain_ready[6]),
    .chain_out_data (chain_data[6]),
    .chain_out_count(chain_count[6]),
    .chain_out_eog  (chain_eog[6]),
    .chain_out_empty(chain_empty[6]),
    .cnt_in_valid   (cnt_valid[5]),
    .cnt_in_ready   (cnt_ready[5]),
    .cnt_in_data    (cnt_data[5]),
    .cnt_out_valid  (cnt_valid[6]),
    .cnt_out_ready  (cnt_ready[6]),
    .cnt_out_data   (cnt_data[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  smb_lane_pair u_pair6 (
    .clk            (core_clk),
    .rst_n          (pair_rst_n[6]),
    .pair_index     (3'd6),
    .ins_valid      (ins_valid),
    .ins_data       (ins_data),
    .ins_last       (ins_last),
    .crd_return     (lane_credit[13:12]),
    .sts_done       (lane_done[13:12]),
    .sts_drop       (lane_drop[13:12]),
    .chain_in_valid (chain_valid[6]),
    .chain_in_ready (chain_ready[6]),
    .chain_in_data  (chain_data[6]),
    .chain_in_count (chain_count[6]),
    .chain_in_eog   (chain_eog[6]),
    .chain_in_empty (chain_empty[6]),
    .chain_out_valid(chain_valid[7]),
    .chain_out_ready(chain_ready[7]),
    .chain_out_data (chain_data[7]),
    .chain_out_count(chain_count[7]),
    .chain_out_eog  (chain_eog[7]),
    .chain_out_empty(chain_empty[7]),
    .cnt_in_valid   (cnt_valid[6]),
    .cnt_in_ready   (cnt_ready[6]),
    .cnt_in_data    (cnt_data[6]),
    .cnt_out_valid  (cnt_valid[7]),
    .cnt_out_ready  (cnt_ready[7]),
    .cnt_out_data   (cnt_data[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  smb_lane_pair u_pair7 (
    .clk            (core_clk),
    .rst_n          (pair_rst_n[7]),
    .pair_index     (3'd7),
    .ins_valid      (ins_valid),
    .ins_data       (ins_data),
    .ins_last       (ins_last),
    .crd_return     (lane_credit[15:14]),
    .sts_done       (lane_done[15:14]),
    .sts_drop       (lane_drop[15:14]),
    .chain_in_valid (chain_valid[7]),
    .chain_in_ready (chain_ready[7]),
    .chain_in_data  (chain_data[7]),
    .chain_in_count (chain_count[7]),
    .chain_in_eog   (chain_eog[7]),
    .chain_in_empty (chain_empty[7]),
    .chain_out_valid(chain_valid[8]),
    .chain_out_ready(chain_ready[8]),
    .chain_out_data (chain_data[8]),
    .chain_out_count(chain_count[8]),
    .chain_out_eog  (chain_eog[8]),
    .chain_out_empty(chain_empty[8]),
    .cnt_in_valid   (cnt_valid[7]),
    .cnt_in_ready   (cnt_ready[7]),
    .cnt_in_data    (cnt_data[7]),
    .cnt_out_valid  (cnt_valid[8]),
    .cnt_out_ready  (cnt_ready[8]),
    .cnt_out_data   (cnt_data[8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // OUTPUT STREAMS
  smb_merger u_merger (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .chain_in_valid  (chain_valid[PAIRS]),
    .chain_in_ready  (chain_ready[PAIRS]),
    .chain_in_data   (chain_data[PAIRS]),
    .chain_in_count  (chain_count[PAIRS]),
    .chain_in_eog    (chain_eog[PAIRS]),
    .chain_in_empty  (chain_empty[PAIRS]),
    .tail_in_ready   ({chain_ready[PAIRS-2], chain_ready[PAIRS-1]}),
    .m_axis_nz_tdata (m_axis_nz_tdata),
    .m_axis_nz_tkeep (m_axis_nz_tkeep),
    .m_axis_nz_tlast (m_axis_nz_tlast),
    .m_axis_nz_tvalid(m_axis_nz_tvalid),
    .m_axis_nz_tready(m_axis_nz_tready)
  );

  smb_offset_sum u_offset_sum (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .cnt_in_valid        (cnt_valid[PAIRS]),
    .cnt_in_ready        (cnt_ready[PAIRS]),
    .cnt_in_data         (cnt_data[PAIRS]),
    .m_axis_offset_tdata (m_axis_offset_tdata),
    .m_axis_offset_tkeep (m_axis_offset_tkeep),
    .m_axis_offset_tlast (m_axis_offset_tlast),
    .m_axis_offset_tvalid(m_axis_offset_tvalid),
    .m_axis_offset_tready(m_axis_offset_tready)
  );

  // REGISTERS
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;
  logic        reg_error;

  smb_regs u_regs (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_sync_rst_n),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awprot (s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arprot (s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .request       (reg_request),
    .write         (reg_write),
    .address       (reg_address),
    .write_data    (reg_write_data),
    .acknowledge   (reg_acknowledge),
    .read_data     (reg_read_data),
    .error         (reg_error),
    .pll_run       (pll_run),
    .pll_mult      (pll_mult),
    .pll_ref_div   (pll_ref_div),
    .pll_lock      (pll_lock),
    .pll_reset     (pll_reset),
    .core_reset    (core_reset),
    .sys_rst_n     (sys_rst_n)
  );

  smb_core_regs u_core_regs (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .request     (reg_request),
    .write       (reg_write),
    .address     (reg_address),
    .write_data  (reg_write_data),
    .acknowledge (reg_acknowledge),
    .read_data   (reg_read_data),
    .error       (reg_error),
    .lane_drop   (lane_drop),
    .window_taken(window_taken)
  );

  // SCAN
  // The three top chains are stitched in the layout flow, so their outputs are tied low here.
  logic unused_ports;

  assign scan_out[34:32] = 3'b000;
  assign unused_ports = ^{scan_in[34:32], chain_ready[0], cnt_ready[0]};

endmodule
