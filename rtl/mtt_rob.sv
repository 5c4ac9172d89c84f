// Reorder buffer of one port. Slots are allocated in request order at
// acceptance. Tag, page offset, status and the waiting tracker entry sit in
// flip-flops and the PFN in the register file. A completion is taken into a
// holding register, which the head reads a cycle later and from which the
// other waiting slots are written in cycles without a pipeline write.
module mtt_rob
  import mtt_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,
  input  logic                test_mode,

  // allocation at acceptance
  input  logic                alloc_valid,
  input  logic [7:0]          alloc_tag,
  input  logic [11:0]         alloc_offset,
  input  logic                alloc_writes,
  output logic [ROB_BITS-1:0] alloc_index,
  output logic [ROB_BITS:0]   occupancy,
  output logic                miss_inside,

  // pipeline result, a miss waits for the tracker's answer
  input  logic                result_valid,
  input  logic [ROB_BITS-1:0] result_index,
  input  logic                result_miss,
  input  logic [2:0]          result_status,
  input  logic [39:0]         result_pfn,

  // tracker answers and completions
  input  logic                answer_valid,
  input  answer_t             answer,
  input  logic                completion_valid,
  input  completion_t         completion,
  output logic                completion_ready,
  output logic                bubble,

  // response pins
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [51:0]         rsp_pa,
  output logic [2:0]          rsp_status,
  output logic [7:0]          rsp_tag,

  // drain of the responses inside at the mark
  input  logic                drain_mark,
  output logic                drain_done
);

  // slot state
  logic [ROB_DEPTH-1:0]                 ready;
  logic [ROB_DEPTH-1:0]                 in_macro;
  logic [ROB_DEPTH-1:0]                 waiting;
  logic [ROB_DEPTH-1:0]                 writes;
  logic [ROB_DEPTH-1:0]                 missed;
  logic [ROB_DEPTH-1:0][2:0]            status;
  logic [ROB_DEPTH-1:0][7:0]            tag;
  logic [ROB_DEPTH-1:0][11:0]           offset;
  logic [ROB_DEPTH-1:0][ENTRY_BITS-1:0] entry;

  logic [ROB_BITS-1:0]  head;
  logic [ROB_DEPTH-1:0] head_select;
  logic [ROB_BITS-1:0]  tail;

  assign alloc_index = tail;

  // pipeline result
  logic result_final;
  logic result_ok;

  assign result_final = result_valid & ~result_miss;
  assign result_ok    = result_final & (result_status == STATUS_OK);

  // completion capture
  logic [ROB_DEPTH-1:0] hold_mask;
  logic [39:0]          hold_pfn;
  logic                 capture;
  logic [ROB_DEPTH-1:0] complete_match;
  logic [ROB_DEPTH-1:0][2:0] complete_status;
  logic                 hold_any;

  assign hold_any         = |hold_mask;
  assign completion_ready = ~hold_any;
  assign capture          = completion_valid & completion_ready;
  assign bubble           = completion_valid & ~completion_ready;

  always_comb
    for (int i = 0; i < ROB_DEPTH; i++) begin
      complete_match[i] = capture & ((waiting[i] & (entry[i] == completion.entry))
                          | (answer_valid & answer.wait_entry & (answer.rob_index == ROB_BITS'(i))
                             & (answer.entry == completion.entry)));
      complete_status[i] = completion.status;
      if ((completion.status == STATUS_OK) & writes[i] & ~completion.writable)
        complete_status[i] = STATUS_ACCESS_ERROR;
    end

  // head and its source
  // The head's own flags are read from registers, so that only the pipeline
  // result decides late. Answers and completions reach the head through its
  // flags, a cycle after they arrive.
  logic                out_free;
  logic                spare_valid;
  logic                head_allocated;
  logic                head_ready;
  logic [2:0]          head_status;
  logic                head_hold;
  logic                head_in_macro;
  logic                head_after_in_macro;
  logic [7:0]          head_tag;
  logic [11:0]         head_offset;
  logic                head_stored;
  logic                result_at_head;
  logic                load;
  logic [2:0]          load_status;
  logic [39:0]         load_pfn;
  logic                read_valid;
  logic [ROB_BITS-1:0] read_slot;
  logic [45:0]         read_data;
  logic [ROB_BITS:0]   count;
  logic [ROB_BITS:0]   count_up;
  logic [ROB_BITS:0]   count_down;
  logic [ROB_BITS:0]   count_next;

  assign out_free       = ~rsp_valid | rsp_ready;
  assign head_allocated = count != 0;

  // head fields, selected by the one-hot copy of the head pointer
  always_comb begin
    head_ready          = 1'b0;
    head_status         = '0;
    head_hold           = 1'b0;
    head_in_macro       = 1'b0;
    head_after_in_macro = 1'b0;
    head_tag            = '0;
    head_offset         = '0;
    for (int i = 0; i < ROB_DEPTH; i++) begin
      head_ready          = head_ready | (head_select[i] & ready[i]);
      head_status         = head_status | ({3{head_select[i]}} & status[i]);
      head_hold           = head_hold | (head_select[i] & hold_mask[i]);
      head_in_macro       = head_in_macro | (head_select[i] & in_macro[i]);
      head_after_in_macro = head_after_in_macro | (head_select[(i + ROB_DEPTH - 1) % ROB_DEPTH] & in_macro[i]);
      head_tag            = head_tag | ({8{head_select[i]}} & tag[i]);
      head_offset         = head_offset | ({12{head_select[i]}} & offset[i]);
    end
  end

  assign head_stored    = head_allocated & head_ready
                          & ((head_status != STATUS_OK) | head_hold | (head_in_macro & read_valid & (read_slot == head)));
  assign result_at_head = result_valid & (result_index == head);

  always_comb begin
    load = head_stored;
    if (head_allocated & ~head_ready)
      load = result_at_head & ~result_miss;
    load = load & ~spare_valid;
  end

  always_comb
    if (head_ready) begin
      load_status = head_status;
      load_pfn    = head_hold ? hold_pfn : read_data[39:0];
    end else begin
      load_status = result_status;
      load_pfn    = result_pfn;
    end

  // output register and its spare
  // The head leaves whenever the spare is empty, into the output register if
  // that is free and into the spare otherwise, so that rsp_ready reaches the
  // output registers only. Each payload register follows its source while it
  // is free, because it only counts once its valid is set.
  logic [2:0]  new_status;
  logic [7:0]  new_tag;
  logic [51:0] new_pa;
  logic [2:0]  spare_status;
  logic [7:0]  spare_tag;
  logic [51:0] spare_pa;

  assign new_status = load_status;
  assign new_tag    = head_tag;
  assign new_pa     = (load_status == STATUS_OK) ? {load_pfn, head_offset} : 52'd0;

  // The response registers empty on the synchronizer output, a cycle before
  // the rest of the buffer is reset, so that no response leaves after the
  // reset has reached the pins.
  always_ff @(posedge clk)
    if (rst | flush) begin
      rsp_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free)
        rsp_valid <= spare_valid | load;
      spare_valid <= (spare_valid | load) & ~out_free;
    end

  logic response_clk;

  mtt_clock_gate response_gate (
    .clk       (clk),
    .enable    (out_free),
    .test_mode (test_mode),
    .gclk      (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_status <= spare_valid ? spare_status : new_status;
    rsp_tag    <= spare_valid ? spare_tag : new_tag;
    rsp_pa     <= spare_valid ? spare_pa : new_pa;
  end

  always_ff @(posedge clk)
    if (~spare_valid) begin
      spare_status <= new_status;
      spare_tag    <= new_tag;
      spare_pa     <= new_pa;
    end

  // register file write, pipeline results before held completions
  // A result for the head goes straight out unless the spare is taken.
  // The held slot to write is picked a cycle ahead from the registered mask,
  // skipping the one picked last, and a pick whose slot has left in between
  // writes nothing.
  logic                 macro_write;
  logic [ROB_BITS-1:0]  macro_slot;
  logic [39:0]          macro_pfn;
  logic                 result_write;
  logic                 hold_write;
  logic [ROB_DEPTH-1:0] hold_pick;
  logic [ROB_BITS-1:0]  hold_pick_slot;
  logic [ROB_DEPTH-1:0] pick_next;
  logic [ROB_BITS-1:0]  pick_next_slot;
  logic [ROB_DEPTH-1:0] pick_candidates;

  assign result_write = result_ok & ~(~spare_valid & (result_index == head));

  always_comb begin
    pick_candidates = hold_mask & ~hold_pick;
    pick_next       = '0;
    pick_next_slot  = '0;
    for (int i = ROB_DEPTH - 1; i >= 0; i--)
      if (pick_candidates[i]) begin
        pick_next      = ROB_DEPTH'(1) << i;
        pick_next_slot = ROB_BITS'(i);
      end
  end

  always_ff @(posedge clk)
    if (rst)
      hold_pick <= '0;
    else
      hold_pick <= pick_next;

  always_ff @(posedge clk)
    hold_pick_slot <= pick_next_slot;

  assign hold_write  = ~result_write & (|(hold_pick & hold_mask));
  assign macro_write = result_write | hold_write;
  assign macro_slot  = result_write ? result_index : hold_pick_slot;
  assign macro_pfn   = result_write ? result_pfn : hold_pfn;

  // register file read of the next head
  logic [ROB_BITS-1:0] head_after;
  logic [ROB_BITS-1:0] next_head;
  logic                read_enable;

  assign head_after  = head + 1'b1;
  assign next_head   = load ? head_after : head;
  assign read_enable = load ? head_after_in_macro : head_in_macro;

  always_ff @(posedge clk)
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= read_enable;

  always_ff @(posedge clk)
    read_slot <= next_head;

  mtt_regfile_32x46 memory (
    .clk   (clk),
    .we    (macro_write),
    .waddr (macro_slot),
    .wdata ({6'd0, macro_pfn}),
    .re    (read_enable),
    .raddr (next_head),
    .rdata (read_data)
  );

  // pointers
  always_ff @(posedge clk)
    if (rst) begin
      head        <= '0;
      head_select <= ROB_DEPTH'(1);
      tail        <= '0;
      count       <= '0;
    end else begin
      head  <= next_head;
      if (load)
        head_select <= {head_select[ROB_DEPTH-2:0], head_select[ROB_DEPTH-1]};
      tail  <= tail + ROB_BITS'(alloc_valid);
      count <= count_next;
    end

  // The counts on either side are formed without the request pins, which
  // pick one last. The pick is written as gates, because synthesis would
  // otherwise fold the three values into one adder behind the pins.
  assign count_up   = count + 1'b1;
  assign count_down = count - 1'b1;
  assign count_next = ({(ROB_BITS + 1){alloc_valid & ~load}} & count_up)
                      | ({(ROB_BITS + 1){~alloc_valid & load}} & count_down)
                      | ({(ROB_BITS + 1){alloc_valid ~^ load}} & count);

  assign occupancy   = count + (ROB_BITS + 1)'(spare_valid) + (ROB_BITS + 1)'(rsp_valid);
  assign miss_inside = |missed;

  // slot flags
  always_ff @(posedge clk)
    if (rst) begin
      ready     <= '0;
      in_macro  <= '0;
      waiting   <= '0;
      missed    <= '0;
      hold_mask <= '0;
    end else
      for (int i = 0; i < ROB_DEPTH; i++) begin
        if (load & head_select[i]) begin
          ready[i]     <= 1'b0;
          in_macro[i]  <= 1'b0;
          waiting[i]   <= 1'b0;
          missed[i]    <= 1'b0;
          hold_mask[i] <= 1'b0;
        end else begin
          if (result_valid & result_miss & (result_index == ROB_BITS'(i)))
            missed[i] <= 1'b1;
          if (result_final & (result_index == ROB_BITS'(i)))
            ready[i] <= 1'b1;
          if (answer_valid & ~answer.wait_entry & (answer.rob_index == ROB_BITS'(i)))
            ready[i] <= 1'b1;
          if (answer_valid & answer.wait_entry & (answer.rob_index == ROB_BITS'(i)))
            waiting[i] <= 1'b1;
          if (complete_match[i]) begin
            ready[i]     <= 1'b1;
            waiting[i]   <= 1'b0;
            hold_mask[i] <= complete_status[i] == STATUS_OK;
          end
          if ((result_write & (result_index == ROB_BITS'(i))) | (hold_write & hold_pick[i])) begin
            in_macro[i]  <= 1'b1;
            hold_mask[i] <= 1'b0;
          end
        end
      end

  // slot fields, each slot behind its own gate
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : slot
    logic slot_clk;

    mtt_clock_gate gate (
      .clk       (clk),
      .enable    (alloc_valid & (tail == ROB_BITS'(i))),
      .test_mode (test_mode),
      .gclk      (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag[i]    <= alloc_tag;
      offset[i] <= alloc_offset;
      writes[i] <= alloc_writes;
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < ROB_DEPTH; i++) begin
      if (result_valid & (result_index == ROB_BITS'(i)))
        status[i] <= result_status;
      else if (complete_match[i])
        status[i] <= complete_status[i];
      else if (answer_valid & (answer.rob_index == ROB_BITS'(i)))
        status[i] <= answer.status;
      if (answer_valid & (answer.rob_index == ROB_BITS'(i)))
        entry[i] <= answer.entry;
    end

  logic hold_clk;

  mtt_clock_gate hold_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gclk      (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_pfn <= completion.pfn;

  // responses inside at the last mark
  // The sums are formed from registers, and the request and response pins
  // only pick one of them.
  logic [ROB_BITS+1:0] drain_count;
  logic [ROB_BITS+1:0] present;
  logic [ROB_BITS+1:0] present_more;
  logic [ROB_BITS+1:0] present_less;
  logic [ROB_BITS+1:0] present_next;
  logic                transfer;

  assign transfer     = rsp_valid & rsp_ready;
  assign present      = (ROB_BITS + 2)'(occupancy);
  assign present_more = present + 1'b1;
  assign present_less = present - 1'b1;
  assign present_next = ({(ROB_BITS + 2){alloc_valid & ~transfer}} & present_more)
                        | ({(ROB_BITS + 2){~alloc_valid & transfer}} & present_less)
                        | ({(ROB_BITS + 2){alloc_valid ~^ transfer}} & present);

  always_ff @(posedge clk)
    if (rst)
      drain_count <= '0;
    else if (drain_mark)
      drain_count <= present_next;
    else if (transfer & (drain_count != 0))
      drain_count <= drain_count - 1'b1;

  assign drain_done = drain_count == 0;

endmodule
