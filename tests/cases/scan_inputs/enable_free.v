// Scan input check, bad case: the flop's SE comes from a port that the
// functional constraints leave free, so its SI may be selected
module sarod_ckpt (clk, d, scan_in, scan_enable, shift, q);
  input clk;
  input d;
  input scan_in;
  input scan_enable;
  input shift;
  output q;
  wire n1;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_in), .Y(n1));
  SDFHx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d), .SI(n1), .SE(shift), .QN(q));
endmodule
