// AXI4-Lite register slave with the PLL controls and the crossing to the core registers.
module smb_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-LITE SLAVE
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // CROSSING TO THE CORE REGISTERS
  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,

  // PLL AND RESET STATUS
  output logic        pll_run,
  output logic [7:0]  pll_mult,
  output logic [3:0]  pll_ref_div,
  input  logic        pll_lock,
  input  logic        pll_reset,
  input  logic        core_reset,
  input  logic        sys_rst_n
);

  // ADDRESS MAP
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_PLL_CTRL = 10'h001;
  localparam logic [9:0] WORD_PLL_CFG = 10'h002;
  localparam logic [9:0] WORD_PLL_STATUS = 10'h003;
  localparam logic [9:0] WORD_SCRATCH = 10'h004;
  localparam logic [9:0] WORD_WINDOWS = 10'h005;
  localparam logic [9:0] WORD_OVERFLOW = 10'h006;
  localparam logic [5:0] WORD_DROPS_BLOCK = 6'h01;  // 0x040 to 0x07C

  localparam logic [31:0] ID_VALUE = 32'h534D_4201;
  localparam logic [7:0] MULT_RESET = 8'd17;
  localparam logic [3:0] REF_DIV_RESET = 4'd2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic unused_inputs;

  assign unused_inputs = ^{s_axil_awprot, s_axil_arprot, s_axil_wstrb};

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic lock_sync;
  logic pll_reset_sync;
  logic sys_rst_n_sync;
  logic core_running_async;
  logic core_running;

  smb_sync2 u_sync_acknowledge (
    .clk     (axi_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  smb_sync2 u_sync_lock (
    .clk     (axi_clk),
    .data_in (pll_lock),
    .data_out(lock_sync)
  );

  smb_sync2 u_sync_pll_reset (
    .clk     (axi_clk),
    .data_in (pll_reset),
    .data_out(pll_reset_sync)
  );

  smb_sync2 u_sync_sys_rst (
    .clk     (axi_clk),
    .data_in (sys_rst_n),
    .data_out(sys_rst_n_sync)
  );

  assign core_running_async = ~core_reset;

  // A core reset must end a waiting access at once, so it is asserted asynchronously.
  smb_reset_sync u_sync_core_reset (
    .clk        (axi_clk),
    .async_rst_n(core_running_async),
    .test_mode  (1'b0),
    .rst_n_out  (core_running)
  );

  // CHANNEL CAPTURE
  logic        busy;
  logic        crossing_idle;
  logic        have_aw;
  logic        have_w;
  logic        have_ar;
  logic [11:0] aw_address;
  logic [31:0] w_data;
  logic [11:0] ar_address;
  logic        aw_open;
  logic        w_open;
  logic        ar_open;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        start_write;
  logic        start_read;

  // The channels stay closed until the crossing is idle, also after either reset.
  assign crossing_idle = ~request & ~acknowledge_sync;
  assign aw_open = ~have_aw & ~busy & crossing_idle;
  assign w_open = ~have_w & ~busy & crossing_idle;
  assign ar_open = ~have_ar & ~busy & crossing_idle;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      have_aw <= 1'b0;
      aw_address <= '0;
    end else if (aw_take) begin
      have_aw <= 1'b1;
      aw_address <= s_axil_awaddr;
    end else if (start_write) begin
      have_aw <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      have_w <= 1'b0;
      w_data <= '0;
    end else if (w_take) begin
      have_w <= 1'b1;
      w_data <= s_axil_wdata;
    end else if (start_write) begin
      have_w <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      have_ar <= 1'b0;
      ar_address <= '0;
    end else if (ar_take) begin
      have_ar <= 1'b1;
      ar_address <= s_axil_araddr;
    end else if (start_read) begin
      have_ar <= 1'b0;
    end
  end

  // SERVICE ORDER
  // A write that is complete in the same cycle as a read goes first.
  assign start_write = axi_rst_n & ~busy & crossing_idle & have_aw & have_w;
  assign start_read = axi_rst_n & ~busy & crossing_idle & have_ar & ~(have_aw & have_w);

  // DECODE
  logic [9:0] access_word;
  logic       access_core;
  logic       start_core;
  logic       start_local;

  assign access_word = start_write ? aw_address[11:2] : ar_address[11:2];
  assign access_core = (access_word == WORD_SCRATCH)
                     | (access_word == WORD_WINDOWS)
                     | (access_word == WORD_OVERFLOW)
                     | (access_word[9:4] == WORD_DROPS_BLOCK);

  assign start_core = (start_write | start_read) & access_core & core_running;
  assign start_local = (start_write | start_read) & ~access_core;

  // PLL SETTINGS
  logic pll_hold;
  logic pll_release;
  logic pll_held;
  logic cfg_at_reset;
  logic write_ctrl;
  logic write_cfg;
  logic cfg_refused;

  // The PLL leaves reset from this register, one edge after writes and loads of PLL_CFG close, so the settings
  // never move while it runs. A low sys_rst_n still resets the PLL at once, beside the register.
  assign pll_release = sys_rst_n_sync & ~pll_hold;
  assign pll_held = ~pll_run & ~pll_release;

  always_ff @(posedge axi_clk) begin
    pll_run <= pll_release;
  end

  assign cfg_at_reset = (pll_mult == MULT_RESET) & (pll_ref_div == REF_DIV_RESET);
  assign write_ctrl = start_write & (access_word == WORD_PLL_CTRL);
  assign write_cfg = start_write & (access_word == WORD_PLL_CFG);
  assign cfg_refused = write_cfg & ~pll_held;

  // In reset, hold drops only once PLL_CFG holds its reset value, so the settings never move as the PLL starts.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      if (cfg_at_reset) begin
        pll_hold <= 1'b0;
      end
    end else if (write_ctrl) begin
      pll_hold <= w_data[0];
    end
  end

  // PLL_CFG takes its reset only while the PLL is held in reset, never while it runs.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      if (pll_held) begin
        pll_mult <= MULT_RESET;
        pll_ref_div <= REF_DIV_RESET;
      end
    end else if (write_cfg & pll_held) begin
      pll_mult <= w_data[7:0];
      pll_ref_div <= w_data[11:8];
    end
  end

  // LOCAL READ
  logic [31:0] local_read;

  always_comb begin
    case (access_word)
      WORD_ID:         local_read = ID_VALUE;
      WORD_PLL_CTRL:   local_read = {31'd0, pll_hold};
      WORD_PLL_CFG:    local_read = {20'd0, pll_ref_div, pll_mult};
      WORD_PLL_STATUS: local_read = {29'd0, ~core_running, pll_reset_sync, lock_sync};
      default:         local_read = 32'd0;
    endcase
  end

  // CORE CROSSING
  logic waiting;
  logic core_done;
  logic core_refused;

  assign core_done = waiting & core_running & acknowledge_sync;
  assign core_refused = (waiting & ~core_running)
                      | ((start_write | start_read) & access_core & ~core_running);

  // The hold registers follow the port while it is idle, so they always hold the access that a start would
  // announce. The AXI reset gates only the start, and can no longer part the request from them.
  always_ff @(posedge axi_clk) begin
    if (~busy & crossing_idle) begin
      write <= have_aw & have_w;
      address <= (have_aw & have_w) ? aw_address : ar_address;
      write_data <= w_data;
    end
  end

  // The AXI reset leaves the request alone, so a request that the core may have seen ends its handshake.
  always_ff @(posedge axi_clk) begin
    if (acknowledge_sync | ~core_running) begin
      request <= 1'b0;
    end else if (start_core) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      waiting <= 1'b0;
    end else if (start_core) begin
      waiting <= 1'b1;
    end else if (core_done | core_refused) begin
      waiting <= 1'b0;
    end
  end

  // RESPONSES
  logic finish_write;
  logic finish_read;
  logic write_error;
  logic read_error;
  logic b_taken;
  logic r_taken;
  logic bvalid_reg;
  logic rvalid_reg;
  logic berror_reg;
  logic rerror_reg;

  assign finish_write = (start_write & ~start_core) | (waiting & write & (core_done | core_refused));
  assign finish_read = (start_read & ~start_core) | (waiting & ~write & (core_done | core_refused));
  assign write_error = cfg_refused | core_refused | (core_done & error);
  assign read_error = core_refused | (core_done & error);

  assign b_taken = s_axil_bvalid & s_axil_bready;
  assign r_taken = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_reg <= 1'b0;
      berror_reg <= 1'b0;
    end else if (finish_write) begin
      bvalid_reg <= 1'b1;
      berror_reg <= write_error;
    end else if (b_taken) begin
      bvalid_reg <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_reg <= 1'b0;
      rerror_reg <= 1'b0;
      s_axil_rdata <= '0;
    end else if (finish_read) begin
      rvalid_reg <= 1'b1;
      rerror_reg <= read_error;
      if (start_local) begin
        s_axil_rdata <= local_read;
      end else if (core_done & ~error) begin
        s_axil_rdata <= read_data;
      end else begin
        s_axil_rdata <= '0;
      end
    end else if (r_taken) begin
      rvalid_reg <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      busy <= 1'b0;
    end else if (start_write | start_read) begin
      busy <= 1'b1;
    end else if (b_taken | r_taken) begin
      busy <= 1'b0;
    end
  end

  // HANDSHAKE OUTPUTS
  // Gated by the asynchronously asserted reset so that they fall without a clock edge.
  assign s_axil_awready = aw_open & axi_rst_n;
  assign s_axil_wready = w_open & axi_rst_n;
  assign s_axil_arready = ar_open & axi_rst_n;
  assign s_axil_bvalid = bvalid_reg & axi_rst_n;
  assign s_axil_rvalid = rvalid_reg & axi_rst_n;
  assign s_axil_bresp = berror_reg ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_rresp = rerror_reg ? RESP_SLVERR : RESP_OKAY;

endmodule
