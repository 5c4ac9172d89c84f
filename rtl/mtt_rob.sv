// Reorder buffer of one port. Slots are allocated in request order at
// acceptance. Tag, page offset, status and the waiting tracker entry sit in
// flip-flops and the PFN in the register file. A completion is taken into a
// holding register, given to the head at once and written to the other
// waiting slots in cycles without a pipeline write.
module mtt_rob
  import mtt_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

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

  logic [ROB_BITS-1:0] head;
  logic [ROB_BITS-1:0] tail;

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

  assign completion_ready = ~|hold_mask;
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
  logic                out_free;
  logic                head_allocated;
  logic                load;
  logic [2:0]          load_status;
  logic [39:0]         load_pfn;
  logic                read_valid;
  logic [ROB_BITS-1:0] read_slot;
  logic [45:0]         read_data;
  logic [ROB_BITS:0]   count;

  assign out_free       = ~rsp_valid | rsp_ready;
  assign head_allocated = count != 0;

  always_comb begin
    load        = 1'b0;
    load_status = status[head];
    load_pfn    = hold_pfn;
    if (head_allocated) begin
      if (ready[head]) begin
        if (status[head] != STATUS_OK)
          load = 1'b1;
        else if (hold_mask[head])
          load = 1'b1;
        else if (in_macro[head] & read_valid & (read_slot == head)) begin
          load     = 1'b1;
          load_pfn = read_data[39:0];
        end
      end else if (result_final & (result_index == head)) begin
        load        = 1'b1;
        load_status = result_status;
        load_pfn    = result_pfn;
      end else if (answer_valid & ~answer.wait_entry & (answer.rob_index == head)) begin
        load        = 1'b1;
        load_status = answer.status;
      end else if (complete_match[head]) begin
        load        = 1'b1;
        load_status = complete_status[head];
        load_pfn    = completion.pfn;
      end
    end
    load = load & out_free;
  end

  // output register
  always_ff @(posedge clk)
    if (rst)
      rsp_valid <= 1'b0;
    else if (out_free)
      rsp_valid <= load;

  always_ff @(posedge clk)
    if (load) begin
      rsp_status <= load_status;
      rsp_tag    <= tag[head];
      rsp_pa     <= (load_status == STATUS_OK) ? {load_pfn, offset[head]} : 52'd0;
    end

  // register file write, pipeline results before held completions
  logic                macro_write;
  logic [ROB_BITS-1:0] macro_slot;
  logic [39:0]         macro_pfn;
  logic                result_write;
  logic                hold_write;
  logic [ROB_BITS-1:0] hold_slot;

  assign result_write = result_ok & ~(load & (result_index == head));

  always_comb begin
    hold_slot = '0;
    for (int i = ROB_DEPTH - 1; i >= 0; i--)
      if (hold_mask[i])
        hold_slot = ROB_BITS'(i);
  end

  assign hold_write  = ~result_write & (|hold_mask) & ~(load & (hold_slot == head));
  assign macro_write = result_write | hold_write;
  assign macro_slot  = result_write ? result_index : hold_slot;
  assign macro_pfn   = result_write ? result_pfn : hold_pfn;

  // register file read of the next head
  logic [ROB_BITS-1:0] next_head;
  logic                read_enable;

  assign next_head   = load ? head + 1'b1 : head;
  assign read_enable = in_macro[next_head];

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
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= next_head;
      tail  <= tail + ROB_BITS'(alloc_valid);
      count <= count + (ROB_BITS + 1)'(alloc_valid) - (ROB_BITS + 1)'(load);
    end

  assign occupancy   = count;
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
        if (load & (head == ROB_BITS'(i))) begin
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
          if (macro_write & (macro_slot == ROB_BITS'(i))) begin
            in_macro[i]  <= 1'b1;
            hold_mask[i] <= 1'b0;
          end
        end
      end

  always_ff @(posedge clk)
    for (int i = 0; i < ROB_DEPTH; i++) begin
      if (alloc_valid & (tail == ROB_BITS'(i))) begin
        tag[i]    <= alloc_tag;
        offset[i] <= alloc_offset;
        writes[i] <= alloc_writes;
      end
      if (result_final & (result_index == ROB_BITS'(i)))
        status[i] <= result_status;
      else if (complete_match[i])
        status[i] <= complete_status[i];
      else if (answer_valid & (answer.rob_index == ROB_BITS'(i)))
        status[i] <= answer.status;
      if (answer_valid & (answer.rob_index == ROB_BITS'(i)))
        entry[i] <= answer.entry;
    end

  always_ff @(posedge clk)
    if (capture)
      hold_pfn <= completion.pfn;

  // responses inside at the last mark
  logic [ROB_BITS+1:0] drain_count;

  always_ff @(posedge clk)
    if (rst)
      drain_count <= '0;
    else if (drain_mark)
      drain_count <= (ROB_BITS + 2)'(count) + (ROB_BITS + 2)'(rsp_valid) + (ROB_BITS + 2)'(alloc_valid)
                     - (ROB_BITS + 2)'(rsp_valid & rsp_ready);
    else if (rsp_valid & rsp_ready & (drain_count != 0))
      drain_count <= drain_count - 1'b1;

  assign drain_done = drain_count == 0;

endmodule
