// Illkirch-MTT sizes, encodings and table layouts
package mtt_pkg;

  // sizing
  // The tracker entry count is the area lever, legal from 16 to 48. The AXI ID
  // is the entry index, so it must fit in six bits.
  parameter int TRACKER_ENTRIES = 16;
  localparam int ENTRY_BITS = $clog2(TRACKER_ENTRIES);

  localparam int ROB_DEPTH = 32;
  localparam int ROB_BITS = 5;

  // With no older miss inside, a port accepts a request only while at most this
  // many older responses are inside, because they leave one a cycle ahead of
  // it within the 10-cycle bound.
  localparam int ROB_AHEAD_LIMIT = 8;
  localparam int CONTEXT_ENTRIES = 4;
  localparam int LEAF_COUNT = 512;
  localparam int BANK_COUNT = 8;
  localparam int SLOT_WAYS = 4;

  // Long ranges are purged by a sweep of all 256 sets instead of one probe a group
  localparam int PROBE_GROUP_LIMIT = 64;

  // response status
  localparam logic [2:0] STATUS_OK           = 3'd0;
  localparam logic [2:0] STATUS_RETRY        = 3'd1;
  localparam logic [2:0] STATUS_FAULT        = 3'd2;
  localparam logic [2:0] STATUS_KEY_ERROR    = 3'd3;
  localparam logic [2:0] STATUS_BOUNDS_ERROR = 3'd4;
  localparam logic [2:0] STATUS_ACCESS_ERROR = 3'd5;
  localparam logic [2:0] STATUS_BUS_ERROR    = 3'd6;

  // slot cache operations of the tracker
  localparam logic [1:0] SLOT_LOOKUP  = 2'd0;
  localparam logic [1:0] SLOT_RESERVE = 2'd1;
  localparam logic [1:0] SLOT_CONFIRM = 2'd2;
  localparam logic [1:0] SLOT_RELEASE = 2'd3;

  // command opcodes
  localparam logic [3:0] OPCODE_INVALIDATE = 4'd1;
  localparam logic [3:0] OPCODE_RESUME     = 4'd2;

  // fault event types
  localparam logic [7:0] EVENT_PAGE   = 8'd1;
  localparam logic [7:0] EVENT_REGION = 8'd2;

  // key context, one 128-bit row of the key table
  typedef struct packed {
    logic        reserved;
    logic [26:0] limit;
    logic [26:0] base;
    logic [39:0] top_base;
    logic [11:0] pd;
    logic [14:0] key_tag;
    logic [4:0]  rights;
    logic        valid;
  } key_context_t;

  // the key-context fields that a port checks
  typedef struct packed {
    logic [26:0] limit;
    logic [26:0] base;
    logic [4:0]  rights;
    logic [14:0] key_tag;
    logic        valid;
  } key_check_t;

  // translation bank entry, low 58 bits of a 64-bit row
  typedef struct packed {
    logic [39:0] pfn;
    logic        writable;
    logic [6:0]  va_high;
    logic [8:0]  leaf;
    logic        valid;
  } bank_entry_t;

  // slot cache way, low 38 bits of a 64-bit row
  typedef struct packed {
    logic        pending;
    logic [8:0]  leaf;
    logic [17:0] region;
    logic [8:0]  key_index;
    logic        valid;
  } slot_entry_t;

  // leaf context, low 48 bits of a 64-bit row
  typedef struct packed {
    logic [7:0]  age;
    logic [39:0] base;
  } leaf_entry_t;

  // translation miss, port to tracker
  typedef struct packed {
    logic [ROB_BITS-1:0] rob_index;
    logic [23:0]         key;
    logic [35:0]         page;
    logic                writes;
    logic                leaf_valid;
    logic [8:0]          leaf;
  } miss_t;

  // answer to one miss, tracker to port
  typedef struct packed {
    logic [ROB_BITS-1:0]   rob_index;
    logic                  wait_entry;
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0]            status;
  } answer_t;

  // outcome of an entry for every request of one port waiting on it
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0]            status;
    logic [39:0]           pfn;
    logic                  writable;
  } completion_t;

  // one PTE beat on its way to four translation banks
  // A last beat is paired when the crossbar holds the first beat of its own read.
  typedef struct packed {
    logic         high;
    logic         paired;
    logic [8:0]   key_index;
    logic [32:0]  group;
    logic [8:0]   leaf;
    logic [255:0] data;
  } fill_t;

  // invalidation range as the ports, tracker and fill stations see it
  typedef struct packed {
    logic        valid;
    logic [8:0]  key_index;
    logic [35:0] first;
    logic [35:0] last;
  } range_t;

endpackage
