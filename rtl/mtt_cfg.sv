// Configuration registers on core_clk, and the core side of the ring handshake. A request from
// mtt_ring is applied or read in the cycle after it is seen, and a key_command with bit 31 or 30
// runs a key-table access before the acknowledge. The registers are reset only when both domains
// are in reset. A key-table access that a core reset cuts is dropped and answered busy, and the
// ring's request must then fall before a new one is taken.
module mtt_cfg (
  input  logic         core_clk,
  input  logic         core_full_reset,
  input  logic         core_reset,

  // ring handshake, held data from ring_clk
  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [15:0]  ring_address,
  input  logic [31:0]  ring_wdata,
  output logic         cfg_ack,
  output logic         cfg_busy,
  output logic [31:0]  cfg_rdata,

  // status
  input  logic         clear_busy,
  input  logic         inval_active,
  input  logic [7:0]   entries_used,
  input  logic         event_posted,

  // settings
  output logic [31:0]  sweep_period,
  output logic [7:0]   idle_limit,
  output logic [51:5]  event_base,
  output logic [4:0]   event_log2,
  output logic [31:0]  event_tail,
  output logic [31:0]  event_head,

  // key-table access
  output logic         key_cfg_valid,
  output logic         key_cfg_write,
  output logic [8:0]   key_cfg_index,
  output logic [127:0] key_cfg_wdata,
  input  logic         key_cfg_done,
  input  logic [127:0] key_cfg_rdata
);

  // register map
  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] STATUS        = 16'h0001;
  localparam logic [15:0] SWEEP_PERIOD  = 16'h0002;
  localparam logic [15:0] IDLE_LIMIT    = 16'h0003;
  localparam logic [15:0] EVENT_BASE_LO = 16'h0004;
  localparam logic [15:0] EVENT_BASE_HI = 16'h0005;
  localparam logic [15:0] EVENT_LOG2    = 16'h0006;
  localparam logic [15:0] EVENT_HEAD    = 16'h0007;
  localparam logic [15:0] EVENT_TAIL    = 16'h0008;
  localparam logic [15:0] KEY_DATA0     = 16'h0010;
  localparam logic [15:0] KEY_DATA1     = 16'h0011;
  localparam logic [15:0] KEY_DATA2     = 16'h0012;
  localparam logic [15:0] KEY_DATA3     = 16'h0013;
  localparam logic [15:0] KEY_COMMAND   = 16'h0014;

  localparam logic [31:0] IDENTITY = 32'h4D54_5401;

  // request from the ring
  logic request_seen;

  mtt_sync #(.WIDTH(1)) request_sync (
    .clk (core_clk),
    .rst (core_full_reset),
    .d   (ring_req),
    .q   (request_seen)
  );

  logic key_request;
  logic start;
  logic write;
  logic read;
  logic key_start;

  assign start     = request_seen & ~key_request & ~cfg_ack;
  assign write     = start & ring_write;
  assign read      = start & ~ring_write;
  assign key_start = write & (ring_address == KEY_COMMAND) & (ring_wdata[31] | ring_wdata[30]);

  // writable registers
  logic [127:0] key_data;

  always_ff @(posedge core_clk)
    if (core_full_reset) begin
      sweep_period  <= '0;
      idle_limit    <= 8'd4;
      event_base    <= '0;
      event_log2    <= '0;
      event_tail    <= '0;
      key_data      <= '0;
      key_cfg_index <= '0;
    end else begin
      if (write) begin
        case (ring_address)
          SWEEP_PERIOD:  sweep_period        <= ring_wdata;
          IDLE_LIMIT:    idle_limit          <= ring_wdata[7:0];
          EVENT_BASE_LO: event_base[31:5]    <= ring_wdata[31:5];
          EVENT_BASE_HI: event_base[51:32]   <= ring_wdata[19:0];
          EVENT_LOG2:    event_log2          <= ring_wdata[4:0];
          EVENT_TAIL:    event_tail          <= ring_wdata;
          KEY_DATA0:     key_data[31:0]      <= ring_wdata;
          KEY_DATA1:     key_data[63:32]     <= ring_wdata;
          KEY_DATA2:     key_data[95:64]     <= ring_wdata;
          KEY_DATA3:     key_data[127:96]    <= ring_wdata;
          KEY_COMMAND:   key_cfg_index       <= ring_wdata[8:0];
          default: ;
        endcase
      end
      if (key_request && key_cfg_done && !key_cfg_write)
        key_data <= key_cfg_rdata;
    end

  assign key_cfg_wdata = key_data;

  // event count
  always_ff @(posedge core_clk)
    if (core_full_reset)
      event_head <= '0;
    else if (event_posted)
      event_head <= event_head + 32'd1;

  // read data
  logic [31:0] read_value;

  always_comb
    case (ring_address)
      ID:            read_value = IDENTITY;
      STATUS:        read_value = {16'd0, entries_used, 6'd0, inval_active, clear_busy};
      SWEEP_PERIOD:  read_value = sweep_period;
      IDLE_LIMIT:    read_value = {24'd0, idle_limit};
      EVENT_BASE_LO: read_value = {event_base[31:5], 5'd0};
      EVENT_BASE_HI: read_value = {12'd0, event_base[51:32]};
      EVENT_LOG2:    read_value = {27'd0, event_log2};
      EVENT_HEAD:    read_value = event_head;
      EVENT_TAIL:    read_value = event_tail;
      KEY_DATA0:     read_value = key_data[31:0];
      KEY_DATA1:     read_value = key_data[63:32];
      KEY_DATA2:     read_value = key_data[95:64];
      KEY_DATA3:     read_value = key_data[127:96];
      KEY_COMMAND:   read_value = {23'd0, key_cfg_index};
      default:       read_value = '0;
    endcase

  // Held for the ring while cfg_ack is high, so it needs no reset
  always_ff @(posedge core_clk)
    if (read)
      cfg_rdata <= read_value;

  // handshake and key-table access
  // A request that falls during a key-table access was cut by a ring reset.
  // The access still completes, whole, and is then not acknowledged.
  logic dropped;

  // Masked at once by a core reset, so that no access starts after the reset
  // has asserted and a busy answer always means that nothing was written.
  assign key_cfg_valid = key_request & ~core_reset;

  always_ff @(posedge core_clk)
    if (core_full_reset) begin
      cfg_ack       <= 1'b0;
      cfg_busy      <= 1'b0;
      key_request   <= 1'b0;
      key_cfg_write <= 1'b0;
      dropped       <= 1'b0;
    end else begin
      // With bits 31 and 30 both set, the write is done and the read is not
      if (key_start) begin
        key_request   <= 1'b1;
        key_cfg_write <= ring_wdata[31];
        dropped       <= 1'b0;
      end else if (start) begin
        cfg_ack  <= 1'b1;
        cfg_busy <= 1'b0;
      end

      if (key_request) begin
        if (!request_seen)
          dropped <= 1'b1;
        if (key_cfg_done || core_reset) begin
          key_request <= 1'b0;
          if (request_seen && !dropped) begin
            cfg_ack  <= 1'b1;
            cfg_busy <= ~key_cfg_done;
          end
        end
      end

      if (cfg_ack && !request_seen)
        cfg_ack <= 1'b0;
    end

endmodule
