// Scan input check, bad case: scan_in also reaches a flop's D pin through
// an AND gate, so a register captures it in functional mode
module sarod_ckpt (clk, d, scan_in, scan_enable, q, q2);
  input clk;
  input d;
  input scan_in;
  input scan_enable;
  output q;
  output q2;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_in), .Y(n1));
  SDFHx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d), .SI(n1), .SE(scan_enable), .QN(q));
  AND2x2_ASAP7_75t_R u_and (.A(n1), .B(d), .Y(n2));
  SDFHx1_ASAP7_75t_R u_reg2 (.CLK(clk), .D(n2), .SI(1'b0), .SE(scan_enable), .QN(q2));
endmodule
