// Illkirch-MTT top level
module mtt (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // receive-side write DMA
  input  logic         rx_req_valid,
  output logic         rx_req_ready,
  input  logic [23:0]  rx_req_key,
  input  logic [63:0]  rx_req_va,
  input  logic [15:0]  rx_req_len,
  input  logic [2:0]   rx_req_access,
  input  logic [7:0]   rx_req_tag,
  output logic         rx_rsp_valid,
  input  logic         rx_rsp_ready,
  output logic [51:0]  rx_rsp_pa,
  output logic [2:0]   rx_rsp_status,
  output logic [7:0]   rx_rsp_tag,

  // transmit-side read DMA
  input  logic         tx_req_valid,
  output logic         tx_req_ready,
  input  logic [23:0]  tx_req_key,
  input  logic [63:0]  tx_req_va,
  input  logic [15:0]  tx_req_len,
  input  logic [2:0]   tx_req_access,
  input  logic [7:0]   tx_req_tag,
  output logic         tx_rsp_valid,
  input  logic         tx_rsp_ready,
  output logic [51:0]  tx_rsp_pa,
  output logic [2:0]   tx_rsp_status,
  output logic [7:0]   tx_rsp_tag,

  // AXI4 master, read address and data
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [63:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI4 master, write address, data and response
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cmd_done_valid,
  output logic [7:0]   cmd_done_tag,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  import mtt_pkg::*;

  // resets
  logic core_reset;
  logic ring_reset;
  logic core_ring_reset;
  logic ring_core_reset;
  logic core_full_reset;

  mtt_reset_sync #(.STAGES(2)) core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_reset)
  );

  mtt_reset_sync #(.STAGES(2)) ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (ring_reset)
  );

  mtt_reset_sync #(.STAGES(2)) core_ring_reset_sync (
    .clk      (core_clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (core_ring_reset)
  );

  mtt_reset_sync #(.STAGES(2)) ring_core_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (ring_core_reset)
  );

  assign core_full_reset = core_reset & core_ring_reset;

  // reset copies
  // Each of these units takes its reset from a register of its own, one cycle
  // after the synchronizer, so that the synchronizer drives a few loads. The
  // ports and the command port still drop their handshakes on the synchronizer
  // output. The AXI master and the configuration stay on the synchronizer,
  // because their transfers must follow it exactly, and the tracker registers
  // its own copy.
  // keep: synthesis would otherwise merge the equal copies into one register.
  logic [1:0]            port_reset;
  logic                  xbar_reset;
  logic [BANK_COUNT-1:0] bank_reset;
  logic                  key_table_reset;
  logic                  slot_cache_reset;
  logic                  leaf_table_reset;
  logic                  inval_reset;

  for (genvar p = 0; p < 2; p++) begin : port_reset_copy
    (* keep *)
    always_ff @(posedge core_clk)
      port_reset[p] <= core_reset;
  end

  for (genvar b = 0; b < BANK_COUNT; b++) begin : bank_reset_copy
    (* keep *)
    always_ff @(posedge core_clk)
      bank_reset[b] <= core_reset;
  end

  (* keep *)
  always_ff @(posedge core_clk)
    xbar_reset <= core_reset;

  (* keep *)
  always_ff @(posedge core_clk)
    key_table_reset <= core_reset;

  (* keep *)
  always_ff @(posedge core_clk)
    slot_cache_reset <= core_reset;

  (* keep *)
  always_ff @(posedge core_clk)
    leaf_table_reset <= core_reset;

  (* keep *)
  always_ff @(posedge core_clk)
    inval_reset <= core_reset;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // configuration
  logic         ring_req;
  logic         ring_write;
  logic [15:0]  ring_address;
  logic [31:0]  ring_wdata;
  logic         cfg_ack;
  logic         cfg_busy;
  logic [31:0]  cfg_rdata;
  logic         clear_active;
  logic [7:0]   clear_index;
  logic         inval_active;
  logic [7:0]   entries_used;
  logic [31:0]  sweep_period;
  logic [7:0]   idle_limit;
  logic [51:5]  event_base;
  logic [4:0]   event_log2;
  logic [31:0]  event_tail;
  logic [31:0]  event_head;
  logic         key_cfg_valid;
  logic         key_cfg_write;
  logic [8:0]   key_cfg_index;
  logic [127:0] key_cfg_wdata;
  logic         key_cfg_done;
  logic [127:0] key_cfg_rdata;

  mtt_ring ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_core_reset (ring_core_reset),
    .clear_busy      (clear_active),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_req        (ring_req),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_wdata      (ring_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_busy        (cfg_busy),
    .cfg_rdata       (cfg_rdata)
  );

  mtt_cfg cfg (
    .core_clk        (core_clk),
    .core_full_reset (core_full_reset),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .ring_req        (ring_req),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_wdata      (ring_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_busy        (cfg_busy),
    .cfg_rdata       (cfg_rdata),
    .clear_busy      (clear_active),
    .inval_active    (inval_active),
    .entries_used    (entries_used),
    .event_head      (event_head),
    .sweep_period    (sweep_period),
    .idle_limit      (idle_limit),
    .event_base      (event_base),
    .event_log2      (event_log2),
    .event_tail      (event_tail),
    .key_cfg_valid   (key_cfg_valid),
    .key_cfg_write   (key_cfg_write),
    .key_cfg_index   (key_cfg_index),
    .key_cfg_wdata   (key_cfg_wdata),
    .key_cfg_done    (key_cfg_done),
    .key_cfg_rdata   (key_cfg_rdata)
  );

  // signals between the units, index 0 is the rx port and 1 the tx port
  logic [1:0]         bank_want;
  logic [1:0][2:0]    bank_want_bank;
  logic [1:0]         bank_want_urgent;
  logic [1:0]         bank_refilled;
  logic [1:0]         bank_grant;
  logic               hold;
  logic [1:0][7:0]    port_index;
  logic [1:0][15:0]   port_tag;
  logic [1:0]         return_hit;
  logic [1:0][39:0]   return_pfn;
  logic [1:0]         return_writable;
  logic [1:0]         refill_want;
  logic [1:0]         refill_grant;
  logic [1:0]         refill_active;
  logic [1:0][8:0]    refill_key_index;
  logic [1:0][17:0]   refill_region;
  logic [1:0]         refill_valid;
  logic               refill_slot_hit;
  logic [8:0]         refill_leaf;
  key_check_t         refill_context;
  logic               refill_read;
  logic [8:0]         refill_read_index;
  logic               key_drop_valid;
  logic [8:0]         key_drop_index;
  logic               leaf_kill_valid;
  logic [8:0]         leaf_kill;
  range_t [1:0]       inval_range;
  range_t [1:0]       range_next;
  logic               drain_mark;
  logic [1:0]         drain_done;
  logic [1:0]         used_valid;
  logic [1:0][8:0]    used_leaf;
  logic [1:0]         miss_valid;
  miss_t [1:0]        miss;
  logic [1:0]         answer_valid;
  answer_t [1:0]      answer;
  logic [1:0]         completion_valid;
  completion_t [1:0]  completion;
  logic [1:0]         completion_ready;

  // request ports
  mtt_port rx_port (
    .clk              (core_clk),
    .rst              (port_reset[0]),
    .core_reset       (core_reset),
    .test_mode        (test_mode),
    .clearing         (clear_active),
    .req_valid        (rx_req_valid),
    .req_ready        (rx_req_ready),
    .req_key          (rx_req_key),
    .req_va           (rx_req_va),
    .req_len          (rx_req_len),
    .req_access       (rx_req_access),
    .req_tag          (rx_req_tag),
    .rsp_valid        (rx_rsp_valid),
    .rsp_ready        (rx_rsp_ready),
    .rsp_pa           (rx_rsp_pa),
    .rsp_status       (rx_rsp_status),
    .rsp_tag          (rx_rsp_tag),
    .bank_want        (bank_want[0]),
    .bank_want_bank   (bank_want_bank[0]),
    .bank_want_urgent (bank_want_urgent[0]),
    .bank_refilled    (bank_refilled[0]),
    .bank_grant       (bank_grant[0]),
    .hold             (hold),
    .bank_index       (port_index[0]),
    .bank_tag         (port_tag[0]),
    .return_hit       (return_hit[0]),
    .return_pfn       (return_pfn[0]),
    .return_writable  (return_writable[0]),
    .refill_want      (refill_want[0]),
    .refill_grant     (refill_grant[0]),
    .refill_active    (refill_active[0]),
    .refill_key_index (refill_key_index[0]),
    .refill_region    (refill_region[0]),
    .refill_valid     (refill_valid[0]),
    .refill_context   (refill_context),
    .refill_slot_hit  (refill_slot_hit),
    .refill_leaf      (refill_leaf),
    .key_drop_valid   (key_drop_valid),
    .key_drop_index   (key_drop_index),
    .leaf_drop_valid  (leaf_kill_valid),
    .leaf_drop_index  (leaf_kill),
    .range_next       (range_next),
    .drain_mark       (drain_mark),
    .drain_done       (drain_done[0]),
    .used_valid       (used_valid[0]),
    .used_leaf        (used_leaf[0]),
    .miss_valid       (miss_valid[0]),
    .miss             (miss[0]),
    .answer_valid     (answer_valid[0]),
    .answer           (answer[0]),
    .completion_valid (completion_valid[0]),
    .completion       (completion[0]),
    .completion_ready (completion_ready[0])
  );

  mtt_port tx_port (
    .clk              (core_clk),
    .rst              (port_reset[1]),
    .core_reset       (core_reset),
    .test_mode        (test_mode),
    .clearing         (clear_active),
    .req_valid        (tx_req_valid),
    .req_ready        (tx_req_ready),
    .req_key          (tx_req_key),
    .req_va           (tx_req_va),
    .req_len          (tx_req_len),
    .req_access       (tx_req_access),
    .req_tag          (tx_req_tag),
    .rsp_valid        (tx_rsp_valid),
    .rsp_ready        (tx_rsp_ready),
    .rsp_pa           (tx_rsp_pa),
    .rsp_status       (tx_rsp_status),
    .rsp_tag          (tx_rsp_tag),
    .bank_want        (bank_want[1]),
    .bank_want_bank   (bank_want_bank[1]),
    .bank_want_urgent (bank_want_urgent[1]),
    .bank_refilled    (bank_refilled[1]),
    .bank_grant       (bank_grant[1]),
    .hold             (hold),
    .bank_index       (port_index[1]),
    .bank_tag         (port_tag[1]),
    .return_hit       (return_hit[1]),
    .return_pfn       (return_pfn[1]),
    .return_writable  (return_writable[1]),
    .refill_want      (refill_want[1]),
    .refill_grant     (refill_grant[1]),
    .refill_active    (refill_active[1]),
    .refill_key_index (refill_key_index[1]),
    .refill_region    (refill_region[1]),
    .refill_valid     (refill_valid[1]),
    .refill_context   (refill_context),
    .refill_slot_hit  (refill_slot_hit),
    .refill_leaf      (refill_leaf),
    .key_drop_valid   (key_drop_valid),
    .key_drop_index   (key_drop_index),
    .leaf_drop_valid  (leaf_kill_valid),
    .leaf_drop_index  (leaf_kill),
    .range_next       (range_next),
    .drain_mark       (drain_mark),
    .drain_done       (drain_done[1]),
    .used_valid       (used_valid[1]),
    .used_leaf        (used_leaf[1]),
    .miss_valid       (miss_valid[1]),
    .miss             (miss[1]),
    .answer_valid     (answer_valid[1]),
    .answer           (answer[1]),
    .completion_valid (completion_valid[1]),
    .completion       (completion[1]),
    .completion_ready (completion_ready[1])
  );

  // translation banks and their crossbar
  logic                beat_valid;
  logic [5:0]          beat_id;
  logic [1:0][5:0]     beat_id_copy;
  logic [255:0]        beat_data;
  logic                beat_error;
  logic                beat_last;
  logic                fill_valid;
  fill_t               fill;
  logic                probe_hold;
  logic                probe_valid;
  logic                probe_write;
  logic [7:0]          probe_index;
  logic [7:0]          probe_mask;
  logic [8:0]          probe_leaf;
  logic                probe_ready;
  logic                probe_result_valid;
  logic [7:0]          probe_match;
  logic [7:0]          probe_entry_valid;
  logic [7:0][8:0]     probe_entry_leaf;
  logic [7:0][6:0]     probe_entry_va_high;
  logic                fill_busy;
  logic [7:0]          bank_valid;
  logic [7:0]          bank_write;
  logic [7:0][7:0]     bank_index;
  logic [7:0][63:0]    bank_wdata;
  logic [7:0][15:0]    bank_tag;
  logic [7:0][1:0]     bank_owner;
  logic [7:0][1:0]     bank_hit;
  logic [7:0]          bank_entry_valid;
  logic [7:0][8:0]     bank_leaf;
  logic [7:0][6:0]     bank_va_high;
  logic [7:0][39:0]    bank_pfn;
  logic [7:0]          bank_writable;

  mtt_xbar xbar (
    .clk                (core_clk),
    .rst                (xbar_reset),
    .test_mode          (test_mode),
    .want               (bank_want),
    .want_bank          (bank_want_bank),
    .want_urgent        (bank_want_urgent),
    .want_refilled      (bank_refilled),
    .grant              (bank_grant),
    .hold               (hold),
    .port_index         (port_index),
    .port_tag           (port_tag),
    .return_hit         (return_hit),
    .return_pfn         (return_pfn),
    .return_writable    (return_writable),
    .beat_arrived       (beat_valid),
    .beat_last          (beat_last),
    .fill_valid         (fill_valid),
    .fill               (fill),
    .inval_range        (inval_range),
    .probe_hold         (probe_hold),
    .probe_valid        (probe_valid),
    .probe_write        (probe_write),
    .probe_index        (probe_index),
    .probe_mask         (probe_mask),
    .probe_leaf         (probe_leaf),
    .probe_ready        (probe_ready),
    .probe_result_valid (probe_result_valid),
    .probe_match         (probe_match),
    .probe_entry_valid   (probe_entry_valid),
    .probe_entry_leaf    (probe_entry_leaf),
    .probe_entry_va_high (probe_entry_va_high),
    .fill_busy           (fill_busy),
    .clear_active       (clear_active),
    .clear_index        (clear_index),
    .bank_valid         (bank_valid),
    .bank_write         (bank_write),
    .bank_index         (bank_index),
    .bank_wdata         (bank_wdata),
    .bank_tag           (bank_tag),
    .bank_owner         (bank_owner),
    .bank_hit           (bank_hit),
    .bank_entry_valid   (bank_entry_valid),
    .bank_leaf          (bank_leaf),
    .bank_va_high       (bank_va_high),
    .bank_pfn           (bank_pfn),
    .bank_writable      (bank_writable)
  );

  for (genvar b = 0; b < BANK_COUNT; b++) begin : translation
    mtt_tc_bank bank (
      .clk               (core_clk),
      .rst               (bank_reset[b]),
      .test_mode         (test_mode),
      .access_valid      (bank_valid[b]),
      .access_write      (bank_write[b]),
      .access_index      (bank_index[b]),
      .access_wdata      (bank_wdata[b]),
      .access_tag        (bank_tag[b]),
      .access_owner      (bank_owner[b]),
      .result_hit         (bank_hit[b]),
      .result_entry_valid (bank_entry_valid[b]),
      .result_leaf        (bank_leaf[b]),
      .result_va_high     (bank_va_high[b]),
      .result_pfn        (bank_pfn[b]),
      .result_writable   (bank_writable[b])
    );
  end

  // key table and slot cache
  logic               track_key_valid;
  logic [8:0]         track_key_index;
  logic               track_key_done;
  key_context_t       track_key_context;
  logic               slot_valid;
  logic [1:0]         slot_op;
  logic [8:0]         slot_key_index;
  logic [17:0]        slot_region;
  logic [8:0]         slot_leaf;
  logic               slot_ready;
  logic               slot_done;
  logic               slot_found;
  logic               slot_pending;
  logic               slot_full;
  logic               slot_victim_valid;
  logic               victim_taken;
  logic [8:0]         slot_result_leaf;
  logic               purge_valid;
  logic [7:0]         purge_set;
  logic               purge_by_leaf;
  logic [8:0]         purge_leaf;
  logic [8:0]         purge_key_index;
  logic [35:0]        purge_page_first;
  logic [35:0]        purge_page_last;
  logic               purge_ready;
  logic               purge_done;
  logic [3:0]         purge_matched;
  logic [3:0]         purge_removed;
  logic [3:0][8:0]    purge_removed_leaf;

  mtt_key_table key_table (
    .clk                (core_clk),
    .rst                (key_table_reset),
    .full_reset         (core_full_reset),
    .clear_active       (clear_active),
    .clear_index        (clear_index),
    .refill_read        (refill_read),
    .refill_key_index   (refill_read_index),
    .refill_context     (refill_context),
    .key_cfg_valid      (key_cfg_valid),
    .key_cfg_write      (key_cfg_write),
    .key_cfg_index      (key_cfg_index),
    .key_cfg_wdata      (key_cfg_wdata),
    .key_cfg_done       (key_cfg_done),
    .key_cfg_rdata      (key_cfg_rdata),
    .track_read_valid   (track_key_valid),
    .track_read_index   (track_key_index),
    .track_read_done    (track_key_done),
    .track_read_context (track_key_context),
    .key_drop_valid     (key_drop_valid),
    .key_drop_index     (key_drop_index)
  );

  mtt_slot_cache slot_cache (
    .clk                (core_clk),
    .rst                (slot_cache_reset),
    .test_mode          (test_mode),
    .refill_want        (refill_want),
    .refill_grant       (refill_grant),
    .refill_active      (refill_active),
    .refill_key_index   (refill_key_index),
    .refill_region      (refill_region),
    .key_read           (refill_read),
    .key_read_index     (refill_read_index),
    .refill_valid       (refill_valid),
    .refill_hit         (refill_slot_hit),
    .refill_leaf        (refill_leaf),
    .leaf_drop_valid    (leaf_kill_valid),
    .leaf_drop_index    (leaf_kill),
    .track_valid        (slot_valid),
    .track_op           (slot_op),
    .track_key_index    (slot_key_index),
    .track_region       (slot_region),
    .track_leaf         (slot_leaf),
    .track_ready        (slot_ready),
    .track_done         (slot_done),
    .track_found        (slot_found),
    .track_pending      (slot_pending),
    .track_full         (slot_full),
    .track_victim_valid (slot_victim_valid),
    .track_result_leaf  (slot_result_leaf),
    .victim_taken       (victim_taken),
    .purge_valid        (purge_valid),
    .purge_set          (purge_set),
    .purge_by_leaf      (purge_by_leaf),
    .purge_leaf         (purge_leaf),
    .purge_key_index    (purge_key_index),
    .purge_page_first   (purge_page_first),
    .purge_page_last    (purge_page_last),
    .purge_ready        (purge_ready),
    .purge_done         (purge_done),
    .purge_matched      (purge_matched),
    .purge_removed      (purge_removed),
    .purge_removed_leaf (purge_removed_leaf),
    .clear_active       (clear_active),
    .clear_index        (clear_index)
  );

  // leaf table
  logic         leaf_available;
  logic [8:0]   leaf_offered;
  logic         leaf_take;
  logic         leaf_release_valid;
  logic [8:0]   leaf_release;
  logic         reclaim_free_valid;
  logic [8:0]   reclaim_free_leaf;
  logic         leaf_write_valid;
  logic [8:0]   leaf_write_leaf;
  logic [7:0]   leaf_write_set;
  logic [39:0]  leaf_write_base;
  logic         leaf_write_ready;
  logic         leaf_read_valid;
  logic [8:0]   leaf_read_leaf;
  logic         leaf_read_ready;
  logic         leaf_read_done;
  logic [39:0]  leaf_read_base;
  logic         age_valid;
  logic [8:0]   age_leaf;
  logic         age_used;
  logic         age_ready;
  logic         age_done;
  logic         age_expired;
  logic [7:0]   age_set;
  logic [15:0]  age_groups;
  logic [8:0]   sweep_check;
  logic         sweep_held;

  mtt_leaf_table leaf_table (
    .clk                (core_clk),
    .rst                (leaf_table_reset),
    .test_mode          (test_mode),
    .alloc_available    (leaf_available),
    .alloc_leaf         (leaf_offered),
    .alloc_take         (leaf_take),
    .track_free_valid   (leaf_release_valid),
    .track_free_leaf    (leaf_release),
    .reclaim_free_valid (reclaim_free_valid),
    .reclaim_free_leaf  (reclaim_free_leaf),
    .write_valid        (leaf_write_valid),
    .write_leaf         (leaf_write_leaf),
    .write_set          (leaf_write_set),
    .write_base         (leaf_write_base),
    .write_ready        (leaf_write_ready),
    .read_valid         (leaf_read_valid),
    .read_leaf          (leaf_read_leaf),
    .read_ready         (leaf_read_ready),
    .read_done          (leaf_read_done),
    .read_base          (leaf_read_base),
    .age_valid          (age_valid),
    .age_leaf           (age_leaf),
    .age_used           (age_used),
    .idle_limit         (idle_limit),
    .age_ready          (age_ready),
    .age_done           (age_done),
    .age_expired        (age_expired),
    .age_set            (age_set),
    .age_groups         (age_groups)
  );

  // fault tracker
  logic                  read_valid;
  logic                  read_ready;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [51:0]           read_address;
  logic                  read_group;
  logic                  event_valid;
  logic                  event_ready;
  logic [255:0]          event_body;
  logic                  mark_valid;
  range_t                compare_range;
  logic                  resume_valid;
  logic                  resume_region;
  logic                  reclaim_valid;
  logic [8:0]            reclaim_leaf;
  logic [7:0]            reclaim_set;
  logic                  reclaim_ready;

  // a set-full victim is taken once its reclaim is queued
  assign victim_taken = reclaim_valid & reclaim_ready;

  mtt_tracker tracker (
    .clk                (core_clk),
    .rst                (core_reset),
    .test_mode          (test_mode),
    .miss_valid         (miss_valid),
    .miss               (miss),
    .answer_valid       (answer_valid),
    .answer             (answer),
    .completion_valid   (completion_valid),
    .completion         (completion),
    .completion_ready   (completion_ready),
    .read_valid         (read_valid),
    .read_ready         (read_ready),
    .read_entry         (read_entry),
    .read_address       (read_address),
    .read_group         (read_group),
    .beat_valid         (beat_valid),
    .beat_id            (beat_id),
    .beat_id_copy       (beat_id_copy),
    .beat_data          (beat_data),
    .beat_error         (beat_error),
    .beat_last          (beat_last),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_body         (event_body),
    .fill_valid         (fill_valid),
    .fill               (fill),
    .key_read_valid     (track_key_valid),
    .key_read_index     (track_key_index),
    .key_read_done      (track_key_done),
    .key_read_context   (track_key_context),
    .slot_valid         (slot_valid),
    .slot_op            (slot_op),
    .slot_key_index     (slot_key_index),
    .slot_region        (slot_region),
    .slot_leaf          (slot_leaf),
    .slot_ready         (slot_ready),
    .slot_done          (slot_done),
    .slot_found         (slot_found),
    .slot_pending       (slot_pending),
    .slot_full          (slot_full),
    .slot_victim_valid  (slot_victim_valid),
    .slot_result_leaf   (slot_result_leaf),
    .leaf_available     (leaf_available),
    .leaf_offered       (leaf_offered),
    .leaf_take          (leaf_take),
    .leaf_release_valid (leaf_release_valid),
    .leaf_release       (leaf_release),
    .leaf_write_valid   (leaf_write_valid),
    .leaf_write_leaf    (leaf_write_leaf),
    .leaf_write_set     (leaf_write_set),
    .leaf_write_base    (leaf_write_base),
    .leaf_write_ready   (leaf_write_ready),
    .leaf_read_valid    (leaf_read_valid),
    .leaf_read_leaf     (leaf_read_leaf),
    .leaf_read_ready    (leaf_read_ready),
    .leaf_read_done     (leaf_read_done),
    .leaf_read_base     (leaf_read_base),
    .inval_range        (inval_range),
    .mark_valid         (mark_valid),
    .compare_range      (compare_range),
    .leaf_kill_valid    (leaf_kill_valid),
    .leaf_kill          (leaf_kill),
    .resume_valid       (resume_valid),
    .resume_region      (resume_region),
    .reclaim_valid      (reclaim_valid),
    .reclaim_leaf       (reclaim_leaf),
    .reclaim_set        (reclaim_set),
    .reclaim_ready      (reclaim_ready),
    .sweep_check        (sweep_check),
    .sweep_held         (sweep_held),
    .entries_used       (entries_used)
  );

  // AXI master
  mtt_axi axi (
    .clk          (core_clk),
    .core_reset   (core_reset),
    .full_reset   (core_full_reset),
    .test_mode    (test_mode),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_entry   (read_entry),
    .read_address (read_address),
    .read_group   (read_group),
    .beat_valid   (beat_valid),
    .beat_id      (beat_id),
    .beat_id_copy (beat_id_copy),
    .beat_data    (beat_data),
    .beat_error   (beat_error),
    .beat_last    (beat_last),
    .event_valid  (event_valid),
    .event_ready  (event_ready),
    .event_body   (event_body),
    .event_base   (event_base),
    .event_log2   (event_log2),
    .event_tail   (event_tail),
    .event_head   (event_head)
  );

  // invalidation engine and command port
  logic command_valid;

  assign command_valid = cmd_valid & ~core_reset;

  mtt_inval inval (
    .clk                (core_clk),
    .rst                (inval_reset),
    .core_reset         (core_reset),
    .test_mode          (test_mode),
    .cmd_valid          (command_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .cmd_done_valid     (cmd_done_valid),
    .cmd_done_tag       (cmd_done_tag),
    .sweep_period       (sweep_period),
    .idle_limit         (idle_limit),
    .inval_active       (inval_active),
    .clear_active       (clear_active),
    .clear_index        (clear_index),
    .inval_range        (inval_range),
    .range_next         (range_next),
    .mark_valid         (mark_valid),
    .compare_range      (compare_range),
    .leaf_kill_valid    (leaf_kill_valid),
    .leaf_kill          (leaf_kill),
    .resume_valid       (resume_valid),
    .resume_region      (resume_region),
    .reclaim_valid      (reclaim_valid),
    .reclaim_leaf       (reclaim_leaf),
    .reclaim_set        (reclaim_set),
    .reclaim_ready      (reclaim_ready),
    .drain_mark         (drain_mark),
    .drain_done         (drain_done),
    .used_valid         (used_valid),
    .used_leaf          (used_leaf),
    .probe_hold         (probe_hold),
    .probe_valid        (probe_valid),
    .probe_write        (probe_write),
    .probe_index        (probe_index),
    .probe_mask         (probe_mask),
    .probe_leaf         (probe_leaf),
    .probe_ready        (probe_ready),
    .probe_result_valid (probe_result_valid),
    .probe_match         (probe_match),
    .probe_entry_valid   (probe_entry_valid),
    .probe_entry_leaf    (probe_entry_leaf),
    .probe_entry_va_high (probe_entry_va_high),
    .fill_busy           (fill_busy),
    .purge_valid        (purge_valid),
    .purge_set          (purge_set),
    .purge_by_leaf      (purge_by_leaf),
    .purge_leaf         (purge_leaf),
    .purge_key_index    (purge_key_index),
    .purge_page_first   (purge_page_first),
    .purge_page_last    (purge_page_last),
    .purge_ready        (purge_ready),
    .purge_done         (purge_done),
    .purge_matched      (purge_matched),
    .purge_removed      (purge_removed),
    .purge_removed_leaf (purge_removed_leaf),
    .age_valid          (age_valid),
    .age_leaf           (age_leaf),
    .age_used           (age_used),
    .age_ready          (age_ready),
    .age_done           (age_done),
    .age_expired        (age_expired),
    .age_set            (age_set),
    .age_groups         (age_groups),
    .sweep_check        (sweep_check),
    .sweep_held         (sweep_held),
    .reclaim_free_valid (reclaim_free_valid),
    .reclaim_free_leaf  (reclaim_free_leaf)
  );

endmodule
