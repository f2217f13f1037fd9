// A bank netlist cut down to a five-flop chain. The third flop's SE is tied low, as if the
// swap had missed its enable: the chain traces whole, but the shift loses that flop's bit.
module hsb_bank (core_clk, rst_n, scan_en, scan_in, scan_out);
  input core_clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;

  wire se;
  wire low;
  wire q0, q1, q2, q3, q4, q3_bar;

  BUFx2_ASAP7_75t_L se_buf (.A(scan_en), .Y(se));
  TIELOx1_ASAP7_75t_L tie (.L(low));
  SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(rst_n), .SE(se), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk), .D(q0), .SE(se), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_SL f2 (.CLK(core_clk), .D(q0), .SE(low), .SI(q1), .QN(q2));
  SDFHx2_ASAP7_75t_L f3 (.CLK(core_clk), .D(q2), .SE(se), .SI(q2), .QN(q3));
  INVx1_ASAP7_75t_L inv (.A(q3), .Y(q3_bar));
  SDFHx1_ASAP7_75t_L f4 (.CLK(core_clk), .D(q1), .SE(se), .SI(q3_bar), .QN(q4));
  assign scan_out = q4;
endmodule
