module fathom_smb (axi_clk,
    axi_rst_n,
    ref_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out,
    s_axil_awvalid,
    s_axil_awaddr,
    s_axil_wdata,
    pll_lock,
    request,
    write,
    address,
    write_data);
 input axi_clk;
 input axi_rst_n;
 input ref_clk;
 input test_mode;
 input scan_en;
 input scan_in;
 output scan_out;
 input s_axil_awvalid;
 input [3:2] s_axil_awaddr;
 input s_axil_wdata;
 output pll_lock;
 output request;
 output write;
 output [3:2] address;
 output write_data;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire clknet_0_axi_clk;
 wire clknet_1_0_axi_clk;
 wire pll_clk;
 wire acknowledge_core;
 wire _00001_;
 wire _00002_;
 wire _00003_;
 wire _00004_;
 wire _00005_;
 wire _00006_;
 wire _00007_;
 wire _00008_;
 wire _00009_;
 wire _00010_;
 wire _00011_;
 wire _00012_;
 wire _00013_;
 wire _00014_;
 wire _00015_;
 wire _00016_;
 wire _00017_;
 wire _00018_;
 wire _00019_;
 wire _00020_;
 wire _00021_;
 wire _00022_;
 wire _00023_;
 wire _00024_;
 wire _00025_;
 wire _00026_;
 wire _00027_;
 wire _00028_;
 wire _00029_;
 wire _00030_;
 wire _00031_;
 wire _00032_;
 wire _00033_;
 wire _00034_;
 wire _00035_;
 wire _00036_;
 wire address_q3;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0_12 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_20 ();
 TIEHIx1_ASAP7_75t_R tie_high (.H(net5));
 TIELOx1_ASAP7_75t_R tie_low (.L(net6));
 BUFx2_ASAP7_75t_R clkbuf_0_axi_clk (.A(axi_clk),
    .Y(clknet_0_axi_clk));
 BUFx2_ASAP7_75t_R clkbuf_1_0__f_axi_clk (.A(clknet_0_axi_clk),
    .Y(clknet_1_0_axi_clk));
 BUFx2_ASAP7_75t_R input1 (.A(axi_rst_n),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_en),
    .Y(net4));
 DFFASRHQNx1_ASAP7_75t_L \u_reset_axi.stages[0]$_DFF_PN0_  (.CLK(clknet_1_0_axi_clk),
    .D(net5),
    .QN(_00001_),
    .RESETN(net1),
    .SETN(net5));
 INVx1_ASAP7_75t_R _10001_ (.A(_00001_),
    .Y(_00002_));
 HB1xp67_ASAP7_75t_R hold1 (.A(_00002_),
    .Y(net2));
 DFFASRHQNx1_ASAP7_75t_L \u_reset_axi.stages[1]$_DFF_PN0_  (.CLK(clknet_1_0_axi_clk),
    .D(net2),
    .QN(_00003_),
    .RESETN(net1),
    .SETN(net5));
 INVx1_ASAP7_75t_R _10002_ (.A(_00003_),
    .Y(_00004_));
 OR2x2_ASAP7_75t_R _10003_ (.A(_00004_),
    .B(test_mode),
    .Y(_00005_));
 BUFx2_ASAP7_75t_R load_slew1 (.A(_00005_),
    .Y(net3));
 AND2x2_ASAP7_75t_R _10004_ (.A(net3),
    .B(s_axil_awvalid),
    .Y(_00006_));
 SDFHx1_ASAP7_75t_L \u_regs.have_aw$_DFFE_PP_  (.CLK(clknet_1_0_axi_clk),
    .QN(_00007_),
    .D(_00006_),
    .SE(net4),
    .SI(scan_in));
 INVx1_ASAP7_75t_R _10005_ (.A(_00007_),
    .Y(_00008_));
 OR2x2_ASAP7_75t_R _10006_ (.A(_00011_),
    .B(_00010_),
    .Y(_00009_));
 AND2x2_ASAP7_75t_R _10007_ (.A(net3),
    .B(_00009_),
    .Y(_00012_));
 SDFHx1_ASAP7_75t_L \u_regs.busy$_DFFE_PP_  (.CLK(clknet_1_0_axi_clk),
    .QN(_00010_),
    .D(_00012_),
    .SE(net4),
    .SI(_00007_));
 AND2x2_ASAP7_75t_R _10008_ (.A(_00010_),
    .B(_00008_),
    .Y(_00011_));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(_00011_),
    .Y(net7));
 INVx1_ASAP7_75t_R _10009_ (.A(net7),
    .Y(_00013_));
 smb_pll \u_pll.u_pll  (.clk_out(pll_clk),
    .lock(pll_lock),
    .ref_div({net6,
    net6,
    net5,
    net6}),
    .mult({net6,
    net6,
    net6,
    net5,
    net6,
    net6,
    net6,
    net5}),
    .reset(net6),
    .ref_clk(ref_clk));
 smb_lane_pair u_pair0 (.core_clk(pll_clk),
    .rst_n(net3),
    .acknowledge(acknowledge_core));
 INVx1_ASAP7_75t_R _10010_ (.A(acknowledge_core),
    .Y(_00014_));
 OR2x2_ASAP7_75t_R _10011_ (.A(net7),
    .B(_00016_),
    .Y(_00015_));
 AND2x2_ASAP7_75t_R _10012_ (.A(_00015_),
    .B(_00014_),
    .Y(_00017_));
 SDFHx1_ASAP7_75t_L \u_regs.request$_DFFE_PP_  (.CLK(clknet_1_0_axi_clk),
    .QN(_00018_),
    .D(_00017_),
    .SE(net4),
    .SI(_00010_));
 INVx1_ASAP7_75t_R _10013_ (.A(_00018_),
    .Y(_00016_));
 BUFx2_ASAP7_75t_R output1 (.A(_00016_),
    .Y(request));
 AND2x2_ASAP7_75t_R _10014_ (.A(_00013_),
    .B(_00021_),
    .Y(_00019_));
 OR2x2_ASAP7_75t_R _10015_ (.A(net7),
    .B(_00019_),
    .Y(_00020_));
 SDFHx1_ASAP7_75t_L \u_regs.write$_DFFE_PP_  (.CLK(clknet_1_0_axi_clk),
    .QN(_00022_),
    .D(_00020_),
    .SE(net4),
    .SI(_00018_));
 INVx1_ASAP7_75t_R _10016_ (.A(_00022_),
    .Y(_00021_));
 BUFx2_ASAP7_75t_R output2 (.A(_00021_),
    .Y(write));
 AND2x2_ASAP7_75t_R _10017_ (.A(net7),
    .B(s_axil_awaddr[2]),
    .Y(_00023_));
 AND2x2_ASAP7_75t_R _10018_ (.A(_00013_),
    .B(address[2]),
    .Y(_00024_));
 OR2x2_ASAP7_75t_R _10019_ (.A(_00023_),
    .B(_00024_),
    .Y(_00025_));
 SDFHx1_ASAP7_75t_L \u_regs.address[2]$_DFFE_PP_  (.CLK(clknet_1_0_axi_clk),
    .QN(_00026_),
    .D(_00025_),
    .SE(net4),
    .SI(_00022_));
 INVx1_ASAP7_75t_R _10020_ (.A(_00026_),
    .Y(address[2]));
 AND2x2_ASAP7_75t_R _10021_ (.A(net7),
    .B(s_axil_awaddr[3]),
    .Y(_00027_));
 AND2x2_ASAP7_75t_R _10022_ (.A(_00013_),
    .B(address_q3),
    .Y(_00028_));
 OR2x2_ASAP7_75t_R _10023_ (.A(_00027_),
    .B(_00028_),
    .Y(_00029_));
 SDFHx1_ASAP7_75t_L \u_regs.address[3]$_DFFE_PP_  (.CLK(clknet_1_0_axi_clk),
    .QN(_00030_),
    .D(_00029_),
    .SE(net4),
    .SI(_00026_));
 INVx1_ASAP7_75t_R _10024_ (.A(_00030_),
    .Y(address_q3));
 AND2x2_ASAP7_75t_R _10025_ (.A(net7),
    .B(s_axil_wdata),
    .Y(_00031_));
 AND2x2_ASAP7_75t_R _10026_ (.A(_00013_),
    .B(_00034_),
    .Y(_00032_));
 OR2x2_ASAP7_75t_R _10027_ (.A(_00031_),
    .B(_00032_),
    .Y(_00033_));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(net3),
    .Y(net9));
 SDFHx1_ASAP7_75t_L \u_regs.write_data[0]$_DFFE_PP_  (.CLK(clknet_1_0_axi_clk),
    .QN(_00035_),
    .D(_00033_),
    .SE(net4),
    .SI(net9));
 INVx1_ASAP7_75t_R _10028_ (.A(_00035_),
    .Y(_00034_));
 BUFx2_ASAP7_75t_R output3 (.A(_00034_),
    .Y(write_data));
 BUFx2_ASAP7_75t_R output4 (.A(_00035_),
    .Y(net8));
 BUFx2_ASAP7_75t_R output5 (.A(net8),
    .Y(scan_out));
 assign address[3] = address_q3;
endmodule
