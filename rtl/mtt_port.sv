// Request port. The request at the pins is compared with the context cache
// ways and asks for both a bank slot and a table slot in the cycle before it is
// registered. Stage 1 then uses the slot its context hit or miss needs, and
// req_ready is low in exactly the cycles in which stage 1 stays held by a lost
// arbitration or a refill. Bank results come back three cycles after stage 1
// and leave in request order through the reorder buffer, which the tracker's
// answers and completions fill for misses.
module mtt_port
  import mtt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic         clearing,

  // request and response pins
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [23:0]  req_key,
  input  logic [63:0]  req_va,
  input  logic [15:0]  req_len,
  input  logic [2:0]   req_access,
  input  logic [7:0]   req_tag,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [51:0]  rsp_pa,
  output logic [2:0]   rsp_status,
  output logic [7:0]   rsp_tag,

  // bank slot for the next cycle
  output logic         bank_want,
  output logic [2:0]   bank_want_bank,
  output logic         bank_want_urgent,
  output logic         bank_refilled,
  input  logic         bank_grant,
  input  logic         hold,

  // bank access, the index from stage 1 and the tag from stage 2
  output logic [7:0]   bank_index,
  output logic [15:0]  bank_tag,

  // bank result, three cycles after stage 1
  input  logic         return_hit,
  input  logic [39:0]  return_pfn,
  input  logic         return_writable,

  // context refill, scheduled a cycle ahead, result two cycles after stage 1
  output logic         refill_want,
  input  logic         refill_grant,
  output logic         refill_active,
  output logic [8:0]   refill_key_index,
  output logic [17:0]  refill_region,
  input  logic         refill_valid,
  input  key_check_t   refill_context,
  input  logic         refill_slot_hit,
  input  logic [8:0]   refill_leaf,

  // context cache drops
  input  logic         key_drop_valid,
  input  logic [8:0]   key_drop_index,
  input  logic         leaf_drop_valid,
  input  logic [8:0]   leaf_drop_index,

  // invalidation ranges of the next cycle, and the drain of older responses
  input  range_t [1:0] range_next,
  input  logic         drain_mark,
  output logic         drain_done,

  // used array
  output logic         used_valid,
  output logic [8:0]   used_leaf,

  // miss path
  output logic         miss_valid,
  output miss_t        miss,
  input  logic         answer_valid,
  input  answer_t      answer,
  input  logic         completion_valid,
  input  completion_t  completion,
  output logic         completion_ready
);

  localparam int WAY_BITS = $clog2(CONTEXT_ENTRIES);

  function automatic logic killed(input logic [8:0] leaf);
    killed = leaf_drop_valid & (leaf == leaf_drop_index);
  endfunction

  function automatic logic page_writes(input logic [2:0] access);
    page_writes = (access == 3'd1) | (access == 3'd3) | (access == 3'd4);
  endfunction

  // context cache
  logic [CONTEXT_ENTRIES-1:0]       context_valid;
  logic [CONTEXT_ENTRIES-1:0]       context_leaf_valid;
  logic [CONTEXT_ENTRIES-1:0][8:0]  context_key_index;
  logic [CONTEXT_ENTRIES-1:0][17:0] context_region;
  logic [CONTEXT_ENTRIES-1:0][8:0]  context_leaf;
  key_check_t [CONTEXT_ENTRIES-1:0] context_fields;
  logic [WAY_BITS-1:0]              context_victim;
  logic [CONTEXT_ENTRIES-1:0]       drop;

  always_comb
    for (int w = 0; w < CONTEXT_ENTRIES; w++)
      drop[w] = (key_drop_valid & (context_key_index[w] == key_drop_index))
                | (context_leaf_valid[w] & killed(context_leaf[w]));

  // lookup from the pins
  // The way compare runs from the pins, and the hit is registered with it
  // from the context flags as a drop in the cycle of acceptance leaves them,
  // so that stage 1 reads its hit from a register.
  logic [CONTEXT_ENTRIES-1:0] pin_match;
  logic                       pin_reuse;
  logic                       pin_hit;
  logic [WAY_BITS-1:0]        pin_way;

  always_comb begin
    pin_way = context_victim;
    for (int w = 0; w < CONTEXT_ENTRIES; w++) begin
      pin_match[w] = context_valid[w] & (context_key_index[w] == req_key[8:0]) & (context_region[w] == req_va[47:30]);
      if (pin_match[w])
        pin_way = WAY_BITS'(w);
    end
  end

  assign pin_reuse = |pin_match;
  assign pin_hit   = |(pin_match & context_leaf_valid & ~drop);

  // stage-1 occupant
  // CHECK is the cycle after acceptance, which acts as LOOKUP on a context
  // hit and as REFILL otherwise. READ waits for the table stations.
  typedef enum logic [2:0] {
    EMPTY,
    CHECK,
    LOOKUP,
    REFILL,
    READ,
    FETCH
  } stage_t;

  stage_t              s1_state;
  logic                s1_bank_granted;
  logic                s1_table_granted;
  logic [1:0]          s1_losses;
  logic [WAY_BITS-1:0] s1_way;
  logic                s1_hit;
  logic                s1_lookup;
  logic                s1_refill;
  logic                s1_reuse;
  logic [ROB_BITS-1:0] s1_rob_index;
  logic [23:0]         s1_key;
  logic [47:0]         s1_va;
  logic                s1_va_high;
  logic [15:0]         s1_len;
  logic [2:0]          s1_access;

  logic accept;
  logic s1_leaves;

  assign accept    = req_valid & req_ready;
  assign s1_lookup = (s1_state == LOOKUP) | ((s1_state == CHECK) & s1_hit);
  assign s1_refill = (s1_state == REFILL) | ((s1_state == CHECK) & ~s1_hit);
  assign s1_leaves = s1_lookup & s1_bank_granted;

  // wants for the next cycle
  // A request at the pins asks for both a bank slot and a table slot, so that
  // neither arbitration waits for the context lookup. Stage 1 uses the one
  // that its hit or miss needs, and the other goes unused.
  always_comb begin
    bank_want        = 1'b0;
    bank_want_urgent = 1'b0;
    refill_want      = 1'b0;
    if (accept) begin
      bank_want   = 1'b1;
      refill_want = 1'b1;
    end else if (s1_lookup & ~s1_bank_granted) begin
      bank_want        = 1'b1;
      bank_want_urgent = (s1_losses != 2'd0) | ~s1_hit;
    end else if (s1_refill & ~s1_table_granted)
      refill_want = 1'b1;
    else if (s1_state == FETCH)
      bank_want = 1'b1;
  end

  // A refilled request has spent most of its budget on the refill, so it asks
  // as refilled, which wins a tie with the other port. Only a lost request in
  // FETCH brings it to LOOKUP, where it is urgent as well, so it loses at most
  // once. The flag comes from registers only, to keep it off the pin paths.
  assign bank_refilled = (s1_state == FETCH) | ((s1_state == LOOKUP) & ~s1_hit & ~s1_bank_granted);

  assign refill_active = s1_refill;

  // Stage 1 wants no slot while ready is high, so the bank follows ready and
  // not the request valid.
  assign bank_want_bank = req_ready ? req_va[14:12] : s1_va[14:12];

  // stage 1 next state
  stage_t s1_state_next;
  logic   s1_hit_next;

  always_comb begin
    s1_state_next = s1_state;
    if (accept)
      s1_state_next = CHECK;
    else
      case (s1_state)
        CHECK:
          if (s1_hit)
            s1_state_next = s1_bank_granted ? EMPTY : LOOKUP;
          else
            s1_state_next = s1_table_granted ? READ : REFILL;
        LOOKUP:
          if (s1_bank_granted)
            s1_state_next = EMPTY;
        REFILL:
          if (s1_table_granted)
            s1_state_next = READ;
        READ:
          s1_state_next = FETCH;
        FETCH:
          s1_state_next = LOOKUP;
        default:
          s1_state_next = EMPTY;
      endcase
  end

  assign s1_hit_next = accept ? pin_hit : s1_hit;

  // ready register
  // req_ready leaves from its own register, loaded with the stage-1 state and
  // grant of the next cycle, so it is high in the same cycles as a ready built
  // from the stage-1 registers. Only the core reset reaches it an edge later.
  logic               room_now;
  logic               room_after;
  logic               ready_next;
  logic               s1_free_next;
  logic [ROB_BITS:0]  occupancy;
  logic               miss_inside;
  logic               rob_bubble;
  logic [ROB_BITS-1:0] alloc_index;

  assign room_now   = (occupancy <= (ROB_BITS + 1)'(ROB_AHEAD_LIMIT))
                      | (miss_inside & (occupancy < (ROB_BITS + 1)'(ROB_DEPTH)));
  assign room_after = (occupancy < (ROB_BITS + 1)'(ROB_AHEAD_LIMIT))
                      | (miss_inside & (occupancy < (ROB_BITS + 1)'(ROB_DEPTH - 1)));
  assign ready_next = ~hold & ~clearing & ~rob_bubble & (accept ? room_after : room_now);

  assign s1_free_next = (s1_state_next == EMPTY)
                        | (((s1_state_next == LOOKUP) | ((s1_state_next == CHECK) & s1_hit_next)) & bank_grant);

  always_ff @(posedge clk)
    if (rst | core_reset)
      req_ready <= 1'b0;
    else
      req_ready <= ready_next & s1_free_next;

  always_ff @(posedge clk)
    if (rst) begin
      s1_state         <= EMPTY;
      s1_bank_granted  <= 1'b0;
      s1_table_granted <= 1'b0;
    end else begin
      s1_state         <= s1_state_next;
      s1_bank_granted  <= bank_grant;
      s1_table_granted <= refill_grant;
    end

  always_ff @(posedge clk)
    if (accept | (s1_state == FETCH))
      s1_losses <= '0;
    else if (s1_lookup & ~s1_bank_granted & (s1_losses != 2'd2))
      s1_losses <= s1_losses + 2'd1;

  logic s1_clk;

  mtt_clock_gate s1_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gclk      (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_way       <= pin_way;
    s1_hit       <= pin_hit;
    s1_reuse     <= pin_reuse;
    s1_rob_index <= alloc_index;
    s1_key       <= req_key;
    s1_va        <= req_va[47:0];
    s1_va_high   <= |req_va[63:48];
    s1_len       <= req_len;
    s1_access    <= req_access;
  end

  // refill
  assign refill_key_index = s1_key[8:0];
  assign refill_region    = s1_va[47:30];

  // A key written while the old context waits in the key table's station
  // is dropped in READ, so the refill must not keep it either.
  logic refill_write;
  logic refill_keep;
  logic key_dropped;
  logic read_dropped;

  assign key_dropped  = key_drop_valid & (key_drop_index == s1_key[8:0]);
  assign refill_write = (s1_state == FETCH) & refill_valid;
  assign refill_keep  = ~key_dropped & ~read_dropped;

  always_ff @(posedge clk)
    read_dropped <= (s1_state == READ) & key_dropped;

  always_ff @(posedge clk)
    if (rst) begin
      context_valid      <= '0;
      context_leaf_valid <= '0;
      context_victim     <= '0;
    end else begin
      for (int w = 0; w < CONTEXT_ENTRIES; w++)
        if (drop[w]) begin
          context_valid[w]      <= 1'b0;
          context_leaf_valid[w] <= 1'b0;
        end
      if (refill_write) begin
        context_valid[s1_way]      <= refill_keep;
        context_leaf_valid[s1_way] <= refill_slot_hit;
        if (~s1_reuse)
          context_victim <= context_victim + 1'b1;
      end
    end

  // context entries, each behind its own gate
  for (genvar w = 0; w < CONTEXT_ENTRIES; w++) begin : context_entry
    logic entry_clk;

    mtt_clock_gate gate (
      .clk       (clk),
      .enable    (refill_write & (s1_way == WAY_BITS'(w))),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      context_key_index[w] <= s1_key[8:0];
      context_region[w]    <= s1_va[47:30];
      context_leaf[w]      <= refill_leaf;
      context_fields[w]    <= refill_context;
    end
  end

  // stage-1 bank access and checks from the context fields
  key_check_t  fields;
  logic [8:0]  s1_leaf;
  logic        s1_leaf_valid;
  logic [16:0] span;
  logic        key_ok;
  logic        span_ok;
  logic        access_ok;
  logic [7:0]  rights_by_access;

  assign fields           = context_fields[s1_way];
  assign s1_leaf          = context_leaf[s1_way];
  assign s1_leaf_valid    = context_leaf_valid[s1_way] & ~killed(s1_leaf);
  assign bank_index       = s1_va[22:15];
  assign span             = {5'd0, s1_va[11:0]} + {1'b0, s1_len};
  assign rights_by_access = {3'd0, fields.rights};
  assign key_ok           = fields.valid & (fields.key_tag == s1_key[23:9]);
  assign span_ok          = ~s1_va_high & (span <= 17'd4096);
  assign access_ok        = rights_by_access[s1_access];

  // stage 2 status
  logic                s2_valid;
  logic [ROB_BITS-1:0] s2_rob_index;
  logic [23:0]         s2_key;
  logic [35:0]         s2_page;
  logic                s2_writes;
  logic                s2_leaf_valid;
  logic [8:0]          s2_leaf;
  logic                s2_key_ok;
  logic                s2_span_ok;
  logic [26:0]         s2_base;
  logic [26:0]         s2_limit;
  logic                s2_bounds_ok;
  logic                s2_access_ok;

  always_ff @(posedge clk)
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_leaves;

  logic s2_clk;

  mtt_clock_gate s2_gate (
    .clk       (clk),
    .enable    (s1_leaves),
    .test_mode (test_mode),
    .gclk      (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_rob_index  <= s1_rob_index;
    s2_key        <= s1_key;
    s2_page       <= s1_va[47:12];
    s2_writes     <= page_writes(s1_access);
    s2_leaf_valid <= s1_leaf_valid;
    s2_leaf       <= s1_leaf;
    s2_key_ok     <= key_ok;
    s2_span_ok    <= span_ok;
    s2_base       <= fields.base;
    s2_limit      <= fields.limit;
    s2_access_ok  <= access_ok;
  end

  // tag for the bank compare, a cycle after the index
  assign bank_tag = {s2_leaf, s2_page[17:11]};

  // The base and limit compare runs here rather than in stage 1, where it
  // would follow the context select, and stage 3 forms the status.
  assign s2_bounds_ok = s2_span_ok & (s2_page[35:9] >= s2_base) & (s2_page[35:9] <= s2_limit);

  // stages 3 and 4 wait for the bank
  logic                s3_valid;
  logic [ROB_BITS-1:0] s3_rob_index;
  logic [23:0]         s3_key;
  logic [35:0]         s3_page;
  logic                s3_writes;
  logic                s3_leaf_valid;
  logic [8:0]          s3_leaf;
  logic                s3_key_ok;
  logic                s3_bounds_ok;
  logic                s3_access_ok;
  logic [2:0]          s3_status;
  logic                s4_valid;
  logic                s4_lookup;
  logic [ROB_BITS-1:0] s4_rob_index;
  logic [23:0]         s4_key;
  logic [35:0]         s4_page;
  logic                s4_writes;
  logic                s4_leaf_valid;
  logic [8:0]          s4_leaf;
  logic [2:0]          s4_status;

  always_ff @(posedge clk)
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end

  always_ff @(posedge clk) begin
    s3_rob_index  <= s2_rob_index;
    s3_key        <= s2_key;
    s3_page       <= s2_page;
    s3_writes     <= s2_writes;
    s3_leaf_valid <= s2_leaf_valid & ~killed(s2_leaf);
    s3_leaf       <= s2_leaf;
    s3_key_ok     <= s2_key_ok;
    s3_bounds_ok  <= s2_bounds_ok;
    s3_access_ok  <= s2_access_ok;
    s4_rob_index  <= s3_rob_index;
    s4_key        <= s3_key;
    s4_page       <= s3_page;
    s4_writes     <= s3_writes;
    s4_leaf_valid <= s3_leaf_valid & ~killed(s3_leaf);
    s4_leaf       <= s3_leaf;
    s4_status     <= s3_status;
  end

  always_comb
    if (~s3_key_ok)
      s3_status = STATUS_KEY_ERROR;
    else if (~s3_bounds_ok)
      s3_status = STATUS_BOUNDS_ERROR;
    else if (~s3_access_ok)
      s3_status = STATUS_ACCESS_ERROR;
    else
      s3_status = STATUS_OK;

  // invalidation ranges
  // The port keeps its own copy of the engine's ranges, loaded from their next
  // value, so that the copy equals them. Stage 2 compares the page with the
  // bounds in 9-bit pieces and stage 3 completes the compare from the
  // registered pieces, so stage 3 meets the ranges that the engine showed a
  // cycle before. That holds because the engine shows an accepted
  // invalidation a cycle after its acceptance edge A (at A + 1), so a request
  // accepted at A meets it here.
  typedef struct packed {
    logic       key_match;
    logic [3:0] above_first;
    logic [3:0] at_first;
    logic [3:0] below_last;
    logic [3:0] at_last;
  } range_check_t;

  // a is at least b, from the flags of their pieces, lowest piece first
  function automatic logic not_below(input logic [3:0] greater, input logic [3:0] equal);
    not_below = 1'b1;
    for (int k = 0; k < 4; k++)
      not_below = greater[k] | (equal[k] & not_below);
  endfunction

  range_t [1:0]       range_copy;
  range_check_t [1:0] s3_check;
  logic               s3_forced;

  always_ff @(posedge clk)
    range_copy <= range_next;

  always_ff @(posedge clk)
    for (int r = 0; r < 2; r++) begin
      s3_check[r].key_match <= range_copy[r].valid & (range_copy[r].key_index == s2_key[8:0]);
      for (int k = 0; k < 4; k++) begin
        s3_check[r].above_first[k] <= s2_page[9 * k +: 9] > range_copy[r].first[9 * k +: 9];
        s3_check[r].at_first[k]    <= s2_page[9 * k +: 9] == range_copy[r].first[9 * k +: 9];
        s3_check[r].below_last[k]  <= s2_page[9 * k +: 9] < range_copy[r].last[9 * k +: 9];
        s3_check[r].at_last[k]     <= s2_page[9 * k +: 9] == range_copy[r].last[9 * k +: 9];
      end
    end

  always_comb begin
    s3_forced = 1'b0;
    for (int r = 0; r < 2; r++)
      if (s3_check[r].key_match & not_below(s3_check[r].above_first, s3_check[r].at_first)
          & not_below(s3_check[r].below_last, s3_check[r].at_last))
        s3_forced = 1'b1;
  end

  always_ff @(posedge clk) begin
    s4_lookup <= s3_key_ok & s3_bounds_ok & s3_access_ok & s3_leaf_valid & ~killed(s3_leaf) & ~s3_forced;
  end

  // result
  logic       s4_hit;
  logic       s4_miss;
  logic [2:0] s4_final;

  assign s4_hit = s4_lookup & return_hit;

  always_comb begin
    s4_miss  = (s4_status == STATUS_OK) & ~s4_hit;
    s4_final = s4_status;
    if (s4_hit & s4_writes & ~return_writable)
      s4_final = STATUS_ACCESS_ERROR;
  end

  always_ff @(posedge clk)
    if (rst)
      used_valid <= 1'b0;
    else
      used_valid <= s4_valid & s4_hit;

  always_ff @(posedge clk)
    used_leaf <= s4_leaf;

  always_ff @(posedge clk)
    if (rst)
      miss_valid <= 1'b0;
    else
      miss_valid <= s4_valid & s4_miss;

  logic miss_clk;

  mtt_clock_gate miss_gate (
    .clk       (clk),
    .enable    (s4_valid & s4_miss),
    .test_mode (test_mode),
    .gclk      (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss.rob_index  <= s4_rob_index;
    miss.key        <= s4_key;
    miss.page       <= s4_page;
    miss.writes     <= s4_writes;
    miss.leaf_valid <= s4_leaf_valid & ~killed(s4_leaf);
    miss.leaf       <= s4_leaf;
  end

  // reorder buffer
  mtt_rob rob (
    .clk              (clk),
    .rst              (rst),
    .flush            (core_reset),
    .test_mode        (test_mode),
    .alloc_valid      (accept),
    .alloc_tag        (req_tag),
    .alloc_offset     (req_va[11:0]),
    .alloc_writes     (page_writes(req_access)),
    .alloc_index      (alloc_index),
    .occupancy        (occupancy),
    .miss_inside      (miss_inside),
    .result_valid     (s4_valid),
    .result_index     (s4_rob_index),
    .result_miss      (s4_miss),
    .result_status    (s4_final),
    .result_pfn       (return_pfn),
    .answer_valid     (answer_valid),
    .answer           (answer),
    .completion_valid (completion_valid),
    .completion       (completion),
    .completion_ready (completion_ready),
    .bubble           (rob_bubble),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_pa           (rsp_pa),
    .rsp_status       (rsp_status),
    .rsp_tag          (rsp_tag),
    .drain_mark       (drain_mark),
    .drain_done       (drain_done)
  );

endmodule
