// ============================================================================
// crc32_pkg.sv : link word CRC-32 and its constants
// ============================================================================

package crc32_pkg;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // Message is {type, flit[95:0]}, shifted in MSB first
  function automatic logic [31:0] crc32_message(input logic [31:0] init, input logic [97:0] message);
    logic [31:0] crc;
    logic        feedback;
    crc = init;
    for (int i = 97; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = {crc[30:0], 1'b0} ^ ({32{feedback}} & CRC_POLY);
    end
    return crc;
  endfunction

  // One parity mask per CRC bit, so each bit maps to a balanced XOR tree
  // Kept flat, 98 bits per CRC bit, because Icarus has no packed array parameters
  function automatic logic [32*98-1:0] crc32_masks();
    logic [32*98-1:0] masks;
    logic [31:0]      column;
    for (int j = 0; j < 98; j++) begin
      column = crc32_message(32'h0, 98'h1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[i*98+j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [32*98-1:0] CRC_MASKS = crc32_masks();
  localparam logic [31:0]      CRC_BASE  = crc32_message(CRC_INIT, 98'h0);

  function automatic logic [31:0] crc32_word(input logic [1:0] word_type, input logic [95:0] payload);
    logic [31:0] crc;
    for (int i = 0; i < 32; i++) begin
      crc[i] = CRC_BASE[i] ^ (^({word_type, payload} & CRC_MASKS[i*98 +: 98]));
    end
    return crc;
  endfunction

  // CRC change caused by flipping type bits alone
  function automatic logic [31:0] crc32_type_delta(input logic [1:0] type_flip);
    return crc32_message(32'h0, {type_flip, 96'h0});
  endfunction

  localparam logic [31:0]  IDLE_CRC  = crc32_word(2'b00, 96'h0);
  localparam logic [129:0] IDLE_WORD = {2'b00, IDLE_CRC, 96'h0};

endpackage
