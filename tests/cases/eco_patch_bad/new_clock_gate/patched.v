module snc_router(clk, scan_en, enable, a, b, grant, gated_q, plain_q);
  input clk;
  input scan_en;
  input enable;
  input a;
  input b;
  output grant;
  output gated_q;
  output plain_q;
  wire _00001_;
  wire _00002_;
  wire _00003_;
  wire _00004_;
  wire _00005_;
  wire _00006_;
  ICGx1_ASAP7_75t_L \u_icg  (
    .GCLK(_00001_),
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en)
  );
  INVx1_ASAP7_75t_R _00101_ (
    .Y(_00002_),
    .A(a)
  );
  DFFHQNx1_ASAP7_75t_R \gated_q$_DFF_P_  (
    .QN(gated_q),
    .CLK(_00001_),
    .D(_00002_)
  );
  INVx1_ASAP7_75t_R _00102_ (
    .Y(_00003_),
    .A(b)
  );
  ICGx1_ASAP7_75t_L \u_icg_staged  (
    .GCLK(_00004_),
    .CLK(clk),
    .ENA(a),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \staged_b$_DFF_P_  (
    .QN(_00005_),
    .CLK(_00004_),
    .D(_00003_)
  );
  INVx1_ASAP7_75t_R _00105_ (
    .Y(_00006_),
    .A(_00005_)
  );
  DFFHQNx1_ASAP7_75t_R \plain_q$_DFF_P_  (
    .QN(plain_q),
    .CLK(clk),
    .D(_00006_)
  );
  AND2x2_ASAP7_75t_R _00103_ (
    .Y(grant),
    .A(a),
    .B(b)
  );
endmodule
