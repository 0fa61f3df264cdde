// Scan input check, bad case: scan_in also reaches an output port
module sarod_ckpt (clk, d, scan_in, scan_enable, q, scan_out);
  input clk;
  input d;
  input scan_in;
  input scan_enable;
  output q;
  output scan_out;
  wire n1;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_in), .Y(n1));
  SDFHx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d), .SI(n1), .SE(scan_enable), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(n1), .Y(scan_out));
endmodule
