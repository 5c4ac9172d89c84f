// Fault tracker. Each entry follows one missing page: it merges repeat misses
// from both ports, gets the table base of its leaf, fetches the PTE group,
// completes its waiters and posts fault events. The first miss of a region with
// no leaf leads the others: it reserves a slot-cache way, reads the slot and
// confirms the leaf while they wait. One sequencer hands the actions of all
// entries to the table and bus channels in turn, and R beats find their entry by ID.
module mtt_tracker
  import mtt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // misses from the ports, answers and completions back
  input  logic [1:0]            miss_valid,
  input  miss_t [1:0]           miss,
  output logic [1:0]            answer_valid,
  output answer_t [1:0]         answer,
  output logic [1:0]            completion_valid,
  output completion_t [1:0]     completion,
  input  logic [1:0]            completion_ready,

  // AXI reads, beats and fault events
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [ENTRY_BITS-1:0] read_entry,
  output logic [51:0]           read_address,
  output logic                  read_group,
  input  logic                  beat_valid,
  input  logic [5:0]            beat_id,
  input  logic [255:0]          beat_data,
  input  logic                  beat_error,
  input  logic                  beat_last,
  output logic                  event_valid,
  input  logic                  event_ready,
  output logic [255:0]          event_body,

  // fill station
  output logic                  fill_valid,
  output fill_t                 fill,

  // key table read
  output logic                  key_read_valid,
  output logic [8:0]            key_read_index,
  input  logic                  key_read_done,
  input  key_context_t          key_read_context,

  // slot cache lookup, reserve, confirm and release
  output logic                  slot_valid,
  output logic [1:0]            slot_op,
  output logic [8:0]            slot_key_index,
  output logic [17:0]           slot_region,
  output logic [8:0]            slot_leaf,
  input  logic                  slot_ready,
  input  logic                  slot_done,
  input  logic                  slot_found,
  input  logic                  slot_pending,
  input  logic                  slot_full,
  input  logic                  slot_victim_valid,
  input  logic [8:0]            slot_result_leaf,

  // leaf allocation, context write and base read
  input  logic                  leaf_available,
  input  logic [8:0]            leaf_offered,
  output logic                  leaf_take,
  output logic                  leaf_release_valid,
  output logic [8:0]            leaf_release,
  output logic                  leaf_write_valid,
  output logic [8:0]            leaf_write_leaf,
  output logic [39:0]           leaf_write_base,
  output logic [7:0]            leaf_write_set,
  input  logic                  leaf_write_ready,
  output logic                  leaf_read_valid,
  output logic [8:0]            leaf_read_leaf,
  input  logic                  leaf_read_ready,
  input  logic                  leaf_read_done,
  input  logic [39:0]           leaf_read_base,

  // invalidation engine: ranges, marks, leaf kills, resumes, reclaim requests
  input  range_t [1:0]          inval_range,
  input  logic                  mark_valid,
  input  range_t                mark_range,
  input  logic                  leaf_kill_valid,
  input  logic [8:0]            leaf_kill,
  input  logic                  resume_valid,
  input  logic [8:0]            resume_key_index,
  input  logic [35:0]           resume_page,
  input  logic                  resume_region,
  output logic                  reclaim_valid,
  output logic [8:0]            reclaim_leaf,
  output logic [7:0]            reclaim_set,
  input  logic                  reclaim_ready,

  // status
  output logic [7:0]            entries_used
);

  localparam int COUNT = TRACKER_ENTRIES;

  // Our own copy of the core reset keeps its fanout inside the tracker. The tracker
  // enters and leaves reset a cycle after the other units, which the clearing sweep covers.
  logic local_reset;

  always_ff @(posedge clk)
    local_reset <= rst;

  typedef enum logic [4:0] {
    FREE,
    RESERVE,
    SLOT_OP,
    WAIT_REGION,
    WAIT_BASE,
    KEY,
    KEY_WAIT,
    SLOT_READ,
    SLOT_WAIT,
    LEAF_WRITE,
    LEAF_READ,
    LEAF_WAIT,
    CONFIRM,
    RELEASE,
    PTE_READ,
    PTE_WAIT,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    RESULT_OK,
    RESULT_FAULT,
    RESULT_BUS,
    RESULT_RETRY
  } result_t;

  // what the entries waiting on a region's leader do when it finishes
  typedef enum logic [2:0] {
    SHARE_QUIET,
    SHARE_LEAF,
    SHARE_FAULT,
    SHARE_BUS,
    SHARE_RETRY,
    SHARE_AGAIN
  } share_t;

  typedef enum logic [1:0] {
    RANGE_MARK,
    RANGE_PAGE,
    RANGE_REGION
  } range_mode_t;

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [COUNT-1:0] onehot);
    encode = '0;
    for (int i = 0; i < COUNT; i++)
      if (onehot[i])
        encode = encode | ENTRY_BITS'(i);
  endfunction

  // A prefix OR in log steps keeps the pick off a carry chain.
  function automatic logic [COUNT-1:0] lowest(input logic [COUNT-1:0] vector);
    logic [COUNT-1:0] below;
    below = vector;
    for (int step = 1; step < COUNT; step = step * 2)
      below = below | (below << step);
    lowest = vector & ~(below << 1);
  endfunction

  function automatic logic [COUNT-1:0] highest(input logic [COUNT-1:0] vector);
    logic [COUNT-1:0] reversed;
    logic [COUNT-1:0] picked;
    for (int i = 0; i < COUNT; i++)
      reversed[i] = vector[COUNT - 1 - i];
    picked = lowest(reversed);
    for (int i = 0; i < COUNT; i++)
      highest[i] = picked[COUNT - 1 - i];
  endfunction

  function automatic logic [2:0] status_of(input result_t result);
    case (result)
      RESULT_OK:    status_of = STATUS_OK;
      RESULT_FAULT: status_of = STATUS_FAULT;
      RESULT_BUS:   status_of = STATUS_BUS_ERROR;
      default:      status_of = STATUS_RETRY;
    endcase
  endfunction

  function automatic logic covers_region(input range_t range, input logic [8:0] key_index, input logic [17:0] region);
    covers_region = range.valid & (range.key_index == key_index)
                    & ((region > range.first[35:18]) | ((region == range.first[35:18]) & (range.first[17:0] == 18'd0)))
                    & ((region < range.last[35:18]) | ((region == range.last[35:18]) & (range.last[17:0] == '1)));
  endfunction

  // {page, group, whole region, region} of a page against a range
  function automatic logic [3:0] range_hits(input logic [8:0] range_key, input logic [35:0] first,
                                            input logic [35:0] last, input logic [8:0] key, input logic [35:0] page);
    logic key_equal;
    logic region_above;
    logic region_at_first;
    logic region_below;
    logic region_at_last;
    logic middle_above;
    logic middle_at_first;
    logic middle_below;
    logic middle_at_last;
    logic low_from_first;
    logic low_to_last;
    key_equal       = key == range_key;
    region_above    = page[35:18] > first[35:18];
    region_at_first = page[35:18] == first[35:18];
    region_below    = page[35:18] < last[35:18];
    region_at_last  = page[35:18] == last[35:18];
    middle_above    = page[17:3] > first[17:3];
    middle_at_first = page[17:3] == first[17:3];
    middle_below    = page[17:3] < last[17:3];
    middle_at_last  = page[17:3] == last[17:3];
    low_from_first  = page[2:0] >= first[2:0];
    low_to_last     = page[2:0] <= last[2:0];
    range_hits[0] = key_equal & (region_above | region_at_first) & (region_below | region_at_last);
    range_hits[1] = key_equal & (region_above | (region_at_first & (first[17:0] == 18'd0)))
                    & (region_below | (region_at_last & (last[17:0] == '1)));
    range_hits[2] = key_equal & (region_above | (region_at_first & (middle_above | middle_at_first)))
                    & (region_below | (region_at_last & (middle_below | middle_at_last)));
    range_hits[3] = key_equal
                    & (region_above | (region_at_first & (middle_above | (middle_at_first & low_from_first))))
                    & (region_below | (region_at_last & (middle_below | (middle_at_last & low_to_last))));
  endfunction

  // entries
  state_t [COUNT-1:0]        state;
  logic [COUNT-1:0][8:0]     key_index;
  logic [COUNT-1:0][35:0]    page;
  logic [COUNT-1:0][8:0]     leaf;
  logic [COUNT-1:0][39:0]    data;
  result_t [COUNT-1:0]       result;
  logic [COUNT-1:0][1:0]     need;
  logic [COUNT-1:0][1:0]     waited;
  logic [COUNT-1:0]          present;
  logic [COUNT-1:0]          writable;
  logic [COUNT-1:0]          error;
  logic [COUNT-1:0]          writes;
  logic [COUNT-1:0]          leader;
  logic [COUNT-1:0]          owner;
  logic [COUNT-1:0]          direct;
  logic [COUNT-1:0]          stale;
  logic [COUNT-1:0]          restart;
  logic [COUNT-1:0]          hold;
  logic [COUNT-1:0]          hold_region;
  logic [COUNT-1:0]          event_pending;
  logic [COUNT-1:0]          base_slot;

  logic [COUNT-1:0]          busy;
  logic [COUNT-1:0]          mergeable;

  always_comb
    for (int i = 0; i < COUNT; i++) begin
      busy[i]      = state[i] != FREE;
      mergeable[i] = busy[i] & (state[i] != DONE);
    end

  // miss station
  // A miss built before a leaf kill reached its port may still name the leaf, so
  // the kill is applied on the way in and again in the station.
  logic [1:0]                station_valid;
  logic [1:0][ROB_BITS-1:0]  station_rob;
  logic [1:0][8:0]           station_key;
  logic [1:0][35:0]          station_page;
  logic [1:0]                station_writes;
  logic [1:0]                station_leaf_valid;
  logic [1:0][8:0]           station_leaf;

  always_ff @(posedge clk)
    if (local_reset)
      station_valid <= '0;
    else
      station_valid <= miss_valid;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (miss_valid[p]) begin
        station_rob[p]        <= miss[p].rob_index;
        station_key[p]        <= miss[p].key[8:0];
        station_page[p]       <= miss[p].page;
        station_writes[p]     <= miss[p].writes;
        station_leaf_valid[p] <= miss[p].leaf_valid & ~(leaf_kill_valid & (leaf_kill == miss[p].leaf));
        station_leaf[p]       <= miss[p].leaf;
      end

  // A free entry copies the station that would take it at every edge (page_select),
  // so the compares below, made a cycle early, use that station for free entries.
  logic [COUNT-1:0] page_port;
  logic [COUNT-1:0] page_select;

  // Station compares are made a cycle early from the ports' miss registers: against
  // the entries as they will be after this edge, and against the active and waiting
  // invalidations.
  logic [1:0][COUNT-1:0] early_region;
  logic [1:0][COUNT-1:0] early_page;
  logic [1:0][1:0]       cross_region;
  logic [1:0][1:0]       cross_page;
  logic [1:0]            covered;
  logic                  same_region;
  logic                  same_page;

  always_comb
    for (int p = 0; p < 2; p++)
      for (int q = 0; q < 2; q++) begin
        cross_region[p][q] = (station_key[q] == miss[p].key[8:0]) & (station_page[q][35:18] == miss[p].page[35:18]);
        cross_page[p][q]   = station_page[q][17:0] == miss[p].page[17:0];
      end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (miss_valid[p]) begin
        for (int i = 0; i < COUNT; i++)
          if (busy[i]) begin
            early_region[p][i] <= (key_index[i] == miss[p].key[8:0]) & (page[i][35:18] == miss[p].page[35:18]);
            early_page[p][i]   <= page[i][17:0] == miss[p].page[17:0];
          end else begin
            early_region[p][i] <= cross_region[p][page_select[i]];
            early_page[p][i]   <= cross_page[p][page_select[i]];
          end
        covered[p] <= covers_region(inval_range[0], miss[p].key[8:0], miss[p].page[35:18])
                      | covers_region(inval_range[1], miss[p].key[8:0], miss[p].page[35:18]);
      end

  always_ff @(posedge clk) begin
    same_region <= (miss[0].key[8:0] == miss[1].key[8:0]) & (miss[0].page[35:18] == miss[1].page[35:18]);
    same_page   <= miss[0].page[17:0] == miss[1].page[17:0];
  end

  // table bases of two recent leaves, so that a miss that knows its leaf skips the leaf table
  logic [1:0]       base_valid;
  logic [1:0][8:0]  base_leaf;
  logic [1:0][39:0] base_value;
  logic [1:0]       base_pinned;
  logic [1:0][1:0]  base_hit;

  always_comb begin
    base_pinned = '0;
    for (int i = 0; i < COUNT; i++)
      if (state[i] == WAIT_BASE)
        base_pinned[base_slot[i]] = 1'b1;
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 2; k++)
        base_hit[p][k] = base_valid[k] & (base_leaf[k] == station_leaf[p]);
  end

  // merge compare of both station misses against every entry
  // Only a valid station merges, because it keeps its last miss, and not one that
  // a held fault answers, because the entry would flag it as a waiter in its event.
  logic [1:0][COUNT-1:0] region_match;
  logic [1:0][COUNT-1:0] page_match;
  logic [1:0][COUNT-1:0] merge_vector;
  logic [1:0]            fault_hit;
  logic [1:0]            merge_hit;
  logic [1:0]            leader_hit;
  logic [1:0]            leaf_known;
  logic [COUNT-1:0]      leader_leaving;

  always_comb
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < COUNT; i++) begin
        region_match[p][i] = busy[i] & early_region[p][i];
        page_match[p][i]   = region_match[p][i] & early_page[p][i];
      end
      fault_hit[p]    = |(page_match[p] & hold & ~hold_region) | |(region_match[p] & hold & hold_region);
      merge_vector[p] = page_match[p] & mergeable & {COUNT{station_valid[p] & ~fault_hit[p]}};
      merge_hit[p]    = |(page_match[p] & mergeable) & station_valid[p] & ~fault_hit[p];
      leader_hit[p]   = |(region_match[p] & leader & ~leader_leaving);
      leaf_known[p]   = station_leaf_valid[p] & ~(leaf_kill_valid & (leaf_kill == station_leaf[p]));
    end

  // new entries: port 0 takes the lowest free one, port 1 the highest
  logic [COUNT-1:0]      free_low;
  logic [COUNT-1:0]      free_high;
  logic                  free_any;
  logic                  free_single;
  logic [1:0]            needs_entry;
  logic [1:0]            takes_entry;
  logic                  joins;
  logic                  first_leads;
  logic [1:0][COUNT-1:0] new_vector;
  state_t [1:0]          new_state;
  logic [1:0]            new_leader;
  logic [1:0]            new_slot;

  assign free_low    = lowest(~busy);
  assign free_high   = highest(~busy);
  assign free_any    = |(~busy);
  assign free_single = free_low == free_high;

  // Every free entry copies the page of the station that would take it, so that
  // the page registers do not wait for the allocation.
  always_comb
    for (int i = 0; i < COUNT; i++)
      page_select[i] = free_high[i] & (~free_single | ~takes_entry[0]);

  always_comb begin
    for (int p = 0; p < 2; p++)
      needs_entry[p] = station_valid[p] & ~fault_hit[p] & ~merge_hit[p];
    takes_entry[0] = needs_entry[0] & free_any;
    joins          = needs_entry[1] & takes_entry[0] & same_region & same_page;
    takes_entry[1] = needs_entry[1] & ~joins & free_any & ~(takes_entry[0] & free_single);
    new_vector[0]  = takes_entry[0] ? free_low : '0;
    new_vector[1]  = takes_entry[1] ? free_high : '0;
    first_leads    = takes_entry[0] & ~covered[0] & ~leaf_known[0] & ~leader_hit[0];
    for (int p = 0; p < 2; p++) begin
      new_leader[p] = 1'b0;
      new_slot[p]   = base_hit[p][1];
      if (covered[p])
        new_state[p] = KEY;
      else if (leaf_known[p])
        new_state[p] = (|base_hit[p]) ? WAIT_BASE : LEAF_READ;
      else if (leader_hit[p] | ((p == 1) & same_region & first_leads))
        new_state[p] = WAIT_REGION;
      else begin
        new_state[p]  = RESERVE;
        new_leader[p] = 1'b1;
      end
    end
  end

  // answers
  always_ff @(posedge clk)
    if (local_reset)
      answer_valid <= '0;
    else
      answer_valid <= station_valid;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (station_valid[p]) begin
        answer[p].rob_index  <= station_rob[p];
        answer[p].wait_entry <= ~fault_hit[p] & (merge_hit[p] | takes_entry[p] | (p == 1 && joins));
        answer[p].status     <= fault_hit[p] ? STATUS_FAULT : (merge_hit[p] | takes_entry[p] | (p == 1 && joins)) ? STATUS_OK : STATUS_RETRY;
        if (merge_hit[p])
          answer[p].entry <= encode(merge_vector[p]);
        else if (p == 1 && !joins)
          answer[p].entry <= encode(free_high);
        else
          answer[p].entry <= encode(free_low);
      end

  // invalidation marks and resumes, compared with every entry and both stations as
  // they arrive, and applied a cycle later
  logic                  range_valid;
  range_mode_t           range_mode;
  logic [8:0]            source_key;
  logic [35:0]           source_first;
  logic [35:0]           source_last;
  logic [COUNT-1:0][3:0] entry_hits;
  logic [1:0][3:0]       station_hits;

  always_ff @(posedge clk)
    if (local_reset)
      range_valid <= 1'b0;
    else
      range_valid <= mark_valid | resume_valid;

  always_comb
    if (mark_valid) begin
      source_key   = mark_range.key_index;
      source_first = mark_range.first;
      source_last  = mark_range.last;
    end else begin
      source_key   = resume_key_index;
      source_first = resume_region ? {resume_page[35:18], 18'd0} : resume_page;
      source_last  = resume_region ? {resume_page[35:18], 18'h3FFFF} : resume_page;
    end

  always_comb
    for (int p = 0; p < 2; p++)
      station_hits[p] = range_hits(source_key, source_first, source_last, station_key[p], station_page[p]);

  always_ff @(posedge clk)
    if (mark_valid | resume_valid) begin
      range_mode <= mark_valid ? RANGE_MARK : resume_region ? RANGE_REGION : RANGE_PAGE;
      for (int i = 0; i < COUNT; i++)
        entry_hits[i] <= busy[i] ? range_hits(source_key, source_first, source_last, key_index[i], page[i])
                                 : station_hits[page_select[i]];
    end

  logic [COUNT-1:0] in_group;
  logic [COUNT-1:0] in_page;
  logic [COUNT-1:0] in_region;
  logic [COUNT-1:0] in_whole;

  always_comb
    for (int i = 0; i < COUNT; i++) begin
      in_region[i] = range_valid & entry_hits[i][0];
      in_whole[i]  = range_valid & entry_hits[i][1];
      in_group[i]  = range_valid & entry_hits[i][2];
      in_page[i]   = range_valid & entry_hits[i][3];
    end

  // A resume also refetches what is in flight, since the driver has just made it present.
  logic [COUNT-1:0] mark_whole;
  logic [COUNT-1:0] mark_owner;
  logic [COUNT-1:0] hold_free;
  logic             marking;

  assign marking = range_valid & (range_mode == RANGE_MARK);

  always_comb
    for (int i = 0; i < COUNT; i++) begin
      mark_whole[i] = marking & in_whole[i] & ~owner[i] & (state[i] != FREE) & (state[i] != DONE);
      mark_owner[i] = range_valid & (range_mode != RANGE_PAGE) & in_region[i] & owner[i];
      hold_free[i]  = hold[i] & range_valid
                      & (hold_region[i] ? (in_region[i] & (range_mode != RANGE_PAGE))
                                        : (in_page[i] & (range_mode != RANGE_REGION)));
    end

  // leaf kills restart entries that took their leaf from the slot cache or a port
  logic [COUNT-1:0] kill_hit;

  always_comb
    for (int i = 0; i < COUNT; i++)
      kill_hit[i] = leaf_kill_valid & (leaf[i] == leaf_kill) & ~owner[i] & ~direct[i]
                    & ((state[i] == LEAF_READ) | (state[i] == LEAF_WAIT) | (state[i] == WAIT_BASE)
                       | (state[i] == PTE_READ) | (state[i] == PTE_WAIT));

  // channels
  typedef enum logic [2:0] {
    CHANNEL_IDLE,
    CHANNEL_ISSUE,
    CHANNEL_REQUEST,
    CHANNEL_WAIT,
    CHANNEL_RESULT
  } phase_t;

  phase_t slot_phase;
  phase_t key_phase;
  phase_t leaf_phase;
  phase_t event_phase;

  // reads wait in a queue of two, so that one can leave every cycle
  logic [1:0]                   read_count;
  logic [1:0][ENTRY_BITS-1:0]   queue_entry;
  logic [1:0][53:0]             queue_address;
  logic [1:0]                   queue_group;
  logic                         read_pop;
  logic                         read_issuing;
  logic                         read_room;

  assign read_pop  = read_valid & read_ready;
  assign read_room = (read_count + 2'(read_issuing) - 2'(read_pop)) < 2'd2;

  // sequencer: one action a cycle, round robin over the entries
  logic [COUNT-1:0]      want;
  logic [COUNT-1:0]      want_above;
  logic [COUNT-1:0]      grant;
  logic [ENTRY_BITS-1:0] pointer;
  logic                  event_room;

  assign event_room = (key_phase == CHANNEL_IDLE) & (event_phase == CHANNEL_IDLE);

  always_comb
    for (int i = 0; i < COUNT; i++) begin
      case (state[i])
        RESERVE, CONFIRM, RELEASE: want[i] = slot_phase == CHANNEL_IDLE;
        KEY:                       want[i] = key_phase == CHANNEL_IDLE;
        SLOT_READ, PTE_READ:       want[i] = read_room;
        LEAF_WRITE, LEAF_READ:     want[i] = leaf_phase == CHANNEL_IDLE;
        DONE:                      want[i] = event_pending[i] & event_room;
        default:                   want[i] = 1'b0;
      endcase
      want_above[i] = want[i] & (ENTRY_BITS'(i) >= pointer);
    end

  assign grant = (|want_above) ? lowest(want_above) : lowest(want);

  always_ff @(posedge clk)
    if (local_reset)
      pointer <= '0;
    else if (|grant)
      pointer <= encode(grant) + 1'b1;

  // the granted entry's state picks its channel
  state_t granted_state;

  always_comb begin
    logic [4:0] picked;
    picked = '0;
    for (int i = 0; i < COUNT; i++)
      picked = picked | ({5{grant[i]}} & state[i]);
    granted_state = state_t'(picked);
  end

  // issue stage: the granted entry's fields, a cycle later
  logic [COUNT-1:0]      issue;
  logic [ENTRY_BITS-1:0] issue_index;
  state_t                issue_state;
  logic                  issue_lookup;
  logic [8:0]            issue_key;
  logic [35:0]           issue_page;
  logic [8:0]            issue_leaf;
  logic [39:0]           issue_data;
  logic [2:0]            issue_flags;
  logic                  issue_region;

  always_ff @(posedge clk)
    if (local_reset)
      read_issuing <= 1'b0;
    else
      read_issuing <= (|grant) & ((granted_state == SLOT_READ) | (granted_state == PTE_READ));

  always_ff @(posedge clk)
    if (local_reset)
      issue <= '0;
    else
      issue <= grant;

  always_ff @(posedge clk)
    if (|grant) begin
      issue_index  <= encode(grant);
      issue_state  <= granted_state;
      issue_lookup <= ~leaf_available;
    end

  always_comb begin
    issue_key    = '0;
    issue_page   = '0;
    issue_leaf   = '0;
    issue_data   = '0;
    issue_flags  = '0;
    issue_region = 1'b0;
    for (int i = 0; i < COUNT; i++) begin
      issue_key    = issue_key | ({9{issue[i]}} & key_index[i]);
      issue_page   = issue_page | ({36{issue[i]}} & page[i]);
      issue_leaf   = issue_leaf | ({9{issue[i]}} & leaf[i]);
      issue_data   = issue_data | ({40{issue[i]}} & data[i]);
      issue_flags  = issue_flags | ({3{issue[i]}} & {writes[i], waited[i]});
      issue_region = issue_region | (issue[i] & hold_region[i]);
    end
  end

  // slot channel
  logic                  slot_taken;
  logic [ENTRY_BITS-1:0] slot_entry;
  logic [39:0]           slot_base;
  logic                  result_found;
  logic                  result_pending;
  logic                  result_full;
  logic                  result_victim;
  logic [8:0]            result_leaf;
  logic                  result_killed;
  logic                  killed_now;
  logic                  reserved;
  logic                  bus_slot;

  always_ff @(posedge clk)
    if (local_reset)
      slot_phase <= CHANNEL_IDLE;
    else
      case (slot_phase)
        CHANNEL_IDLE:
          if ((|grant) & ((granted_state == RESERVE) | (granted_state == CONFIRM) | (granted_state == RELEASE)))
            slot_phase <= CHANNEL_ISSUE;
        CHANNEL_ISSUE:
          slot_phase <= CHANNEL_REQUEST;
        CHANNEL_REQUEST:
          if (slot_ready)
            slot_phase <= CHANNEL_WAIT;
        CHANNEL_WAIT:
          if (slot_done)
            slot_phase <= CHANNEL_RESULT;
        default:
          if (bus_slot)
            slot_phase <= CHANNEL_IDLE;
      endcase

  assign slot_valid = slot_phase == CHANNEL_REQUEST;
  assign leaf_take  = (slot_phase == CHANNEL_ISSUE) & (issue_state == RESERVE) & ~issue_lookup;

  always_ff @(posedge clk)
    if (slot_phase == CHANNEL_ISSUE) begin
      slot_entry     <= issue_index;
      slot_key_index <= issue_key;
      slot_region    <= issue_page[35:18];
      slot_base      <= issue_data;
      slot_taken     <= leaf_take;
      slot_leaf      <= (issue_state == RESERVE) ? leaf_offered : issue_leaf;
      case (issue_state)
        RESERVE: slot_op <= issue_lookup ? SLOT_LOOKUP : SLOT_RESERVE;
        CONFIRM: slot_op <= SLOT_CONFIRM;
        default: slot_op <= SLOT_RELEASE;
      endcase
    end

  always_ff @(posedge clk)
    if (slot_done) begin
      result_found   <= slot_found;
      result_pending <= slot_pending;
      result_full    <= slot_full;
      result_victim  <= slot_victim_valid;
      result_leaf    <= slot_result_leaf;
    end

  // A reclaim may kill the leaf that a pending result names before it is applied.
  always_ff @(posedge clk)
    if (slot_done)
      result_killed <= 1'b0;
    else if (killed_now)
      result_killed <= 1'b1;

  assign killed_now = (slot_op != SLOT_RELEASE) & (result_killed | (leaf_kill_valid
                      & (leaf_kill == ((slot_op == SLOT_CONFIRM) ? slot_leaf : result_leaf))));
  assign reserved   = (slot_op == SLOT_RESERVE) & ~result_found & ~result_pending & ~result_full;

  // leaf releases and set-full reclaim requests come from slot results
  always_ff @(posedge clk)
    if (local_reset)
      leaf_release_valid <= 1'b0;
    else
      leaf_release_valid <= bus_slot & ((slot_op == SLOT_RELEASE) | (slot_taken & ~reserved));

  always_ff @(posedge clk)
    if (bus_slot)
      leaf_release <= slot_leaf;

  always_ff @(posedge clk)
    if (local_reset)
      reclaim_valid <= 1'b0;
    else if (reclaim_valid & reclaim_ready)
      reclaim_valid <= 1'b0;
    else if (~reclaim_valid & bus_slot & ((slot_op == SLOT_RESERVE) | (slot_op == SLOT_LOOKUP)) & result_full & result_victim)
      reclaim_valid <= 1'b1;

  always_ff @(posedge clk)
    if (~reclaim_valid & bus_slot) begin
      reclaim_leaf <= result_leaf;
      reclaim_set  <= slot_key_index[7:0] ^ slot_region[7:0];
    end

  // key channel, shared by slot fetches (top_base) and events (pd, key tag)
  logic                  key_event;
  logic [ENTRY_BITS-1:0] key_entry;
  logic [39:0]           key_top;
  logic                  bus_key;

  always_ff @(posedge clk)
    if (local_reset)
      key_phase <= CHANNEL_IDLE;
    else
      case (key_phase)
        CHANNEL_IDLE:
          if ((|grant) & ((granted_state == KEY) | (granted_state == DONE)))
            key_phase <= CHANNEL_ISSUE;
        CHANNEL_ISSUE:
          key_phase <= CHANNEL_REQUEST;
        CHANNEL_REQUEST:
          if (key_read_done)
            key_phase <= key_event ? CHANNEL_IDLE : CHANNEL_RESULT;
        default:
          if (bus_key)
            key_phase <= CHANNEL_IDLE;
      endcase

  assign key_read_valid = key_phase == CHANNEL_REQUEST;

  always_ff @(posedge clk)
    if (key_phase == CHANNEL_ISSUE) begin
      key_entry      <= issue_index;
      key_read_index <= issue_key;
      key_event      <= issue_state == DONE;
    end

  always_ff @(posedge clk)
    if (key_read_done)
      key_top <= key_read_context.top_base;

  // leaf channel
  logic                  leaf_writing;
  logic [ENTRY_BITS-1:0] leaf_entry;
  logic [8:0]            leaf_key;
  logic [17:0]           leaf_region;
  logic [39:0]           leaf_base;
  logic                  leaf_written;
  logic                  bus_leaf;

  always_ff @(posedge clk)
    if (local_reset)
      leaf_phase <= CHANNEL_IDLE;
    else
      case (leaf_phase)
        CHANNEL_IDLE:
          if ((|grant) & ((granted_state == LEAF_WRITE) | (granted_state == LEAF_READ)))
            leaf_phase <= CHANNEL_ISSUE;
        CHANNEL_ISSUE:
          leaf_phase <= CHANNEL_REQUEST;
        CHANNEL_REQUEST:
          if (leaf_writing & leaf_write_ready)
            leaf_phase <= CHANNEL_IDLE;
          else if (~leaf_writing & leaf_read_ready)
            leaf_phase <= CHANNEL_WAIT;
        CHANNEL_WAIT:
          if (leaf_read_done)
            leaf_phase <= CHANNEL_RESULT;
        default:
          if (bus_leaf)
            leaf_phase <= CHANNEL_IDLE;
      endcase

  assign leaf_write_valid = (leaf_phase == CHANNEL_REQUEST) & leaf_writing;
  assign leaf_read_valid  = (leaf_phase == CHANNEL_REQUEST) & ~leaf_writing;
  assign leaf_written     = leaf_write_valid & leaf_write_ready;

  always_ff @(posedge clk)
    if (leaf_phase == CHANNEL_ISSUE) begin
      leaf_entry      <= issue_index;
      leaf_key        <= issue_key;
      leaf_region     <= issue_page[35:18];
      leaf_writing    <= issue_state == LEAF_WRITE;
      leaf_write_leaf <= issue_leaf;
      leaf_write_base <= issue_data;
      leaf_write_set  <= issue_key[7:0] ^ issue_page[25:18];
      leaf_read_leaf  <= issue_leaf;
    end

  always_ff @(posedge clk)
    if (leaf_read_done)
      leaf_base <= leaf_read_base;

  // read queue, addressed by slot beats of four slots and groups of eight PTEs
  // The table base is added in two steps: the low nine bits with the offset at
  // issue, and the carry into the upper bits as the read leaves the queue. The
  // carry into the top 15 bits is prepared at issue, which keeps the two halves of
  // the increment apart.
  logic [8:0]  table_offset;
  logic [9:0]  table_low;
  logic [53:0] table_address;
  logic        queue_slot;
  logic        queue_carry;
  logic [30:0] queue_high;

  assign table_offset  = (issue_state == PTE_READ) ? issue_page[17:9] : issue_page[35:27];
  assign table_low     = {1'b0, issue_data[8:0]} + {1'b0, table_offset};
  assign table_address = (issue_state == PTE_READ)
                         ? {&issue_data[24:9], table_low[9], issue_data[39:9], table_low[8:0], issue_page[8:3], 6'd0}
                         : {&issue_data[24:9], table_low[9], issue_data[39:9], table_low[8:0], issue_page[26:20], 5'd0};
  assign queue_slot    = read_count[0] ^ read_pop;
  assign read_valid    = read_count != 2'd0;
  assign read_entry    = queue_entry[0];
  assign queue_carry   = queue_address[0][52];
  assign queue_high    = queue_address[0][51:21];
  assign read_address  = {queue_high[30:16] + 15'(queue_carry & queue_address[0][53]),
                          queue_high[15:0] + 16'(queue_carry), queue_address[0][20:0]};
  assign read_group    = queue_group[0];

  always_ff @(posedge clk)
    if (local_reset)
      read_count <= '0;
    else
      read_count <= read_count + 2'(read_issuing) - 2'(read_pop);

  always_ff @(posedge clk) begin
    if (read_pop) begin
      queue_entry[0]   <= queue_entry[1];
      queue_address[0] <= queue_address[1];
      queue_group[0]   <= queue_group[1];
    end
    if (read_issuing) begin
      queue_entry[queue_slot]   <= issue_index;
      queue_address[queue_slot] <= table_address;
      queue_group[queue_slot]   <= issue_state == PTE_READ;
    end
  end

  // event channel
  logic                  event_region;
  logic [2:0]            event_flags;
  logic [ENTRY_BITS-1:0] event_entry;
  logic [8:0]            event_key_index;
  logic [35:0]           event_page;
  logic [11:0]           event_pd;
  logic [14:0]           event_key_tag;
  logic [47:0]           event_va;

  always_ff @(posedge clk)
    if (local_reset)
      event_phase <= CHANNEL_IDLE;
    else
      case (event_phase)
        CHANNEL_IDLE:
          if ((|grant) & (granted_state == DONE))
            event_phase <= CHANNEL_ISSUE;
        CHANNEL_ISSUE:
          event_phase <= CHANNEL_WAIT;
        CHANNEL_WAIT:
          if (key_read_done)
            event_phase <= CHANNEL_REQUEST;
        default:
          if (event_ready)
            event_phase <= CHANNEL_IDLE;
      endcase

  assign event_valid = event_phase == CHANNEL_REQUEST;

  always_ff @(posedge clk)
    if (event_phase == CHANNEL_ISSUE) begin
      event_region    <= issue_region;
      event_flags     <= issue_flags;
      event_entry     <= issue_index;
      event_key_index <= issue_key;
      event_page      <= issue_page;
    end

  always_ff @(posedge clk)
    if ((event_phase == CHANNEL_WAIT) & key_read_done) begin
      event_pd      <= key_read_context.pd;
      event_key_tag <= key_read_context.key_tag;
    end

  assign event_va   = event_region ? {event_page[35:18], 30'd0} : {event_page, 12'd0};
  assign event_body = {96'd0, 32'd0, 4'd0, event_pd, event_va, 8'd0, event_key_tag, event_key_index,
                       16'(event_entry), 5'd0, event_flags, event_region ? EVENT_REGION : EVENT_PAGE};

  // beat lookup by ID, and the fill one cycle later
  logic [COUNT-1:0] beat_select;
  logic [4:0]       beat_state;
  logic             beat_stale;
  logic             beat_direct;
  logic             beat_earlier_error;
  logic [35:0]      beat_page;
  logic [8:0]       beat_key;
  logic [8:0]       beat_leaf;
  logic             beat_fills;

  always_comb begin
    beat_state         = '0;
    beat_stale         = 1'b0;
    beat_direct        = 1'b0;
    beat_earlier_error = 1'b0;
    beat_page          = '0;
    beat_key           = '0;
    beat_leaf          = '0;
    for (int i = 0; i < COUNT; i++) begin
      beat_select[i]     = beat_valid & (beat_id == 6'(i));
      beat_state         = beat_state | ({5{beat_select[i]}} & state[i]);
      beat_stale         = beat_stale | (beat_select[i] & stale[i]);
      beat_direct        = beat_direct | (beat_select[i] & direct[i]);
      beat_earlier_error = beat_earlier_error | (beat_select[i] & error[i]);
      beat_page          = beat_page | ({36{beat_select[i]}} & page[i]);
      beat_key           = beat_key | ({9{beat_select[i]}} & key_index[i]);
      beat_leaf          = beat_leaf | ({9{beat_select[i]}} & leaf[i]);
    end
    beat_fills = (state_t'(beat_state) == PTE_WAIT) & ~beat_stale & ~beat_direct & ~beat_error & ~beat_earlier_error;
  end

  // station of the beat: the fill register also holds the four words for the entry update
  logic             word_valid;
  logic [COUNT-1:0] word_select;
  logic             word_last;
  logic             word_error;
  logic [1:0]       word_index;
  logic [8:0]       word_key;
  logic [17:0]      word_region;

  always_ff @(posedge clk)
    if (local_reset) begin
      fill_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fill_valid <= beat_valid & beat_fills;
      word_valid <= beat_valid;
    end

  always_ff @(posedge clk)
    if (beat_valid) begin
      word_select    <= beat_select;
      word_last      <= beat_last;
      word_error     <= beat_error;
      word_index     <= (state_t'(beat_state) == SLOT_WAIT) ? beat_page[19:18] : beat_page[1:0];
      word_key       <= beat_key;
      word_region    <= beat_page[35:18];
      fill.high      <= beat_last;
      fill.key_index <= beat_key;
      fill.group     <= beat_page[35:3];
      fill.leaf      <= beat_leaf;
      for (int w = 0; w < 4; w++)
        fill.data[w * 64 +: 64] <= {12'd0, beat_data[w * 64 + 12 +: 40], 10'd0, beat_data[w * 64 +: 2]};
    end

  logic        word_present;
  logic        word_writable;
  logic [39:0] word_field;

  assign word_present  = fill.data[{word_index, 6'd0}];
  assign word_writable = fill.data[{word_index, 6'd1}];
  assign word_field    = fill.data[{word_index, 6'd12} +: 40];

  // data bus: a beat that carries its entry's word first, then slot results, leaf
  // bases, top bases and cached bases
  logic        bus_beat;
  logic        bus_base;
  logic        load_slot;
  logic [39:0] bus_data;

  // The owners are registered from the channels' next phases, because they fan
  // out to every entry.
  logic beat_claims;
  logic slot_claims;
  logic leaf_claims;
  logic key_claims;

  assign beat_claims = beat_valid & ((state_t'(beat_state) == SLOT_WAIT) | (beat_page[2] == beat_last));
  assign slot_claims = ((slot_phase == CHANNEL_WAIT) & slot_done) | ((slot_phase == CHANNEL_RESULT) & ~bus_slot);
  assign leaf_claims = ((leaf_phase == CHANNEL_WAIT) & leaf_read_done) | ((leaf_phase == CHANNEL_RESULT) & ~bus_leaf);
  assign key_claims  = ((key_phase == CHANNEL_REQUEST) & key_read_done & ~key_event)
                       | ((key_phase == CHANNEL_RESULT) & ~bus_key);

  always_ff @(posedge clk)
    if (local_reset) begin
      bus_beat <= 1'b0;
      bus_slot <= 1'b0;
      bus_leaf <= 1'b0;
      bus_key  <= 1'b0;
    end else begin
      bus_beat <= beat_claims;
      bus_slot <= ~beat_claims & slot_claims;
      bus_leaf <= ~beat_claims & ~slot_claims & leaf_claims;
      bus_key  <= ~beat_claims & ~slot_claims & ~leaf_claims & key_claims;
    end

  assign bus_base = ~bus_beat & ~bus_slot & ~bus_leaf & ~bus_key & (|base_pinned);
  assign load_slot = ~base_pinned[0];

  always_comb
    if (bus_beat)
      bus_data = word_field;
    else if (bus_slot)
      bus_data = slot_base;
    else if (bus_leaf)
      bus_data = leaf_base;
    else if (bus_key)
      bus_data = key_top;
    else
      bus_data = base_value[load_slot];

  // the finishing entry's flags, for what its region's waiters do
  logic        finishing_leader;
  logic        finishing_direct;
  logic        finishing_restart;
  result_t     finishing_result;
  share_t      share;
  logic [8:0]  share_key;
  logic [17:0] share_region;
  logic [8:0]  leaf_source;

  always_comb begin
    logic [ENTRY_BITS-1:0] finishing;
    logic [1:0]            picked_result;
    finishing         = bus_slot ? slot_entry : leaf_entry;
    finishing_leader  = 1'b0;
    finishing_direct  = 1'b0;
    finishing_restart = 1'b0;
    picked_result     = '0;
    for (int i = 0; i < COUNT; i++)
      if (finishing == ENTRY_BITS'(i)) begin
        finishing_leader  = leader[i];
        finishing_direct  = direct[i] | mark_whole[i] | mark_owner[i];
        finishing_restart = restart[i] | kill_hit[i];
        picked_result     = result[i];
      end
    finishing_result = result_t'(picked_result);
  end

  always_comb begin
    share = SHARE_QUIET;
    if (bus_slot & finishing_leader)
      case (slot_op)
        SLOT_CONFIRM:
          share = (finishing_direct | killed_now) ? SHARE_AGAIN : SHARE_LEAF;
        SLOT_RELEASE:
          share = finishing_direct ? SHARE_AGAIN : (finishing_result == RESULT_FAULT) ? SHARE_FAULT : SHARE_BUS;
        default:
          if (~reserved & ~finishing_direct & ~result_found & ~result_pending)
            share = SHARE_RETRY;
      endcase
    else if (bus_leaf & finishing_leader & ~finishing_direct & ~finishing_restart)
      share = SHARE_LEAF;
  end

  assign share_key    = bus_beat ? word_key : bus_slot ? slot_key_index : leaf_key;
  assign share_region = bus_beat ? word_region : bus_slot ? slot_region : leaf_region;
  assign leaf_source  = bus_leaf ? leaf_read_leaf
                        : (((slot_op == SLOT_RESERVE) | (slot_op == SLOT_LOOKUP)) & ~reserved) ? result_leaf : slot_leaf;

  // one region compare serves a beat's region fault and a leader's share
  logic [COUNT-1:0] share_match;
  logic             region_held;

  always_comb
    for (int i = 0; i < COUNT; i++)
      share_match[i] = busy[i] & (key_index[i] == share_key) & (page[i][35:18] == share_region);

  assign region_held = |(share_match & hold & hold_region);

  // a leader whose result is applied this cycle and who stops leading
  logic slot_ends_lead;

  assign slot_ends_lead = (slot_op == SLOT_CONFIRM) | (slot_op == SLOT_RELEASE) | (~reserved & ~result_found);

  always_comb
    for (int i = 0; i < COUNT; i++)
      leader_leaving[i] = (bus_slot & slot_ends_lead & (slot_entry == ENTRY_BITS'(i))) | (bus_leaf & (leaf_entry == ENTRY_BITS'(i)));

  // cached bases: filled by leaf reads and confirms, dropped by leaf kills
  logic       insert;
  logic [8:0] insert_leaf;
  logic [1:0] insert_match;
  logic       insert_target;
  logic       insert_possible;
  logic       replace;
  logic [1:0] base_busy;

  // A slot that waiting entries or this cycle's misses use is not replaced.
  always_comb
    for (int k = 0; k < 2; k++)
      base_busy[k] = base_pinned[k] | (station_valid[0] & base_hit[0][k]) | (station_valid[1] & base_hit[1][k]);

  assign insert_leaf = bus_leaf ? leaf_read_leaf : slot_leaf;
  assign insert      = ((bus_slot & (slot_op == SLOT_CONFIRM) & ~finishing_direct & ~killed_now)
                        | (bus_leaf & ~finishing_direct & ~finishing_restart))
                       & ~(leaf_kill_valid & (leaf_kill == insert_leaf));

  always_comb begin
    for (int k = 0; k < 2; k++)
      insert_match[k] = base_valid[k] & (base_leaf[k] == insert_leaf);
    insert_possible = 1'b1;
    if (|insert_match)
      insert_target = insert_match[1];
    else if (~base_busy[replace])
      insert_target = replace;
    else if (~base_busy[~replace])
      insert_target = ~replace;
    else begin
      insert_target   = 1'b0;
      insert_possible = 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (local_reset) begin
      base_valid <= '0;
      replace    <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++)
        if (leaf_kill_valid & (base_leaf[k] == leaf_kill))
          base_valid[k] <= 1'b0;
      if (insert & insert_possible & ~(|insert_match)) begin
        base_valid[insert_target] <= 1'b1;
        replace                   <= ~insert_target;
      end
    end

  always_ff @(posedge clk)
    if (insert & insert_possible & ~(|insert_match)) begin
      base_leaf[insert_target]  <= insert_leaf;
      base_value[insert_target] <= bus_data;
    end

  // completions: one entry a cycle, to every port that has a free register
  logic [COUNT-1:0]      complete_candidate;
  logic [COUNT-1:0]      complete_pick;
  logic [1:0]            complete_load;
  logic [39:0]           complete_pfn;
  logic                  complete_writable;
  result_t               complete_result;
  logic [1:0]            complete_need;
  logic [1:0][COUNT-1:0] in_flight;

  always_comb
    for (int i = 0; i < COUNT; i++)
      complete_candidate[i] = (state[i] == DONE)
                              & ((need[i][0] & ~completion_valid[0]) | (need[i][1] & ~completion_valid[1]));

  assign complete_pick = lowest(complete_candidate);

  always_comb begin
    logic [1:0] picked_result;
    complete_pfn      = '0;
    complete_writable = 1'b0;
    complete_need     = '0;
    picked_result     = '0;
    for (int i = 0; i < COUNT; i++) begin
      complete_pfn      = complete_pfn | ({40{complete_pick[i]}} & data[i]);
      complete_writable = complete_writable | (complete_pick[i] & writable[i]);
      complete_need     = complete_need | ({2{complete_pick[i]}} & need[i]);
      picked_result     = picked_result | ({2{complete_pick[i]}} & result[i]);
    end
    complete_result = result_t'(picked_result);
    for (int p = 0; p < 2; p++)
      complete_load[p] = complete_need[p] & ~completion_valid[p];
  end

  always_ff @(posedge clk)
    if (local_reset)
      completion_valid <= '0;
    else
      for (int p = 0; p < 2; p++)
        if (complete_load[p])
          completion_valid[p] <= 1'b1;
        else if (completion_ready[p])
          completion_valid[p] <= 1'b0;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (complete_load[p]) begin
        completion[p].entry    <= encode(complete_pick);
        completion[p].status   <= status_of(complete_result);
        completion[p].pfn      <= (complete_result == RESULT_OK) ? complete_pfn : 40'd0;
        completion[p].writable <= complete_writable;
      end

  // An entry is not reused from the cycle its completion is loaded until that
  // completion has left the port, because it would also cover the next waiter of
  // the same index.
  always_comb
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < COUNT; i++)
        in_flight[p][i] = (completion_valid[p] & (completion[p].entry == ENTRY_BITS'(i)))
                          | (complete_pick[i] & complete_load[p]);

  // entry updates
  state_t [COUNT-1:0]     state_next;
  result_t [COUNT-1:0]    result_next;
  logic [COUNT-1:0][1:0]  need_next;
  logic [COUNT-1:0][1:0]  waited_next;
  logic [COUNT-1:0]       load_leaf;
  logic [COUNT-1:0]       load_data;
  logic [COUNT-1:0]       present_next;
  logic [COUNT-1:0]       writable_next;
  logic [COUNT-1:0]       error_next;
  logic [COUNT-1:0]       writes_next;
  logic [COUNT-1:0]       leader_next;
  logic [COUNT-1:0]       owner_next;
  logic [COUNT-1:0]       direct_next;
  logic [COUNT-1:0]       stale_next;
  logic [COUNT-1:0]       restart_next;
  logic [COUNT-1:0]       hold_next;
  logic [COUNT-1:0]       hold_region_next;
  logic [COUNT-1:0]       event_next;
  logic [COUNT-1:0]       base_slot_next;

  always_comb
    for (int i = 0; i < COUNT; i++) begin
      logic in_beat;
      logic pte_in_beat;
      logic reading;
      logic granted;
      logic merged;
      logic stale_in;
      logic restarting;
      logic redirected;
      logic mine_slot;
      logic mine_leaf;

      state_next[i]       = state[i];
      result_next[i]      = result[i];
      need_next[i]        = need[i];
      waited_next[i]      = waited[i];
      load_leaf[i]        = 1'b0;
      load_data[i]        = 1'b0;
      page_port[i]        = 1'b0;
      present_next[i]     = present[i];
      writable_next[i]    = writable[i];
      error_next[i]       = error[i];
      writes_next[i]      = writes[i];
      leader_next[i]      = leader[i];
      owner_next[i]       = owner[i];
      direct_next[i]      = direct[i] | mark_whole[i] | mark_owner[i];
      stale_next[i]       = stale[i];
      restart_next[i]     = restart[i] | kill_hit[i];
      hold_next[i]        = hold[i] & ~hold_free[i];
      hold_region_next[i] = hold_region[i];
      event_next[i]       = event_pending[i];
      base_slot_next[i]   = base_slot[i];

      granted     = grant[i];
      in_beat     = word_valid & word_select[i];
      pte_in_beat = page[i][2] == word_last;
      mine_slot   = bus_slot & (slot_entry == ENTRY_BITS'(i));
      mine_leaf   = bus_leaf & (leaf_entry == ENTRY_BITS'(i));
      redirected  = ~granted & (mark_whole[i] | mark_owner[i]);

      // a read issued before a mark, a resume or a kill may return old data
      reading = (state[i] == SLOT_WAIT) | (state[i] == PTE_WAIT)
                | (granted & ((state[i] == SLOT_READ) | (state[i] == PTE_READ)));
      if (reading & (((state[i] == SLOT_WAIT) | (state[i] == SLOT_READ)) ? in_region[i] : in_group[i]))
        stale_next[i] = 1'b1;
      if (reading & kill_hit[i] & ((state[i] == PTE_WAIT) | (state[i] == PTE_READ)))
        stale_next[i] = 1'b1;
      stale_in   = stale_next[i];
      restarting = restart_next[i];

      // A non-owner whose whole region is invalidated stops leading. Its waiters are redirected as well.
      if (mark_whole[i])
        leader_next[i] = 1'b0;

      // an event grant
      if (granted & (state[i] == DONE))
        event_next[i] = 1'b0;

      // redirects when a mark or a kill finds an entry between actions
      if (redirected) begin
        if (owner[i] & ((state[i] == KEY) | (state[i] == SLOT_READ) | (state[i] == LEAF_WRITE) | (state[i] == CONFIRM)))
          state_next[i] = RELEASE;
        else if (~owner[i] & ((state[i] == RESERVE) | (state[i] == WAIT_REGION) | (state[i] == WAIT_BASE)
                              | (state[i] == LEAF_READ) | (state[i] == PTE_READ)))
          state_next[i] = KEY;
      end else if (~granted & kill_hit[i] & ((state[i] == LEAF_READ) | (state[i] == PTE_READ) | (state[i] == WAIT_BASE))) begin
        state_next[i]   = RESERVE;
        restart_next[i] = 1'b0;
      end

      // slot results
      if (mine_slot)
        case (slot_op)
          SLOT_CONFIRM: begin
            owner_next[i]  = 1'b0;
            leader_next[i] = 1'b0;
            if (direct_next[i])
              state_next[i] = KEY;
            else
              state_next[i] = killed_now ? RESERVE : PTE_READ;
          end
          SLOT_RELEASE: begin
            owner_next[i]  = 1'b0;
            leader_next[i] = 1'b0;
            if (direct_next[i])
              state_next[i] = KEY;
            else begin
              state_next[i] = DONE;
              if (result[i] == RESULT_FAULT) begin
                hold_next[i]        = ~region_held;
                hold_region_next[i] = 1'b1;
                event_next[i]       = ~region_held;
              end
            end
          end
          default:
            if (reserved) begin
              owner_next[i]  = 1'b1;
              leader_next[i] = 1'b1;
              load_leaf[i]   = 1'b1;
              state_next[i]  = direct_next[i] ? RELEASE : KEY;
            end else if (direct_next[i]) begin
              leader_next[i] = 1'b0;
              state_next[i]  = KEY;
            end else if (result_found & ~killed_now) begin
              load_leaf[i]  = 1'b1;
              state_next[i] = LEAF_READ;
            end else if (result_found)
              state_next[i] = RESERVE;
            else if (result_pending) begin
              leader_next[i] = 1'b0;
              state_next[i]  = WAIT_REGION;
            end else begin
              leader_next[i] = 1'b0;
              result_next[i] = RESULT_RETRY;
              state_next[i]  = DONE;
            end
        endcase

      // the region's waiters follow their leader
      if ((bus_slot | bus_leaf) & share_match[i] & (state[i] == WAIT_REGION) & ~redirected)
        case (share)
          SHARE_LEAF: begin
            load_leaf[i]  = 1'b1;
            load_data[i]  = 1'b1;
            state_next[i] = PTE_READ;
          end
          SHARE_FAULT: begin
            result_next[i] = RESULT_FAULT;
            state_next[i]  = DONE;
          end
          SHARE_BUS: begin
            result_next[i] = RESULT_BUS;
            state_next[i]  = DONE;
          end
          SHARE_RETRY: begin
            result_next[i] = RESULT_RETRY;
            state_next[i]  = DONE;
          end
          SHARE_AGAIN:
            state_next[i] = RESERVE;
          default: ;
        endcase

      // key, leaf write and leaf read results
      if (bus_key & (key_entry == ENTRY_BITS'(i))) begin
        load_data[i]  = 1'b1;
        state_next[i] = (owner[i] & direct_next[i]) ? RELEASE : SLOT_READ;
      end
      if (leaf_written & (leaf_entry == ENTRY_BITS'(i)))
        state_next[i] = direct_next[i] ? RELEASE : CONFIRM;
      if (mine_leaf) begin
        load_data[i]    = 1'b1;
        restart_next[i] = 1'b0;
        if (direct_next[i]) begin
          leader_next[i] = 1'b0;
          state_next[i]  = KEY;
        end else if (restarting)
          state_next[i] = RESERVE;
        else begin
          leader_next[i] = 1'b0;
          state_next[i]  = PTE_READ;
        end
      end

      // cached bases
      if (bus_base & (state[i] == WAIT_BASE) & (base_slot[i] == load_slot) & ~redirected & ~kill_hit[i]) begin
        load_data[i]  = 1'b1;
        state_next[i] = PTE_READ;
      end

      // slot beats
      if (in_beat & (state[i] == SLOT_WAIT)) begin
        if (stale_in) begin
          stale_next[i] = 1'b0;
          state_next[i] = (owner[i] & direct_next[i]) ? RELEASE : SLOT_READ;
        end else if (word_error) begin
          result_next[i] = RESULT_BUS;
          state_next[i]  = owner[i] ? RELEASE : DONE;
        end else if (~word_present) begin
          result_next[i] = RESULT_FAULT;
          if (owner[i])
            state_next[i] = RELEASE;
          else begin
            state_next[i]       = DONE;
            hold_next[i]        = ~region_held;
            hold_region_next[i] = 1'b1;
            event_next[i]       = ~region_held;
          end
        end else begin
          load_data[i]  = 1'b1;
          state_next[i] = owner[i] ? (direct_next[i] ? RELEASE : LEAF_WRITE) : PTE_READ;
        end
      end

      // PTE beats
      if (in_beat & (state[i] == PTE_WAIT)) begin
        if (~word_last) begin
          if (~stale_in & word_error)
            error_next[i] = 1'b1;
          else if (~stale_in & pte_in_beat) begin
            load_data[i]     = 1'b1;
            present_next[i]  = word_present;
            writable_next[i] = word_writable;
          end
        end else if (stale_in) begin
          // The first beat may have replaced the table base with its PFN, so the
          // base is fetched again.
          stale_next[i]   = 1'b0;
          restart_next[i] = 1'b0;
          error_next[i]   = 1'b0;
          if (direct_next[i])
            state_next[i] = KEY;
          else if (restarting)
            state_next[i] = RESERVE;
          else
            state_next[i] = LEAF_READ;
        end else begin
          error_next[i] = 1'b0;
          state_next[i] = DONE;
          if (error[i] | word_error)
            result_next[i] = RESULT_BUS;
          else begin
            if (pte_in_beat) begin
              load_data[i]     = 1'b1;
              writable_next[i] = word_writable;
            end
            if (pte_in_beat ? word_present : present[i])
              result_next[i] = RESULT_OK;
            else begin
              result_next[i]      = RESULT_FAULT;
              hold_next[i]        = 1'b1;
              hold_region_next[i] = 1'b0;
              event_next[i]       = 1'b1;
            end
          end
        end
      end

      // merges
      merged = 1'b0;
      for (int p = 0; p < 2; p++)
        if (merge_vector[p][i]) begin
          merged            = 1'b1;
          need_next[i][p]   = 1'b1;
          waited_next[i][p] = 1'b1;
          if (station_writes[p])
            writes_next[i] = 1'b1;
        end

      // completions sent
      for (int p = 0; p < 2; p++)
        if (complete_pick[i] & complete_load[p])
          need_next[i][p] = 1'b0;

      // a finished entry frees itself
      if ((state[i] == DONE) & ~(|need_next[i]) & ~event_next[i] & ~hold_next[i]
          & ~in_flight[0][i] & ~in_flight[1][i] & ~merged)
        state_next[i] = FREE;

      // new entries
      // A free entry takes the fields of a new one whether it is allocated or not,
      // so that only its state and waiter bits wait for the allocation.
      if (~busy[i]) begin
        result_next[i]      = RESULT_OK;
        error_next[i]       = 1'b0;
        owner_next[i]       = 1'b0;
        stale_next[i]       = 1'b0;
        restart_next[i]     = 1'b0;
        hold_next[i]        = 1'b0;
        hold_region_next[i] = 1'b0;
        event_next[i]       = 1'b0;
        direct_next[i]      = covered[page_select[i]];
        leader_next[i]      = new_leader[page_select[i]];
        base_slot_next[i]   = new_slot[page_select[i]];
      end
      if (new_vector[0][i] | new_vector[1][i]) begin
        page_port[i]   = new_vector[1][i];
        state_next[i]  = new_state[page_port[i]];
        need_next[i]   = {new_vector[1][i] | (new_vector[0][i] & joins), new_vector[0][i]};
        waited_next[i] = need_next[i];
        writes_next[i] = (new_vector[0][i] & station_writes[0]) | ((new_vector[1][i] | joins) & station_writes[1]);
      end

      // sequencer grant
      // Every other move of an entry that asks for a grant happens only when it is
      // not granted, so the grant is applied last, close to the state registers.
      if (granted)
        case (state[i])
          RESERVE, CONFIRM, RELEASE: state_next[i] = SLOT_OP;
          KEY:                       state_next[i] = KEY_WAIT;
          SLOT_READ:                 state_next[i] = SLOT_WAIT;
          PTE_READ:                  state_next[i] = PTE_WAIT;
          LEAF_WRITE, LEAF_READ:     state_next[i] = LEAF_WAIT;
          default: ;
        endcase
    end

  always_ff @(posedge clk)
    if (local_reset)
      state <= {COUNT{FREE}};
    else
      state <= state_next;

  always_ff @(posedge clk)
    if (local_reset) begin
      hold          <= '0;
      event_pending <= '0;
      leader        <= '0;
      owner         <= '0;
      stale         <= '0;
      restart       <= '0;
      direct        <= '0;
    end else begin
      hold          <= hold_next;
      event_pending <= event_next;
      leader        <= leader_next;
      owner         <= owner_next;
      stale         <= stale_next;
      restart       <= restart_next;
      direct        <= direct_next;
    end

  always_ff @(posedge clk)
    for (int i = 0; i < COUNT; i++) begin
      result[i]      <= result_next[i];
      present[i]     <= present_next[i];
      writable[i]    <= writable_next[i];
      error[i]       <= error_next[i];
      need[i]        <= need_next[i];
      waited[i]      <= waited_next[i];
      writes[i]      <= writes_next[i];
      hold_region[i] <= hold_region_next[i];
      base_slot[i]   <= base_slot_next[i];
      if (~busy[i]) begin
        key_index[i] <= station_key[page_select[i]];
        page[i]      <= station_page[page_select[i]];
      end
      if (~busy[i])
        leaf[i] <= station_leaf[page_select[i]];
      else if (load_leaf[i])
        leaf[i] <= leaf_source;
      if (load_data[i])
        data[i] <= bus_data;
    end

  // entries in use
  logic [7:0] busy_count;

  always_comb begin
    busy_count = '0;
    for (int i = 0; i < COUNT; i++)
      busy_count = busy_count + 8'(busy[i]);
  end

  always_ff @(posedge clk)
    if (local_reset)
      entries_used <= '0;
    else
      entries_used <= busy_count;

  // every beat belongs to an entry waiting for one, and the read queue holds two
  always_ff @(posedge clk)
    if (~local_reset) begin
      if (beat_valid)
        assert ((state_t'(beat_state) == SLOT_WAIT) | (state_t'(beat_state) == PTE_WAIT));
      assert (read_count <= 2'd2);
    end

  logic unused_miss;

  assign unused_miss = ^{miss[0].key[23:9], miss[1].key[23:9], key_read_context, mark_range.valid};

endmodule
