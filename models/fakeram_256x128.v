// ============================================================================
// fakeram_256x128.v : behavioural SRAM model, writes replace the word
// ============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer row;

  // An unknown address or write enable with ce_in high corrupts the whole
  // array, as the macro does, so that such an access cannot pass unseen.
  always @(posedge clk) begin
    if (ce_in === 1'bx) begin
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= 128'bx;
      rd_out <= 128'bx;
    end else if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= 128'bx;
        rd_out <= 128'bx;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
