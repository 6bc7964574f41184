module fathom_smb(axi_clk, axi_rst_n, test_mode, s_axil_awvalid, s_axil_awaddr, s_axil_wdata, acknowledge, request,
    write, address, write_data);
  input axi_clk;
  input axi_rst_n;
  input test_mode;
  input s_axil_awvalid;
  input [3:2] s_axil_awaddr;
  input s_axil_wdata;
  input acknowledge;
  output request;
  output write;
  output [3:2] address;
  output write_data;
  wire high;
  wire stage0_n;
  wire stage0;
  wire stage1_n;
  wire stage1;
  wire axi_sync_rst_n;
  wire have_aw_d;
  wire have_aw_n;
  wire have_aw;
  wire busy_set;
  wire busy_d;
  wire busy_n;
  wire start_write;
  wire start_n;
  wire ack_n;
  wire request_set;
  wire request_d;
  wire request_n;
  wire write_keep;
  wire write_d;
  wire write_n;
  wire [3:2] address_load;
  wire [3:2] address_keep;
  wire [3:2] address_d;
  wire [3:2] address_n;
  wire data_load;
  wire data_keep;
  wire data_d;
  wire data_n;

  TIEHIx1_ASAP7_75t_R tie_high (
    .H(high)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_reset_axi.stages[0]$_DFF_PN0_  (
    .QN(stage0_n),
    .CLK(axi_clk),
    .D(high),
    .RESETN(axi_rst_n),
    .SETN(high)
  );
  INVx1_ASAP7_75t_R stage0_inv (
    .A(stage0_n),
    .Y(stage0)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_reset_axi.stages[1]$_DFF_PN0_  (
    .QN(stage1_n),
    .CLK(axi_clk),
    .D(stage0),
    .RESETN(axi_rst_n),
    .SETN(high)
  );
  INVx1_ASAP7_75t_R stage1_inv (
    .A(stage1_n),
    .Y(stage1)
  );
  OR2x2_ASAP7_75t_R sync_or (
    .A(stage1),
    .B(test_mode),
    .Y(axi_sync_rst_n)
  );

  AND2x2_ASAP7_75t_R have_aw_and (
    .A(axi_sync_rst_n),
    .B(s_axil_awvalid),
    .Y(have_aw_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.have_aw$_DFFE_PP_  (
    .QN(have_aw_n),
    .CLK(axi_clk),
    .D(have_aw_d)
  );
  INVx1_ASAP7_75t_R have_aw_inv (
    .A(have_aw_n),
    .Y(have_aw)
  );
  OR2x2_ASAP7_75t_R busy_or (
    .A(start_write),
    .B(busy_n),
    .Y(busy_set)
  );
  AND2x2_ASAP7_75t_R busy_and (
    .A(axi_sync_rst_n),
    .B(busy_set),
    .Y(busy_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.busy$_DFFE_PP_  (
    .QN(busy_n),
    .CLK(axi_clk),
    .D(busy_d)
  );

  AND2x2_ASAP7_75t_R start_and (
    .A(busy_n),
    .B(have_aw),
    .Y(start_write)
  );
  INVx1_ASAP7_75t_R start_inv (
    .A(start_write),
    .Y(start_n)
  );

  INVx1_ASAP7_75t_R ack_inv (
    .A(acknowledge),
    .Y(ack_n)
  );
  OR2x2_ASAP7_75t_R request_or (
    .A(start_write),
    .B(request),
    .Y(request_set)
  );
  AND2x2_ASAP7_75t_R request_and (
    .A(request_set),
    .B(ack_n),
    .Y(request_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.request$_DFFE_PP_  (
    .QN(request_n),
    .CLK(axi_clk),
    .D(request_d)
  );
  INVx1_ASAP7_75t_R request_inv (
    .A(request_n),
    .Y(request)
  );

  AND2x2_ASAP7_75t_R write_keep_and (
    .A(start_n),
    .B(write),
    .Y(write_keep)
  );
  OR2x2_ASAP7_75t_R write_or (
    .A(start_write),
    .B(write_keep),
    .Y(write_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.write$_DFFE_PP_  (
    .QN(write_n),
    .CLK(axi_clk),
    .D(write_d)
  );
  INVx1_ASAP7_75t_R write_inv (
    .A(write_n),
    .Y(write)
  );

  AND2x2_ASAP7_75t_R address_load_and_2 (
    .A(start_write),
    .B(s_axil_awaddr[2]),
    .Y(address_load[2])
  );
  AND2x2_ASAP7_75t_R address_keep_and_2 (
    .A(start_n),
    .B(address[2]),
    .Y(address_keep[2])
  );
  OR2x2_ASAP7_75t_R address_or_2 (
    .A(address_load[2]),
    .B(address_keep[2]),
    .Y(address_d[2])
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.address[2]$_DFFE_PP_  (
    .QN(address_n[2]),
    .CLK(axi_clk),
    .D(address_d[2])
  );
  INVx1_ASAP7_75t_R address_inv_2 (
    .A(address_n[2]),
    .Y(address[2])
  );
  AND2x2_ASAP7_75t_R address_load_and_3 (
    .A(start_write),
    .B(s_axil_awaddr[3]),
    .Y(address_load[3])
  );
  AND2x2_ASAP7_75t_R address_keep_and_3 (
    .A(start_n),
    .B(address[3]),
    .Y(address_keep[3])
  );
  OR2x2_ASAP7_75t_R address_or_3 (
    .A(address_load[3]),
    .B(address_keep[3]),
    .Y(address_d[3])
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.address[3]$_DFFE_PP_  (
    .QN(address_n[3]),
    .CLK(axi_clk),
    .D(address_d[3])
  );
  INVx1_ASAP7_75t_R address_inv_3 (
    .A(address_n[3]),
    .Y(address[3])
  );

  AND2x2_ASAP7_75t_R data_load_and (
    .A(start_write),
    .B(s_axil_wdata),
    .Y(data_load)
  );
  AND2x2_ASAP7_75t_R data_keep_and (
    .A(start_n),
    .B(write_data),
    .Y(data_keep)
  );
  OR2x2_ASAP7_75t_R data_or (
    .A(data_load),
    .B(data_keep),
    .Y(data_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.write_data[0]$_DFFE_PP_  (
    .QN(data_n),
    .CLK(axi_clk),
    .D(data_d)
  );
  INVx1_ASAP7_75t_R data_inv (
    .A(data_n),
    .Y(write_data)
  );
endmodule
