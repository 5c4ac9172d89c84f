// Race counts of the race run, taken from the design's own state

// The sign-off bench must not look inside dut, and the netlist runs have none of
// these names, so this probe is bound in only by the race build of
// scripts/bench_cases.mk and is not listed in design.json.
module mtt_race_probe;
  import mtt_pkg::*;

  longint fill_in_flight = 0;
  longint allocation_in_flight = 0;
  longint purge_after_fill = 0;
  longint resume_in_drain = 0;
  longint marks_seen = 0;
  longint resumes_seen = 0;

  bit trace = 1'b0;

  initial begin
    mtt_tb.race_probe_bound = 1'b1;
    trace = $test$plusargs("verbose");
  end

  function automatic bit group_in(logic [8:0] key_index, logic [32:0] group, range_t range);
    return key_index == range.key_index && group >= range.first[35:3] && group <= range.last[35:3];
  endfunction

  function automatic bit region_in(logic [8:0] key_index, logic [17:0] region, range_t range);
    return key_index == range.key_index && region >= range.first[35:18] && region <= range.last[35:18];
  endfunction

  // The crossbar keeps no key with its held beat, so it is taken from the fill register.
  logic [8:0] held_key = '0;

  always @(posedge mtt_tb.core_clk)
    if (mtt_tb.dut.tracker.fill_valid && !mtt_tb.dut.tracker.fill.high)
      held_key <= mtt_tb.dut.tracker.fill.key_index;

  // marks and resumes as they leave the engine
  // The entry states are compared by name, so that a renamed state gives a count
  // of zero, which fails the run, rather than a wrong count.
  always @(posedge mtt_tb.core_clk) begin
    range_t mark;
    bit fill_hit;
    bit allocation_hit;
    mark = mtt_tb.dut.inval.compare_range;

    if (mtt_tb.dut.inval.mark_valid) begin
      marks_seen++;
      fill_hit = 1'b0;
      allocation_hit = 1'b0;
      for (int i = 0; i < TRACKER_ENTRIES; i++) begin
        string state;
        logic [8:0] key_index;
        logic [35:0] page;
        state = mtt_tb.dut.tracker.state[i].name();
        key_index = mtt_tb.dut.tracker.key_index[i];
        page = mtt_tb.dut.tracker.page[i];
        if (state == "PTE_WAIT" && !mtt_tb.dut.tracker.direct[i] && group_in(key_index, page[35:3], mark))
          fill_hit = 1'b1;
        if (mtt_tb.dut.tracker.busy[i] && mtt_tb.dut.tracker.owner[i] && region_in(key_index, page[35:18], mark))
          allocation_hit = 1'b1;
        if (trace && mtt_tb.dut.tracker.busy[i])
          $display("race probe:   entry %0d %s key %0d page %h owner %0d", i, state, key_index, page,
                   mtt_tb.dut.tracker.owner[i]);
      end

      // beats past the AXI input register: the tracker's fill register and the crossbar's held first beat
      if (mtt_tb.dut.tracker.fill_valid
          && group_in(mtt_tb.dut.tracker.fill.key_index, mtt_tb.dut.tracker.fill.group, mark))
        fill_hit = 1'b1;
      if (mtt_tb.dut.xbar.held_valid && group_in(held_key, mtt_tb.dut.xbar.held_group, mark))
        fill_hit = 1'b1;

      if (trace)
        $display("race probe: mark at %0d, key %0d pages %h to %h, fill %0d allocation %0d", mtt_tb.cycle,
                 mark.key_index, mark.first, mark.last, fill_hit, allocation_hit);
      fill_in_flight += fill_hit;
      allocation_in_flight += allocation_hit;
    end

    if (mtt_tb.dut.inval.resume_valid) begin
      resumes_seen++;
      if (mtt_tb.dut.inval.phase.name() == "DRAIN")
        resume_in_drain++;
    end
  end

  // bank passes that waited for the fill stations and started once they were empty
  bit fills_seen_in_settle = 1'b0;
  bit fills_at_settle_end = 1'b0;

  always @(posedge mtt_tb.core_clk) begin
    string phase;
    phase = mtt_tb.dut.inval.phase.name();
    if (phase == "SETTLE") begin
      fills_at_settle_end = mtt_tb.dut.inval.fill_busy;
      if (mtt_tb.dut.inval.fill_busy)
        fills_seen_in_settle = 1'b1;
    end else begin
      if (phase == "PROBE" && fills_seen_in_settle && !fills_at_settle_end)
        purge_after_fill++;
      fills_seen_in_settle = 1'b0;
    end
  end

  // verdict, asked for by the race run before its own
  always @(mtt_tb.race_counts_due) begin
    $display("race probe: %0d marks and %0d resumes seen", marks_seen, resumes_seen);
    $display("FIGURE race_fill_in_flight %0d", fill_in_flight);
    $display("FIGURE race_allocation_in_flight %0d", allocation_in_flight);
    $display("FIGURE race_purge_after_fill %0d", purge_after_fill);
    $display("FIGURE race_resume_in_drain %0d", resume_in_drain);
    if (fill_in_flight == 0)
      mtt_tb.fail("race never reached: a fill in flight when an overlapping invalidation arrives");
    if (allocation_in_flight == 0)
      mtt_tb.fail("race never reached: a leaf allocation in progress when an overlapping invalidation arrives");
    if (purge_after_fill == 0)
      mtt_tb.fail("race never reached: a bank pass that waited for the fill stations to empty");
    if (resume_in_drain == 0)
      mtt_tb.fail("race never reached: a resume decoded while an invalidation drains");
  end

endmodule

bind mtt_tb mtt_race_probe race_probe();
