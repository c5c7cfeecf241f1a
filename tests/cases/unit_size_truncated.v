// The small netlist of unit_size_small.v cut off inside an instance, as a
// synthesis run that died while writing would leave it.
module small(clk, scan_en, a, y);
  input clk;
  input scan_en;
  input a;
  output y;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  DFFHQNx1_ASAP7_75t_R \u_regs.enable$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .QN(_2_)
  );
  DFFHQNx1_ASAP7_75t_R \g_core[0].u_capture.slot$_DFF_P_  (
    .CLK(_3_),
    .D(a),
    .QN(_4_)
  );
  ICGx1_ASAP7_75t_R clockgate$_1 (
    .CLK(clk),
    .ENA(_5_),
    .SE(scan_en),
    .GCLK(_3_)
  );
  INVx1_ASAP7_75t_R _6_ (
    .A(a),
    .Y(_1_)
