// Bank crossbar. Port slots are granted one cycle ahead of stage 1. A request
// that has lost twice, or once after a refill, beats a fill, a fill beats the
// other requests, and ties alternate. The first beat of a PTE group is held
// until the second, which writes all eight banks in one slot. A purge probe
// takes a cycle in which no port or fill uses a bank. The crossbar holds the
// stations in front of the banks and returns each port's result three cycles
// after its stage 1.
module mtt_xbar
  import mtt_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // port scheduling, one cycle ahead of stage 1
  input  logic [1:0]          want,
  input  logic [1:0][2:0]     want_bank,
  input  logic [1:0]          want_urgent,
  input  logic [1:0]          want_refilled,
  output logic [1:0]          grant,
  output logic                hold,

  // stage-1 index and stage-2 tag of each port
  input  logic [1:0][7:0]     port_index,
  input  logic [1:0][15:0]    port_tag,

  // result of each port
  output logic [1:0]          return_hit,
  output logic [1:0][39:0]    return_pfn,
  output logic [1:0]          return_writable,

  // fills from the AXI input register and the tracker's fill station
  input  logic                beat_arrived,
  input  logic                beat_last,
  input  logic                fill_valid,
  input  fill_t               fill,
  input  range_t [1:0]        inval_range,

  // purge probes
  input  logic                probe_hold,
  input  logic                probe_valid,
  input  logic                probe_write,
  input  logic [7:0]          probe_index,
  input  logic [7:0]          probe_mask,
  input  logic [8:0]          probe_leaf,
  output logic                probe_ready,
  output logic                probe_result_valid,
  output logic [7:0]          probe_match,
  output logic [7:0]          probe_entry_valid,
  output logic [7:0][8:0]     probe_entry_leaf,
  output logic [7:0][6:0]     probe_entry_va_high,
  output logic                fill_busy,

  // clearing sweep
  input  logic                clear_active,
  input  logic [7:0]          clear_index,

  // translation banks
  output logic [7:0]          bank_valid,
  output logic [7:0]          bank_write,
  output logic [7:0][7:0]     bank_index,
  output logic [7:0][63:0]    bank_wdata,
  output logic [7:0][15:0]    bank_tag,
  output logic [7:0][1:0]     bank_owner,
  input  logic [7:0][1:0]     bank_hit,
  input  logic [7:0]          bank_entry_valid,
  input  logic [7:0][8:0]     bank_leaf,
  input  logic [7:0][6:0]     bank_va_high,
  input  logic [7:0][39:0]    bank_pfn,
  input  logic [7:0]          bank_writable
);

  // The last beat of a burst in the AXI input register takes the slot after
  // next, so the ports must not accept in the next cycle. A probe asks for the
  // same gap.
  assign hold = (beat_arrived & beat_last) | probe_hold;

  // first beat of a group, held for the second
  logic [255:0]      fill_data;
  bank_entry_t [3:0] beat_entry;
  logic [3:0]        beat_present;
  logic              held_valid;
  logic [32:0]       held_group;
  bank_entry_t [3:0] held_entry;
  logic [3:0]        held_present;
  logic              held_match;
  logic              beat_station;

  // The tracker marks the last beat of the read whose first beat is held, so a
  // held beat never joins another read's second beat.
  assign fill_data  = fill.data;
  assign held_match = held_valid & fill.paired & (held_group == fill.group);

  always_comb
    for (int w = 0; w < 4; w++) begin
      beat_entry[w]   = {fill_data[w * 64 + 12 +: 40], fill_data[w * 64 + 1], fill.group[14:8], fill.leaf, 1'b1};
      beat_present[w] = fill_data[w * 64];
    end

  // A held beat is dropped once the last beat of its read has passed the tracker's
  // fill station, whether that beat fills or not.
  always_ff @(posedge clk)
    if (rst) begin
      beat_station <= 1'b0;
      held_valid   <= 1'b0;
    end else begin
      beat_station <= beat_arrived;
      if (fill_valid & ~fill.high)
        held_valid <= 1'b1;
      else if (beat_station & fill.paired)
        held_valid <= 1'b0;
    end

  logic held_clk;

  mtt_clock_gate held_gate (
    .clk       (clk),
    .enable    (fill_valid & ~fill.high),
    .test_mode (test_mode),
    .gclk      (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_group   <= fill.group;
    held_entry   <= beat_entry;
    held_present <= beat_present;
  end

  // fill claims for the next slot
  logic [7:0] fill_claim;

  always_comb
    for (int b = 0; b < BANK_COUNT; b++)
      fill_claim[b] = fill_valid & fill.high & ((b >= 4) ? beat_present[b % 4] : held_match & held_present[b % 4]);

  // arbitration
  // A port can only win at its own bank, so each grant is decided from that
  // bank's fill claim and tie flag and from the other port's want there. The
  // loser of a tie at a bank wins the next tie there. A refilled request
  // takes a tie from the other port without the flag, and it is urgent after
  // its first loss, so it loses at most once. Two refilled requests never tie,
  // because the slot cache grants one refill a cycle, so one of them is in
  // FETCH and the other is urgent.
  logic [7:0] tie_winner;
  logic [7:0] fill_win;
  logic [7:0] tie;
  logic       same_bank;
  logic [1:0] rival_urgent;
  logic [1:0] claimed;
  logic [1:0] tie_at;
  logic [1:0] tie_won;
  logic [1:0] refilled_alone;
  logic [1:0] grant_alone;
  logic [1:0] grant_contested;

  assign same_bank = want_bank[0] == want_bank[1];

  // Each port reads the other's flag, so both are formed ahead of the loop
  // below. Inside it, port 0 would read the flag of port 1 before the loop
  // sets it, and a simulator keeps the old value there.
  assign refilled_alone[0] = want_refilled[0] & ~want_refilled[1];
  assign refilled_alone[1] = want_refilled[1] & ~want_refilled[0];

  // Each grant is worked out both with and without a want of the other port,
  // and the wants, which follow the request pins, pick the outcome last.
  always_comb
    for (int p = 0; p < 2; p++) begin
      rival_urgent[p]    = want_urgent[1 - p] & same_bank;
      claimed[p]         = fill_claim[want_bank[p]];
      tie_at[p]          = (want_urgent[p] & rival_urgent[p]) | (~want_urgent[p] & ~rival_urgent[p] & ~claimed[p] & same_bank);
      tie_won[p]         = refilled_alone[p]
                           | (~refilled_alone[1 - p] & ((p == 0) ? ~tie_winner[want_bank[p]] : tie_winner[want_bank[p]]));
      grant_alone[p]     = want_urgent[p] | ~claimed[p];
      grant_contested[p] = tie_at[p] ? tie_won[p] : (want_urgent[p] | (~claimed[p] & ~rival_urgent[p]));
      grant[p]           = want[p] & (want[1 - p] ? grant_contested[p] : grant_alone[p]);
    end

  // the same decisions per bank, for the tie flags and the fill
  logic [1:0][7:0] request;
  logic [1:0][7:0] request_urgent;

  always_comb
    for (int b = 0; b < BANK_COUNT; b++) begin
      request[0][b]        = want[0] & (want_bank[0] == 3'(b));
      request[1][b]        = want[1] & (want_bank[1] == 3'(b));
      request_urgent[0][b] = request[0][b] & want_urgent[0];
      request_urgent[1][b] = request[1][b] & want_urgent[1];
      tie[b]               = ((request_urgent[0][b] & request_urgent[1][b])
                              | (~request_urgent[0][b] & ~request_urgent[1][b] & ~fill_claim[b] & request[0][b] & request[1][b]))
                             & (want_refilled[0] ~^ want_refilled[1]);
      fill_win[b]          = fill_claim[b] & ~request_urgent[0][b] & ~request_urgent[1][b];
    end

  always_ff @(posedge clk)
    if (rst)
      tie_winner <= '0;
    else
      for (int b = 0; b < BANK_COUNT; b++)
        if (tie[b])
          tie_winner[b] <= ~tie_winner[b];

  // fills that overlap an active or waiting invalidation are dropped
  range_t [1:0] range_copy;
  logic         fill_overlap;

  always_ff @(posedge clk)
    if (rst)
      range_copy <= '0;
    else
      range_copy <= inval_range;

  always_comb begin
    fill_overlap = 1'b0;
    for (int r = 0; r < 2; r++)
      if (range_copy[r].valid & (range_copy[r].key_index == fill.key_index)
          & (fill.group >= range_copy[r].first[35:3]) & (fill.group <= range_copy[r].last[35:3]))
        fill_overlap = 1'b1;
  end

  // slot owners
  logic [1:0]      granted;
  logic [1:0][2:0] granted_bank;
  logic [7:0]      fill_write;
  logic            fill_drop;
  bank_entry_t [3:0] fill_entry;
  logic [7:0]      fill_index;

  // A fill that overlaps a range still owns its slot and is dropped at the
  // station, so that the range compare does not hold up the arbitration.
  always_ff @(posedge clk)
    if (rst) begin
      granted    <= '0;
      fill_write <= '0;
      fill_drop  <= 1'b0;
    end else begin
      granted    <= grant;
      fill_write <= fill_win;
      fill_drop  <= fill_overlap;
    end

  always_ff @(posedge clk) begin
    granted_bank[0] <= want_bank[0];
    granted_bank[1] <= want_bank[1];
  end

  // The fill registers load on every claim, won or not, so that their gate does not wait for
  // the request pins. A loaded fill is read only in the cycle after a win.
  logic fill_clk;

  mtt_clock_gate fill_gate (
    .clk       (clk),
    .enable    (|fill_claim),
    .test_mode (test_mode),
    .gclk      (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_index <= fill.group[7:0];
    fill_entry <= beat_entry;
  end

  // a probe takes a slot that nobody owns
  logic probe_go;

  assign probe_go    = probe_valid & ~clear_active & ~|granted & ~|fill_write;
  assign probe_ready = probe_go;

  // bank stations
  // The clearing sweep goes ahead of the reset, because this unit's reset
  // copy still holds in the first cycle of the sweep. Each port read is
  // marked with its port, so that the result finds its way back by itself.
  always_ff @(posedge clk)
    for (int b = 0; b < BANK_COUNT; b++) begin
      bank_owner[b] <= '0;
      if (clear_active) begin
        bank_valid[b] <= 1'b1;
        bank_write[b] <= 1'b1;
      end else if (rst) begin
        bank_valid[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else if (probe_go) begin
        bank_valid[b] <= ~probe_write | probe_mask[b];
        bank_write[b] <= probe_write;
      end else if (fill_write[b] & ~fill_drop) begin
        bank_valid[b] <= 1'b1;
        bank_write[b] <= 1'b1;
      end else begin
        bank_owner[b][0] <= granted[0] & (granted_bank[0] == 3'(b));
        bank_owner[b][1] <= granted[1] & (granted_bank[1] == 3'(b));
        bank_valid[b]    <= (granted[0] & (granted_bank[0] == 3'(b))) | (granted[1] & (granted_bank[1] == 3'(b)));
        bank_write[b]    <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (clear_active)
        bank_index[b] <= clear_index;
      else if (probe_go)
        bank_index[b] <= probe_index;
      else if (fill_write[b])
        bank_index[b] <= fill_index;
      else if (granted[1] & (granted_bank[1] == 3'(b)))
        bank_index[b] <= port_index[1];
      else
        bank_index[b] <= port_index[0];
    end

  // The tag follows the station a cycle later, when the request has reached
  // stage 2 of its port, so it needs no station register of its own.
  always_comb
    for (int b = 0; b < BANK_COUNT; b++)
      bank_tag[b] = bank_owner[b][1] ? port_tag[1] : port_tag[0];

  // fills still on their way to a bank
  logic fill_station_write;

  always_ff @(posedge clk)
    if (rst)
      fill_station_write <= 1'b0;
    else
      fill_station_write <= |fill_write;

  assign fill_busy = fill_valid | (|fill_write) | fill_station_write;

  // The held entries stay put through the fill's slot, because the next first
  // beat can reach them only at its end.
  always_ff @(posedge clk)
    for (int b = 0; b < BANK_COUNT; b++)
      if (clear_active | probe_go)
        bank_wdata[b] <= '0;
      else if (fill_write[b])
        bank_wdata[b] <= {6'd0, (b >= 4) ? fill_entry[b % 4] : held_entry[b % 4]};

  // return path, three cycles after the slot
  logic [2:0][1:0][2:0] return_bank;
  logic [2:0]           probe_pending;
  logic [2:0][8:0]      probe_pending_leaf;

  always_ff @(posedge clk)
    if (rst)
      probe_pending <= '0;
    else
      probe_pending <= {probe_pending[1:0], probe_go & ~probe_write};

  always_ff @(posedge clk) begin
    return_bank        <= {return_bank[1:0], granted_bank};
    probe_pending_leaf <= {probe_pending_leaf[1:0], probe_leaf};
  end

  always_comb
    for (int p = 0; p < 2; p++) begin
      return_hit[p]      = 1'b0;
      for (int b = 0; b < BANK_COUNT; b++)
        return_hit[p] = return_hit[p] | bank_hit[b][p];
      return_pfn[p]      = bank_pfn[return_bank[2][p]];
      return_writable[p] = bank_writable[return_bank[2][p]];
    end

  assign probe_result_valid  = probe_pending[2];
  assign probe_entry_valid   = bank_entry_valid;
  assign probe_entry_leaf    = bank_leaf;
  assign probe_entry_va_high = bank_va_high;

  always_comb
    for (int b = 0; b < BANK_COUNT; b++)
      probe_match[b] = bank_entry_valid[b] & (bank_leaf[b] == probe_pending_leaf[2]);

endmodule
