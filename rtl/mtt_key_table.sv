// Key context table, 512 contexts in two banks by key[0]. A refill read owns
// its cycle, and ring and tracker accesses take cycles without one. The clearing
// sweep that follows a reset of both domains also empties the table.
module mtt_key_table
  import mtt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         full_reset,
  input  logic         clear_active,
  input  logic [7:0]   clear_index,

  // refill read granted by the slot cache, context two cycles later
  input  logic         refill_read,
  input  logic [8:0]   refill_key_index,
  output key_check_t   refill_context,

  // ring access
  input  logic         key_cfg_valid,
  input  logic         key_cfg_write,
  input  logic [8:0]   key_cfg_index,
  input  logic [127:0] key_cfg_wdata,
  output logic         key_cfg_done,
  output logic [127:0] key_cfg_rdata,

  // tracker read of pd and top_base
  input  logic         track_read_valid,
  input  logic [8:0]   track_read_index,
  output logic         track_read_done,
  output key_context_t track_read_context,

  // a written key leaves both context caches
  output logic         key_drop_valid,
  output logic [8:0]   key_drop_index
);

  // ring and tracker accesses, the ring first
  logic       side_go;
  logic       side_ring;
  logic       side_write;
  logic [8:0] side_index;
  logic       side_pending;
  logic       side_was_ring;
  logic       side_bank;
  logic       refill_bank;

  assign side_ring  = key_cfg_valid;
  assign side_index = side_ring ? key_cfg_index : track_read_index;
  assign side_write = side_ring & key_cfg_write;
  assign side_go    = ~refill_read & ~clear_active & ~side_pending & (key_cfg_valid | track_read_valid);

  // clearing after a full reset, until the sweep has ended
  logic clearing;
  logic clear_was_active;

  always_ff @(posedge clk)
    if (rst)
      clear_was_active <= 1'b0;
    else
      clear_was_active <= clear_active;

  always_ff @(posedge clk)
    if (full_reset)
      clearing <= 1'b1;
    else if (clear_was_active & ~clear_active)
      clearing <= 1'b0;

  always_ff @(posedge clk)
    if (rst)
      side_pending <= 1'b0;
    else
      side_pending <= side_go;

  always_ff @(posedge clk) begin
    side_was_ring <= side_ring;
    side_bank     <= side_index[0];
    refill_bank   <= refill_key_index[0];
  end

  // banks
  logic [1:0][127:0] rdata;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic       ce;
    logic       we;
    logic [7:0] addr;

    always_comb
      if (clear_active) begin
        ce   = clearing;
        we   = 1'b1;
        addr = clear_index;
      end else if (refill_read) begin
        ce   = refill_key_index[0] == 1'(b);
        we   = 1'b0;
        addr = refill_key_index[8:1];
      end else begin
        ce   = side_go & (side_index[0] == 1'(b));
        we   = side_write;
        addr = side_index[8:1];
      end

    mtt_sram_256x128 memory (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (clear_active ? 128'd0 : key_cfg_wdata),
      .rdata (rdata[b])
    );
  end

  // refill station
  // The checked fields of the row are registered beside the macros, because
  // the ports are a long way off. Captured every cycle, the ports take them
  // only with the slot cache's refill result.
  always_ff @(posedge clk)
    if (refill_bank)
      refill_context <= {rdata[1][126:73], rdata[1][5:1], rdata[1][20:6], rdata[1][0]};
    else
      refill_context <= {rdata[0][126:73], rdata[0][5:1], rdata[0][20:6], rdata[0][0]};

  assign key_cfg_done       = side_pending & side_was_ring;
  assign key_cfg_rdata      = rdata[side_bank];
  assign track_read_done    = side_pending & ~side_was_ring;
  assign track_read_context = key_context_t'(rdata[side_bank]);

  // The drop goes out in the cycle of the write, so that a refill that read
  // the old context in the cycle before is not kept either.
  assign key_drop_valid = side_go & side_write;
  assign key_drop_index = key_cfg_index;

endmodule
