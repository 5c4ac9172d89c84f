// Types and encodings shared by the testbench modules
package mtt_tb_pkg;

  // response status
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_RETRY = 3'd1;
  localparam logic [2:0] STATUS_FAULT = 3'd2;
  localparam logic [2:0] STATUS_KEY = 3'd3;
  localparam logic [2:0] STATUS_BOUNDS = 3'd4;
  localparam logic [2:0] STATUS_ACCESS = 3'd5;
  localparam logic [2:0] STATUS_BUS = 3'd6;

  localparam logic [7:0] ALLOW_ANY = 8'h7f;

  // command opcodes
  localparam logic [3:0] OP_INVALIDATE = 4'd1;
  localparam logic [3:0] OP_RESUME = 4'd2;

  // ring operations and registers
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_RESPONSE = 2'd2;
  localparam logic [1:0] RING_WRITE_ACK = 2'd3;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_SWEEP_PERIOD = 16'h0002;
  localparam logic [15:0] REG_IDLE_LIMIT = 16'h0003;
  localparam logic [15:0] REG_EVENT_BASE_LO = 16'h0004;
  localparam logic [15:0] REG_EVENT_BASE_HI = 16'h0005;
  localparam logic [15:0] REG_EVENT_LOG2 = 16'h0006;
  localparam logic [15:0] REG_EVENT_HEAD = 16'h0007;
  localparam logic [15:0] REG_EVENT_TAIL = 16'h0008;
  localparam logic [15:0] REG_KEY_DATA0 = 16'h0010;
  localparam logic [15:0] REG_KEY_COMMAND = 16'h0014;

  localparam logic [31:0] BLOCK_ID = 32'h4D54_5401;

  // host memory map of the bench
  localparam logic [51:0] TOP_TABLE_BASE = 52'h1_0000_0000;
  localparam logic [51:0] LEAF_TABLE_BASE = 52'h2_0000_0000;
  localparam logic [51:0] EVENT_QUEUE_BASE = 52'h3_0000_0000;
  localparam logic [51:0] TABLE_BYTES = 52'h20_0000;

  // the slot and PTE groups that the block fetches
  localparam int SLOT_BEAT_BYTES = 32;
  localparam int GROUP_BYTES = 64;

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

  typedef struct {
    int unsigned serial;
    bit          port;
    logic [23:0] key;
    logic [63:0] va;
    logic [15:0] len;
    logic [2:0]  access;
    logic [7:0]  tag;
    int unsigned gap;
    logic [7:0]  allowed;
    longint      accepted;
    longint      first_valid;
    longint      answered;
    longint      low_before;
    longint      low_mark;
    longint      low_at_valid;
    logic [2:0]  status;
    logic [51:0] pa;
    bit          miss;
    bit          covered;
    int          latency;
  } request_t;

  typedef struct {
    longint      stamp;
    logic [51:0] address;
    logic [255:0] data;
    logic [31:0] strobe;
    longint      offered;
  } host_write_t;

  typedef struct {
    longint      stamp;
    logic [7:0]  kind;
    logic [7:0]  flags;
    logic [15:0] entry;
    logic [23:0] key;
    logic [47:0] va;
    logic [15:0] pd;
    logic [31:0] head;
  } fault_event_t;

  function automatic bit writes_page(logic [2:0] access);
    return access == 3'd1 || access == 3'd3 || access == 3'd4;
  endfunction

  function automatic logic [35:0] page_of(logic [63:0] va);
    return va[47:12];
  endfunction

  function automatic logic [17:0] region_of(logic [63:0] va);
    return va[47:30];
  endfunction

  function automatic logic [39:0] top_base_of(int key_index);
    logic [51:0] address = TOP_TABLE_BASE + 52'(key_index) * TABLE_BYTES;
    return address[51:12];
  endfunction

  function automatic logic [39:0] leaf_base_of(int leaf);
    logic [51:0] address = LEAF_TABLE_BASE + 52'(leaf) * TABLE_BYTES;
    return address[51:12];
  endfunction

  function automatic logic [63:0] slot_address(logic [39:0] top_base, logic [63:0] va);
    return {12'd0, top_base, 12'd0} + {43'd0, va[47:30], 3'd0};
  endfunction

  function automatic logic [63:0] pte_address(logic [39:0] leaf_base, logic [63:0] va);
    return {12'd0, leaf_base, 12'd0} + {43'd0, va[29:12], 3'd0};
  endfunction

  function automatic logic [63:0] make_slot(logic [39:0] leaf_base, bit present);
    return {12'd0, leaf_base, 11'd0, present};
  endfunction

  function automatic logic [63:0] make_pte(logic [39:0] pfn, bit writable, bit present);
    return {12'd0, pfn, 10'd0, writable, present};
  endfunction

  function automatic logic [127:0] invalidate_command(logic [7:0] tag, logic [23:0] key, logic [35:0] first, logic [35:0] last);
    logic [127:0] command = '0;
    command[3:0] = OP_INVALIDATE;
    command[11:4] = tag;
    command[35:12] = key;
    command[71:36] = first;
    command[107:72] = last;
    return command;
  endfunction

  function automatic logic [127:0] resume_command(logic [7:0] tag, logic [23:0] key, logic [35:0] page, bit region);
    logic [127:0] command = '0;
    command[3:0] = OP_RESUME;
    command[11:4] = tag;
    command[35:12] = key;
    command[71:36] = page;
    command[108] = region;
    return command;
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_RETRY: return "RETRY";
      STATUS_FAULT: return "FAULT";
      STATUS_KEY: return "KEY_ERROR";
      STATUS_BOUNDS: return "BOUNDS_ERROR";
      STATUS_ACCESS: return "ACCESS_ERROR";
      STATUS_BUS: return "BUS_ERROR";
      default: return "RESERVED";
    endcase
  endfunction

endpackage
