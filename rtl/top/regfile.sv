// ============================================================================
// regfile.sv : AXI4-Lite register file and log window
// ============================================================================

module regfile (
  input  logic                clk,
  input  logic                rst_n,

  // AXI4-Lite slave
  input  logic [17:0]         axi_awaddr,
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [31:0]         axi_wdata,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  output logic [1:0]          axi_bresp,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  input  logic [17:0]         axi_araddr,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_rvalid,
  input  logic                axi_rready,

  // control registers
  output logic [7:0]          board_id,
  output logic [15:0]         quiet,

  // writes into the core domain, held for one cycle
  output logic                epoch_write,
  output logic [15:0]         epoch_write_data,
  output logic [3:0]          crc_clear,
  output logic [3:0]          type_clear,
  output logic [3:0]          stale_clear,
  output logic [3:0]          drops_clear,
  output logic                ignored_clear,

  // checkpoint status
  input  logic [15:0]         last_epoch,
  input  logic                busy,
  input  logic                active,
  input  logic                done,
  input  logic                incomplete,
  input  logic                suspect,
  input  logic [3:0]          marker_in,
  input  logic [7:0]          acks_seen,
  input  logic [11:0]         missing,
  input  logic [15:0]         cmd_epoch,
  input  logic [15:0]         ignored_count,

  // per-port status
  input  logic [3:0][10:0]    log_head,
  input  logic [3:0][10:0]    log_tail,
  input  logic [3:0][10:0]    log_start,
  input  logic [3:0][10:0]    log_end,
  input  logic [3:0][15:0]    crc_count,
  input  logic [3:0][15:0]    type_count,
  input  logic [3:0][15:0]    stale_count,
  input  logic [3:0][15:0]    drop_count,
  input  logic [3:0][15:0]    overrun_count,

  // log window
  output logic [3:0]          win_req,
  output logic [9:0]          win_slot,
  input  logic [3:0]          win_ack,
  input  logic [3:0][127:0]   win_data
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID    = 32'h5A0D_0001;
  localparam logic [15:0] QUIET_RESET = 16'd1125;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    WRITE_RESPONSE,
    READ_TAKE,
    READ_SELECT,
    WINDOW_WAIT,
    WINDOW_REQUEST,
    READ_RESPONSE
  } state_t;

  state_t       state;
  logic [17:0]  address;
  logic [31:0]  write_data;
  logic [39:0]  select;
  logic [1:0]   window_port;
  logic [1:0]   window_word;
  logic         read_error;

  logic         global_hit;
  logic         port_hit;
  logic         window_hit;
  logic         in_map;
  logic [2:0]   register_index;
  logic [1:0]   port_index;
  logic [39:0]  select_next;
  logic [31:0]  read_value [40];
  logic [31:0]  read_data;
  logic [511:0] window_flat;
  logic [31:0]  window_value;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign global_hit     = (address[17:8] == 10'h000) & (address[7:5] == 3'b000);
  assign port_hit       = (address[17:8] == 10'h001) & ~address[7];
  assign window_hit     = (address[17:16] == 2'b01);
  assign in_map         = global_hit | port_hit | window_hit;
  assign register_index = address[4:2];
  assign port_index     = address[6:5];

  always_comb begin
    select_next = 40'h0;
    if (global_hit) begin
      select_next[{3'b000, register_index}] = 1'b1;
    end
    if (port_hit) begin
      select_next[8 + 8 * port_index + register_index] = 1'b1;
    end
  end

  // ==========================================================================
  // Read values
  // ==========================================================================

  assign read_value[0] = BLOCK_ID;
  assign read_value[1] = {24'h0, board_id};
  assign read_value[2] = {16'h0, quiet};
  assign read_value[3] = {16'h0, last_epoch};
  assign read_value[4] = {8'h0, acks_seen, 4'h0, marker_in, 3'b000, suspect, incomplete, done, active, busy};
  assign read_value[5] = {20'h0, missing};
  assign read_value[6] = {16'h0, cmd_epoch};
  assign read_value[7] = {16'h0, ignored_count};

  for (genvar port = 0; port < 4; port++) begin : g_port_values
    assign read_value[8 + 8 * port + 0] = {21'h0, log_head[port]};
    assign read_value[8 + 8 * port + 1] = {21'h0, log_tail[port]};
    assign read_value[8 + 8 * port + 2] = {21'h0, log_start[port]};
    assign read_value[8 + 8 * port + 3] = {marker_in[port], 20'h0, log_end[port]};
    assign read_value[8 + 8 * port + 4] = {16'h0, crc_count[port]};
    assign read_value[8 + 8 * port + 5] = {16'h0, type_count[port]};
    assign read_value[8 + 8 * port + 6] = {16'h0, stale_count[port]};
    assign read_value[8 + 8 * port + 7] = {overrun_count[port], drop_count[port]};
  end

  // The select is one-hot and registered, so the core values pass one AND
  // and an OR tree on their way to rdata.
  always_comb begin
    read_data = 32'h0;
    for (int i = 0; i < 40; i++) begin
      read_data = read_data | (read_value[i] & {32{select[i]}});
    end
  end

  assign window_flat  = win_data;
  assign window_value = window_flat[{window_port, window_word, 5'b00000} +: 32];

  // ==========================================================================
  // Transfer state machine
  // ==========================================================================

  // A write waits until both its address and data are valid, and a read is
  // taken only while neither is, so a pending write always goes first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      address     <= 18'h0;
      write_data  <= 32'h0;
      select      <= 40'h0;
      window_port <= 2'b00;
      window_word <= 2'b00;
      read_error  <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= RESP_OKAY;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rresp   <= RESP_OKAY;
      axi_rdata   <= 32'h0;
      win_req     <= 4'h0;
      win_slot    <= 10'h000;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid & axi_wvalid) begin
            address     <= axi_awaddr;
            write_data  <= axi_wdata;
            axi_awready <= 1'b1;
            axi_wready  <= 1'b1;
            state       <= WRITE_TAKE;
          end else if (axi_arvalid & ~axi_awvalid & ~axi_wvalid) begin
            address     <= axi_araddr;
            axi_arready <= 1'b1;
            state       <= READ_TAKE;
          end
        end

        WRITE_TAKE: begin
          axi_awready <= 1'b0;
          axi_wready  <= 1'b0;
          axi_bvalid  <= 1'b1;
          axi_bresp   <= in_map ? RESP_OKAY : RESP_SLVERR;
          state       <= WRITE_RESPONSE;
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state      <= IDLE;
          end
        end

        READ_TAKE: begin
          axi_arready <= 1'b0;
          select      <= select_next;
          read_error  <= ~in_map;
          window_port <= address[15:14];
          window_word <= address[3:2];
          win_slot    <= address[13:4];
          if (window_hit) begin
            state <= WINDOW_WAIT;
          end else begin
            state <= READ_SELECT;
          end
        end

        READ_SELECT: begin
          axi_rdata  <= read_data;
          axi_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
          axi_rvalid <= 1'b1;
          state      <= READ_RESPONSE;
        end

        // The last window handshake must be fully closed before a new request.
        WINDOW_WAIT: begin
          if (~win_ack[window_port]) begin
            win_req[window_port] <= 1'b1;
            state                <= WINDOW_REQUEST;
          end
        end

        WINDOW_REQUEST: begin
          if (win_ack[window_port]) begin
            win_req    <= 4'h0;
            axi_rdata  <= window_value;
            axi_rresp  <= RESP_OKAY;
            axi_rvalid <= 1'b1;
            state      <= READ_RESPONSE;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  // Writes to the core domain are held exactly one cfg_clk cycle, the
  // cycle after the write is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      board_id         <= 8'h00;
      quiet            <= QUIET_RESET;
      epoch_write      <= 1'b0;
      epoch_write_data <= 16'h0000;
      crc_clear        <= 4'h0;
      type_clear       <= 4'h0;
      stale_clear      <= 4'h0;
      drops_clear      <= 4'h0;
      ignored_clear    <= 1'b0;
    end else begin
      epoch_write   <= 1'b0;
      crc_clear     <= 4'h0;
      type_clear    <= 4'h0;
      stale_clear   <= 4'h0;
      drops_clear   <= 4'h0;
      ignored_clear <= 1'b0;
      if ((state == WRITE_TAKE) & global_hit) begin
        case (register_index)
          3'd1: board_id <= write_data[7:0];
          3'd2: quiet <= write_data[15:0];
          3'd3: begin
            epoch_write      <= 1'b1;
            epoch_write_data <= write_data[15:0];
          end
          3'd7: ignored_clear <= 1'b1;
          default: ;
        endcase
      end
      if ((state == WRITE_TAKE) & port_hit) begin
        case (register_index)
          3'd4: crc_clear[port_index] <= 1'b1;
          3'd5: type_clear[port_index] <= 1'b1;
          3'd6: stale_clear[port_index] <= 1'b1;
          3'd7: drops_clear[port_index] <= 1'b1;
          default: ;
        endcase
      end
    end
  end

endmodule
