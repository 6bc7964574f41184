module tiny(clk, rst_n, go, a, c, scan_en, scan_in, scan_out, y, w, z);
  input clk;
  input rst_n;
  input go;
  input [1:0] a;
  input [19:0] c;
  input scan_en;
  input scan_in;
  output scan_out;
  output y;
  output w;
  output z;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  wire _16_;
  wire _17_;
  wire _18_;
  DFFHQNx1_ASAP7_75t_L \u_busy$_DFF_P_  (
    .QN(_01_),
    .CLK(clk),
    .D(_02_)
  );
  DFFHQNx1_ASAP7_75t_L \u_hold[0]$_DFFE_PP_  (
    .QN(_04_),
    .CLK(clk),
    .D(_05_)
  );
  DFFHQNx1_ASAP7_75t_L \u_hold[1]$_DFFE_PP_  (
    .QN(_06_),
    .CLK(clk),
    .D(_07_)
  );
  INVx1_ASAP7_75t_R _21_ (
    .Y(_03_),
    .A(go)
  );
  INVx1_ASAP7_75t_R _22_ (
    .Y(_08_),
    .A(_01_)
  );
  NOR2x1_ASAP7_75t_R _23_ (
    .Y(_02_),
    .A(_03_),
    .B(_08_)
  );
  INVx1_ASAP7_75t_R _24_ (
    .Y(_09_),
    .A(_04_)
  );
  INVx1_ASAP7_75t_R _25_ (
    .Y(_10_),
    .A(_06_)
  );
  OR2x2_ASAP7_75t_R _26_ (
    .Y(_11_),
    .A(_12_),
    .B(a[0])
  );
  OA21x2_ASAP7_75t_R _27_ (
    .Y(_05_),
    .A1(_02_),
    .A2(_09_),
    .B(_11_)
  );
  AO22x1_ASAP7_75t_R _28_ (
    .Y(_07_),
    .A1(_02_),
    .A2(a[1]),
    .B1(_12_),
    .B2(_10_)
  );
  INVx1_ASAP7_75t_R _29_ (
    .Y(_12_),
    .A(_02_)
  );
  NOR2x1_ASAP7_75t_R _30_ (
    .Y(y),
    .A(_04_),
    .B(_06_)
  );
  AND5x1_ASAP7_75t_R _31_ (
    .Y(_13_),
    .A(c[0]),
    .B(c[1]),
    .C(c[2]),
    .D(c[3]),
    .E(c[4])
  );
  AND5x1_ASAP7_75t_R _32_ (
    .Y(_14_),
    .A(c[5]),
    .B(c[6]),
    .C(c[7]),
    .D(c[8]),
    .E(c[9])
  );
  AND5x1_ASAP7_75t_R _33_ (
    .Y(_15_),
    .A(c[10]),
    .B(c[11]),
    .C(c[12]),
    .D(c[13]),
    .E(c[14])
  );
  AND5x1_ASAP7_75t_R _34_ (
    .Y(_16_),
    .A(c[15]),
    .B(c[16]),
    .C(c[17]),
    .D(c[18]),
    .E(c[19])
  );
  NAND4xp75_ASAP7_75t_R _35_ (
    .Y(w),
    .A(_13_),
    .B(_14_),
    .C(_15_),
    .D(_16_)
  );
  lane_box u_macro (
    .clk(clk),
    .data({ a[1], _09_ }),
    .result(_17_)
  );
  XNOR2x1_ASAP7_75t_R _36_ (
    .Y(z),
    .A(_17_),
    .B(_06_)
  );
  TIELOx1_ASAP7_75t_R _37_ (
    .L(_18_)
  );
  BUFx2_ASAP7_75t_R _38_ (
    .Y(scan_out),
    .A(_18_)
  );
endmodule
