// ============================================================================
// ckpt_pkg.sv : link words, CRC, register map and check reporting
// ============================================================================

`timescale 1ns/1fs

package ckpt_pkg;

  // ==========================================================================
  // Word types and sizes
  // ==========================================================================

  localparam logic [1:0] TYPE_IDLE   = 2'b00;
  localparam logic [1:0] TYPE_DATA   = 2'b01;
  localparam logic [1:0] TYPE_MARKER = 2'b10;
  localparam logic [1:0] TYPE_RSVD   = 2'b11;

  localparam int LOG_SIZE     = 1024;
  localparam int INDEX_MOD    = 2048;
  localparam int QUIET_RESET  = 1125;
  localparam int MARKER_LIMIT = 7;

  // outcome of a marker at the log, as set by a test
  localparam int MARKER_BY_EPOCH = 0;
  localparam int MARKER_IN       = 1;
  localparam int MARKER_STALE    = 2;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [17:0] ADDR_ID         = 18'h00000;
  localparam logic [17:0] ADDR_BOARD_ID   = 18'h00004;
  localparam logic [17:0] ADDR_QUIET      = 18'h00008;
  localparam logic [17:0] ADDR_LAST_EPOCH = 18'h0000C;
  localparam logic [17:0] ADDR_STATUS     = 18'h00010;
  localparam logic [17:0] ADDR_MISSING    = 18'h00014;
  localparam logic [17:0] ADDR_CMD_EPOCH  = 18'h00018;
  localparam logic [17:0] ADDR_IGNORED    = 18'h0001C;
  localparam logic [17:0] ADDR_WINDOW     = 18'h10000;

  localparam int REG_LOG_HEAD   = 'h00;
  localparam int REG_LOG_TAIL   = 'h04;
  localparam int REG_LOG_START  = 'h08;
  localparam int REG_LOG_END    = 'h0C;
  localparam int REG_CRC_ERRORS = 'h10;
  localparam int REG_TYPE_ERRS  = 'h14;
  localparam int REG_STALE      = 'h18;
  localparam int REG_DROPS      = 'h1C;

  localparam logic [31:0] ID_VALUE = 32'h5A0D0001;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [17:0] port_addr(int port, int offset);
    return 18'(32'h100 + 32'h20 * port + offset);
  endfunction

  function automatic logic [17:0] window_addr(int port, int slot, int word);
    return 18'(32'h10000 + 32'h4000 * port + 32'h10 * slot + 4 * word);
  endfunction

  // ==========================================================================
  // CRC-32 over {type, payload}, MSB first, no reflection, no final inversion
  // ==========================================================================

  function automatic logic [31:0] crc32(logic [1:0] kind, logic [95:0] payload);
    logic [97:0] message;
    logic [31:0] crc;
    logic        feedback;
    message = {kind, payload};
    crc = 32'hFFFF_FFFF;
    for (int i = 97; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [127:0] make_flit(logic [1:0] kind, logic [95:0] payload);
    return {crc32(kind, payload), payload};
  endfunction

  function automatic logic crc_good(logic [1:0] kind, logic [127:0] flit);
    return crc32(kind, flit[95:0]) == flit[127:96];
  endfunction

  function automatic logic [127:0] idle_flit();
    return make_flit(TYPE_IDLE, 96'h0);
  endfunction

  function automatic logic [95:0] marker_payload(logic [15:0] epoch, logic [7:0] board, logic [1:0] port);
    return {70'h0, port, board, epoch};
  endfunction

  // Test payloads carry the link, the direction and a sequence number, so
  // every flit of a run is unique and a mismatch names the flit.
  function automatic logic [95:0] data_payload(int link, int direction, longint seq, logic [59:0] noise);
    return {noise, 2'(direction), 2'(link), seq[31:0]};
  endfunction

  // ==========================================================================
  // Run state and check reporting
  // ==========================================================================

  longint cycle;
  int     errors;
  string  first_error = "";
  int     checks;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  // The time goes through a real variable: Verilator truncates $realtime
  // to whole units when it is used directly inside a cast.
  function automatic longint now_fs();
    real t;
    t = $realtime;
    return longint'(t * 1.0e6);
  endfunction

endpackage
