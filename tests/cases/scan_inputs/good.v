// Scan input check, good case: scan_in reaches only the SI pin of a scan
// flop, through a buffer, and scan_enable drives the flop's SE
module sarod_ckpt (clk, d, scan_in, scan_enable, q);
  input clk;
  input d;
  input scan_in;
  input scan_enable;
  output q;
  wire n1;
  BUFx2_ASAP7_75t_R u_buf (.A(scan_in), .Y(n1));
  SDFHx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d), .SI(n1), .SE(scan_enable), .QN(q));
endmodule
