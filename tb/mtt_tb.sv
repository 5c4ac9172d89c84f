// Self-checking top-level testbench of Illkirch-MTT
`timescale 1ns/1ps

module mtt_tb;
  import mtt_tb_pkg::*;

  // clocks
  real period_ns = 1.0;
  real ring_period_ns = 4.99;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock runs 0.2% fast of 200 MHz so that its phase drifts against the core clock.
  initial begin
    #1.3;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  // design
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [8:0]   scan_out;

  logic         rx_req_valid;
  logic         rx_req_ready;
  logic [23:0]  rx_req_key;
  logic [63:0]  rx_req_va;
  logic [15:0]  rx_req_len;
  logic [2:0]   rx_req_access;
  logic [7:0]   rx_req_tag;
  logic         rx_rsp_valid;
  logic         rx_rsp_ready;
  logic [51:0]  rx_rsp_pa;
  logic [2:0]   rx_rsp_status;
  logic [7:0]   rx_rsp_tag;

  logic         tx_req_valid;
  logic         tx_req_ready;
  logic [23:0]  tx_req_key;
  logic [63:0]  tx_req_va;
  logic [15:0]  tx_req_len;
  logic [2:0]   tx_req_access;
  logic [7:0]   tx_req_tag;
  logic         tx_rsp_valid;
  logic         tx_rsp_ready;
  logic [51:0]  tx_rsp_pa;
  logic [2:0]   tx_rsp_status;
  logic [7:0]   tx_rsp_tag;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [63:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [63:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cmd_done_valid;
  logic [7:0]   cmd_done_tag;

  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  mtt dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .rx_req_valid   (rx_req_valid),
    .rx_req_ready   (rx_req_ready),
    .rx_req_key     (rx_req_key),
    .rx_req_va      (rx_req_va),
    .rx_req_len     (rx_req_len),
    .rx_req_access  (rx_req_access),
    .rx_req_tag     (rx_req_tag),
    .rx_rsp_valid   (rx_rsp_valid),
    .rx_rsp_ready   (rx_rsp_ready),
    .rx_rsp_pa      (rx_rsp_pa),
    .rx_rsp_status  (rx_rsp_status),
    .rx_rsp_tag     (rx_rsp_tag),
    .tx_req_valid   (tx_req_valid),
    .tx_req_ready   (tx_req_ready),
    .tx_req_key     (tx_req_key),
    .tx_req_va      (tx_req_va),
    .tx_req_len     (tx_req_len),
    .tx_req_access  (tx_req_access),
    .tx_req_tag     (tx_req_tag),
    .tx_rsp_valid   (tx_rsp_valid),
    .tx_rsp_ready   (tx_rsp_ready),
    .tx_rsp_pa      (tx_rsp_pa),
    .tx_rsp_status  (tx_rsp_status),
    .tx_rsp_tag     (tx_rsp_tag),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_done_valid (cmd_done_valid),
    .cmd_done_tag   (cmd_done_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  mtt_host host (
    .clk         (core_clk),
    .cycle       (cycle),
    .core_rst_n  (core_rst_n),
    .ring_rst_n  (ring_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  mtt_ref model (
    .clk   (core_clk),
    .cycle (cycle)
  );

  mtt_driver rx_port (
    .clk        (core_clk),
    .cycle      (cycle),
    .core_rst_n (core_rst_n),
    .port       (1'b0),
    .req_valid  (rx_req_valid),
    .req_ready  (rx_req_ready),
    .req_key    (rx_req_key),
    .req_va     (rx_req_va),
    .req_len    (rx_req_len),
    .req_access (rx_req_access),
    .req_tag    (rx_req_tag),
    .rsp_valid  (rx_rsp_valid),
    .rsp_ready  (rx_rsp_ready),
    .rsp_pa     (rx_rsp_pa),
    .rsp_status (rx_rsp_status),
    .rsp_tag    (rx_rsp_tag)
  );

  mtt_driver tx_port (
    .clk        (core_clk),
    .cycle      (cycle),
    .core_rst_n (core_rst_n),
    .port       (1'b1),
    .req_valid  (tx_req_valid),
    .req_ready  (tx_req_ready),
    .req_key    (tx_req_key),
    .req_va     (tx_req_va),
    .req_len    (tx_req_len),
    .req_access (tx_req_access),
    .req_tag    (tx_req_tag),
    .rsp_valid  (tx_rsp_valid),
    .rsp_ready  (tx_rsp_ready),
    .rsp_pa     (tx_rsp_pa),
    .rsp_status (tx_rsp_status),
    .rsp_tag    (tx_rsp_tag)
  );

  // run-level state
  string test_name = "workload";
  longint unsigned seed = 1;
  longint watchdog_cycles = 60000;
  longint watchdog_start = 0;
  int errors = 0;
  logic [63:0] random_state = 64'h1234_5678_9abc_def1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d bench: %s", cycle, message);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:9];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return limit == 0 ? 0 : random_word() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_word() % 100 < percent;
  endfunction

  // watchdog
  always @(posedge core_clk)
    if (cycle - watchdog_start > watchdog_cycles) begin
      $display("ERROR cycle %0d bench: watchdog, the run %s did not finish", cycle, test_name);
      report_outstanding();
      $display("BENCH FAIL");
      $finish;
    end

  function automatic void report_outstanding();
    foreach (rx_port.outstanding[i])
      if (i < 4)
        $display("  rx outstanding: tag %0d key %h va %h accepted %0d", rx_port.outstanding[i].tag,
                 rx_port.outstanding[i].key, rx_port.outstanding[i].va, rx_port.outstanding[i].accepted);
    foreach (tx_port.outstanding[i])
      if (i < 4)
        $display("  tx outstanding: tag %0d key %h va %h accepted %0d", tx_port.outstanding[i].tag,
                 tx_port.outstanding[i].key, tx_port.outstanding[i].va, tx_port.outstanding[i].accepted);
    foreach (model.commands[i])
      if (model.commands[i].done < 0 && !model.commands[i].dropped)
        $display("  command outstanding: tag %0d opcode %0d accepted %0d", model.commands[i].tag, model.commands[i].opcode,
                 model.commands[i].accepted);
    $display("  AXI: %0d reads and %0d writes open at the host", host.open_reads(), host.open_writes());
  endfunction

  function automatic void report_reads(longint from, int limit);
    int shown = 0;
    foreach (host.read_log[i])
      if (host.read_log[i].accepted >= from && shown < limit) begin
        $display("  read %h arlen %0d id %0d accepted at %0d", host.read_log[i].address, host.read_log[i].len,
                 host.read_log[i].id, host.read_log[i].accepted);
        shown++;
      end
  endfunction

  // command port
  logic [127:0] command_queue [$];
  logic [7:0] command_tag = '0;
  longint core_reset_fall = -1;
  longint core_reset_release = -1;
  bit core_low = 1'b0;
  bit ar_waiting = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n && !core_low) begin
      core_low = 1'b1;
      core_reset_fall = cycle;
    end
    if (core_rst_n && core_low) begin
      core_low = 1'b0;
      core_reset_release = cycle;
    end
    if (core_reset_fall >= 0 && cycle == core_reset_fall + 2 && core_low && ring_rst_n)
      model.core_reset(cycle);
    if (core_reset_fall >= 0 && cycle >= core_reset_fall + 3 && (core_low || cycle <= core_reset_release + 256) && cmd_ready)
      fail("cmd_ready high during the core reset or its clearing sweep");

    if (cmd_valid && cmd_ready)
      model.command_accepted(cmd_data);
    if (cmd_done_valid && core_reset_release >= 0 && !(cycle > core_reset_fall + 2 && core_low))
      model.command_done(cmd_done_tag);
    if (!cmd_valid || cmd_ready) begin
      if (command_queue.size() > 0) begin
        cmd_valid <= 1'b1;
        cmd_data <= command_queue.pop_front();
      end else
        cmd_valid <= 1'b0;
    end

    ar_waiting = axi_arvalid && !axi_arready;
  end

  function automatic logic [7:0] next_tag();
    command_tag = command_tag + 8'd1;
    return command_tag;
  endfunction

  function automatic logic [7:0] invalidate(logic [23:0] key, logic [35:0] first, logic [35:0] last);
    logic [7:0] tag = next_tag();
    command_queue.push_back(invalidate_command(tag, key, first, last));
    return tag;
  endfunction

  function automatic logic [7:0] resume(logic [23:0] key, logic [35:0] page, bit region);
    logic [7:0] tag = next_tag();
    command_queue.push_back(resume_command(tag, key, page, region));
    return tag;
  endfunction

  function automatic logic [7:0] no_operation(logic [3:0] opcode);
    logic [7:0] tag = next_tag();
    logic [127:0] command = '0;
    command[3:0] = opcode;
    command[11:4] = tag;
    command[127:112] = 16'hbeef;
    command_queue.push_back(command);
    return tag;
  endfunction

  // register ring
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    longint      edge_in;
    longint      stamp;
  } packet_t;

  logic [31:0] ring_words [$];
  packet_t ring_packets [$];
  bit ring_lock = 1'b0;
  bit ring_have_header = 1'b0;
  logic [31:0] ring_header_word = '0;
  longint ring_header_edge = 0;
  longint ring_first_word_edge = -1;
  longint ring_hold_until = 0;
  longint ring_reset_fall = -1;
  longint ring_reset_release = -1;
  bit ring_low = 1'b0;
  int ring_busy_answers = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n && !ring_low) begin
      ring_low = 1'b1;
      ring_reset_fall = ring_edge;
    end
    if (ring_rst_n && ring_low) begin
      ring_low = 1'b0;
      ring_reset_release = ring_edge;
      ring_hold_until = ring_edge + 1;
    end

    // output side
    if (ring_low && ring_edge >= ring_reset_fall + 2) begin
      if (ring_out_valid && core_rst_n)
        fail("ring_out_valid high during the ring reset");
      ring_have_header = 1'b0;
    end else if (ring_rst_n && ring_edge > ring_reset_release + 1) begin
      if (ring_out_valid && !ring_have_header) begin
        ring_have_header = 1'b1;
        ring_header_word = ring_out_data;
        ring_header_edge = ring_edge;
      end else if (ring_out_valid) begin
        packet_t packet;
        packet.header = ring_header_word;
        packet.data = ring_out_data;
        packet.edge_in = ring_header_edge;
        packet.stamp = cycle;
        ring_packets.push_back(packet);
        ring_have_header = 1'b0;
      end else if (ring_have_header) begin
        fail("ring packet with a gap between header and data");
        ring_have_header = 1'b0;
      end
    end

    // input side
    if (ring_rst_n && ring_edge >= ring_hold_until && ring_words.size() > 0) begin
      if (ring_first_word_edge < 0 || !ring_in_valid)
        ring_first_word_edge = ring_edge + 1;
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_words.pop_front();
    end else
      ring_in_valid <= 1'b0;
  end

  function automatic logic [31:0] ring_header(logic [1:0] operation, logic [5:0] hop, logic [15:0] address);
    return {operation, hop, 1'b0, 7'd0, address};
  endfunction

  task automatic ring_wait_edges(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // one packet out and its answer back; the node is the only one on the bench's ring
  task automatic ring_transfer(input logic [31:0] header, input logic [31:0] data, output packet_t answer, output bit ok);
    longint start;
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1'b1;
    ring_packets.delete();
    ring_first_word_edge = -1;
    ring_words.push_back(header);
    ring_words.push_back(data);
    start = ring_edge;
    ok = 1'b0;
    while (ring_packets.size() == 0 && ring_edge - start < 400)
      @(posedge ring_clk);
    if (ring_packets.size() > 0) begin
      answer = ring_packets.pop_front();
      ok = 1'b1;
    end else
      fail($sformatf("no ring answer to header %h", header));
    ring_lock = 1'b0;
  endtask

  task automatic ring_access(input logic [1:0] operation, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] value, output longint sent, output longint answered);
    packet_t answer;
    bit ok;
    logic [1:0] expected = operation == RING_READ ? RING_READ_RESPONSE : RING_WRITE_ACK;
    for (int attempt = 0; attempt < 300; attempt++) begin
      sent = cycle;
      ring_transfer(ring_header(operation, 6'd0, address), data, answer, ok);
      if (!ok)
        return;
      answered = cycle;
      if (answer.header[23]) begin
        ring_busy_answers++;
        if (answer.header[31:30] != expected || answer.header[15:0] != address)
          fail($sformatf("busy answer %h to header %h", answer.header, ring_header(operation, 6'd0, address)));
        ring_wait_edges(8);
        continue;
      end
      if (answer.header != ring_header(expected, 6'd0, address))
        fail($sformatf("ring answer header %h to %h, expected %h", answer.header, ring_header(operation, 6'd0, address),
                       ring_header(expected, 6'd0, address)));
      if (operation == RING_WRITE && answer.data != data)
        fail($sformatf("write acknowledge of register %h carries %h, written %h", address, answer.data, data));
      value = answer.data;
      return;
    end
    fail($sformatf("register %h busy for 300 attempts", address));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    longint sent;
    longint answered;
    ring_access(RING_WRITE, address, data, value, sent, answered);
    case (address)
      REG_SWEEP_PERIOD: model.sweep_period = data;
      REG_IDLE_LIMIT: model.idle_limit = data[7:0];
      REG_EVENT_BASE_LO: model.event_base[31:5] = data[31:5];
      REG_EVENT_BASE_HI: model.event_base[51:32] = data[19:0];
      REG_EVENT_LOG2: model.event_log2 = data[4:0];
      default: ;
    endcase
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    longint sent;
    longint answered;
    ring_access(RING_READ, address, 32'd0, value, sent, answered);
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h (%s) reads %h, expected %h", address, what, value, expected));
  endtask

  task automatic set_tail(logic [31:0] value);
    model.tail_sent(value);
    ring_write(REG_EVENT_TAIL, value);
  endtask

  // key contexts
  function automatic key_context_t make_context(logic [14:0] key_tag, logic [11:0] pd, logic [39:0] top_base,
                                                logic [26:0] base = '0, logic [26:0] limit = '1,
                                                logic [4:0] rights = 5'h1f, bit valid = 1'b1);
    key_context_t setting;
    setting.reserved = 1'b0;
    setting.limit = limit;
    setting.base = base;
    setting.top_base = top_base;
    setting.pd = pd;
    setting.key_tag = key_tag;
    setting.rights = rights;
    setting.valid = valid;
    return setting;
  endfunction

  task automatic write_key(int index, key_context_t setting);
    logic [127:0] bits = setting;
    logic [31:0] value;
    longint sent;
    longint answered;
    for (int word = 0; word < 4; word++)
      ring_write(REG_KEY_DATA0 + 16'(word), bits[32*word +: 32]);
    host.allow_top(setting.top_base);
    for (int attempt = 0; attempt < 300; attempt++) begin
      packet_t answer;
      bit ok;
      model.context_sent(index, setting, cycle);
      ring_transfer(ring_header(RING_WRITE, 6'd0, REG_KEY_COMMAND), 32'h8000_0000 | 32'(index), answer, ok);
      if (!ok) begin
        model.context_refused(index);
        return;
      end
      if (answer.header[23]) begin
        model.context_refused(index);
        ring_busy_answers++;
        ring_wait_edges(8);
        continue;
      end
      model.context_acked(index, cycle);
      if (answer.header != ring_header(RING_WRITE_ACK, 6'd0, REG_KEY_COMMAND))
        fail($sformatf("key command acknowledge header %h", answer.header));
      return;
    end
    fail("key command busy for 300 attempts");
  endtask

  task automatic setup_key(int index, logic [14:0] key_tag, logic [11:0] pd, logic [4:0] rights = 5'h1f);
    write_key(index, make_context(key_tag, pd, top_base_of(index), '0, '1, rights, 1'b1));
  endtask

  function automatic logic [23:0] key_of(int index, logic [14:0] key_tag);
    return {key_tag, 9'(index)};
  endfunction

  // host tables
  function automatic logic [63:0] va_of(logic [17:0] region, logic [17:0] page, logic [11:0] offset = '0);
    return {16'd0, region, page, offset};
  endfunction

  function automatic logic [35:0] page_number(logic [17:0] region, logic [17:0] page);
    return {region, page};
  endfunction

  function automatic logic [39:0] pfn_for(int leaf, logic [17:0] page, int version);
    return {10'(leaf), page, 12'(version)};
  endfunction

  function automatic void map_region(int key_index, logic [17:0] region, int leaf, bit present = 1'b1);
    host.poke(slot_address(top_base_of(key_index), va_of(region, '0)), make_slot(leaf_base_of(leaf), present));
    host.allow_leaf(leaf_base_of(leaf));
  endfunction

  function automatic void set_pte(int leaf, logic [17:0] page, logic [39:0] pfn, bit writable, bit present);
    host.poke(pte_address(leaf_base_of(leaf), va_of('0, page)), make_pte(pfn, writable, present));
  endfunction

  // the leaf table that a region maps now, or -1
  function automatic int leaf_now(int key_index, logic [17:0] region);
    logic [63:0] slot = host.peek(slot_address(top_base_of(key_index), va_of(region, '0)));
    logic [51:0] offset;
    if (!slot[0])
      return -1;
    offset = {slot[51:12], 12'd0} - LEAF_TABLE_BASE;
    return int'(offset / TABLE_BYTES);
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    longint start = cycle;
    while (!(rx_port.idle() && tx_port.idle())) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("ports did not drain in %0d cycles", limit));
        report_outstanding();
        return;
      end
    end
  endtask

  task automatic wait_commands(int limit = 20000);
    longint start = cycle;
    while (command_queue.size() > 0 || cmd_valid || model.commands_open() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("commands did not complete in %0d cycles", limit));
        report_outstanding();
        return;
      end
    end
  endtask

  task automatic wait_command(logic [7:0] tag, int limit = 20000);
    longint start = cycle;
    while (!model.command_complete(tag)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("command tag %0d did not complete in %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_result(bit port, int unsigned number, output request_t result, input int limit = 20000);
    longint start = cycle;
    while (!(port ? tx_port.finished(number) : rx_port.finished(number))) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s request %0d not answered in %0d cycles", port ? "tx" : "rx", number, limit));
        report_outstanding();
        result.status = 3'd7;
        return;
      end
    end
    result = port ? tx_port.result(number) : rx_port.result(number);
  endtask

  task automatic wait_events(int count, int limit = 5000);
    longint start = cycle;
    while (model.events.size() < count && cycle - start < limit)
      @(posedge core_clk);
  endtask

  function automatic int unsigned send(bit port, logic [23:0] key, logic [63:0] va, logic [15:0] len, logic [2:0] access,
                                       int unsigned gap = 0, logic [7:0] allowed = ALLOW_ANY);
    return port ? tx_port.send(key, va, len, access, gap, allowed) : rx_port.send(key, va, len, access, gap, allowed);
  endfunction

  // warming requests may meet a full tracker; those answered RETRY are sent again until none is
  task automatic settle_retries(int unsigned rx_from, int unsigned tx_from);
    for (int round = 0; round < 20; round++) begin
      int resent = 0;
      int unsigned rx_next = rx_port.serial;
      int unsigned tx_next = tx_port.serial;
      wait_idle();
      foreach (rx_port.done_log[i])
        if (rx_port.done_log[i].serial > rx_from && rx_port.done_log[i].status == STATUS_RETRY) begin
          void'(send(0, rx_port.done_log[i].key, rx_port.done_log[i].va, rx_port.done_log[i].len,
                     rx_port.done_log[i].access, 4));
          resent++;
        end
      foreach (tx_port.done_log[i])
        if (tx_port.done_log[i].serial > tx_from && tx_port.done_log[i].status == STATUS_RETRY) begin
          void'(send(1, tx_port.done_log[i].key, tx_port.done_log[i].va, tx_port.done_log[i].len,
                     tx_port.done_log[i].access, 4));
          resent++;
        end
      if (resent == 0)
        return;
      rx_from = rx_next;
      tx_from = tx_next;
    end
    fail("warming requests still answered RETRY after 20 rounds");
  endtask

  task automatic translate(input bit port, input logic [23:0] key, input logic [63:0] va, input logic [15:0] len,
                           input logic [2:0] access, input logic [7:0] allowed, output request_t result);
    int unsigned number = send(port, key, va, len, access, 0, allowed);
    wait_result(port, number, result);
  endtask

  function automatic logic [7:0] allow(logic [2:0] first, logic [2:0] second = 3'd7);
    logic [7:0] mask = '0;
    mask[first] = 1'b1;
    if (second != 3'd7)
      mask[second] = 1'b1;
    return mask;
  endfunction

  int events_served = 0;
  logic [31:0] tail_written = '0;

  // block start: both resets, registers, event queue
  task automatic start_block(int event_log2 = 8, int sweep_period = 0, int idle_limit = 4);
    logic [31:0] value;
    longint start;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(60);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    start = cycle;
    while (!(rx_port.ready_now && tx_port.ready_now) && cycle - start < 2000)
      @(posedge core_clk);
    if (!(rx_port.ready_now && tx_port.ready_now))
      fail("ports not ready 2000 cycles after reset");
    $display("ports ready %0d cycles after the resets were released", cycle - start);

    // a full reset clears event_head
    model.expected_head = '0;
    tail_written = '0;
    events_served = model.events.size();

    ring_expect(REG_ID, BLOCK_ID, "id");
    ring_write(REG_EVENT_BASE_LO, EVENT_QUEUE_BASE[31:0]);
    ring_write(REG_EVENT_BASE_HI, {12'd0, EVENT_QUEUE_BASE[51:32]});
    ring_write(REG_EVENT_LOG2, 32'(event_log2));
    ring_write(REG_IDLE_LIMIT, 32'(idle_limit));
    ring_write(REG_SWEEP_PERIOD, 32'(sweep_period));
    ring_expect(REG_SWEEP_PERIOD, 32'(sweep_period), "sweep_period");
    ring_read(REG_IDLE_LIMIT, value);
    if (value[7:0] != 8'(idle_limit))
      fail($sformatf("idle_limit reads %h, written %h", value[7:0], idle_limit));
    model.tail_sent(32'd0);
  endtask

  // The driver's side of a fault: make the page or region present, then resume it.
  int standby_leaf [longint unsigned];
  int fresh_leaf = 400;

  task automatic serve_events(int limit = 64);
    int served = 0;
    while (events_served < model.events.size() && served < limit) begin
      fault_event_t event_record = model.events[events_served];
      int key_index = event_record.key[8:0];
      logic [63:0] va = {16'd0, event_record.va};
      events_served++;
      served++;
      if (event_record.kind == 8'd2) begin
        longint unsigned region = {37'd0, event_record.key[8:0], event_record.va[47:30]};
        // a region without a prepared leaf table gets an empty one, whose pages then fault one by one
        if (leaf_now(key_index, va[47:30]) < 0) begin
          if (!standby_leaf.exists(region))
            standby_leaf[region] = fresh_leaf++;
          map_region(key_index, va[47:30], standby_leaf[region]);
          wait_cycles(2);
        end
        void'(resume(event_record.key, va[47:12], 1'b1));
      end else begin
        int leaf = leaf_now(key_index, va[47:30]);
        if (leaf >= 0) begin
          logic [63:0] entry = host.peek(pte_address(leaf_base_of(leaf), va));
          if (!entry[0]) begin
            set_pte(leaf, va[29:12], pfn_for(leaf, va[29:12], 100 + events_served % 1000), 1'b1, 1'b1);
            wait_cycles(2);
          end
        end
        void'(resume(event_record.key, va[47:12], 1'b0));
      end
    end
  endtask

  task automatic advance_tail();
    tail_written = model.expected_head;
    set_tail(tail_written);
  endtask

  // the driver reads the queue: it serves what it finds and moves the tail once a few events are in
  task automatic drain_events();
    serve_events(16);
    if (model.expected_head - tail_written >= 8)
      advance_tail();
  endtask

  // with every fault served and nothing outstanding, the status register shows an idle tracker
  task automatic expect_idle_status();
    logic [31:0] value;
    wait_cycles(100);
    ring_read(REG_STATUS, value);
    if (value[1:0] != 2'd0 || value[15:8] != 8'd0)
      fail($sformatf("status %h when idle: %0d tracker entries in use, invalidation active %0d", value, value[15:8], value[1]));
  endtask

  // final checks and verdict
  task automatic finish_run();
    int total;
    wait_cycles(20);
    model.check_commands_finished();
    model.check_fault_events();
    if (rx_port.outstanding.size() > 0 || tx_port.outstanding.size() > 0)
      fail("requests still outstanding at the end");
    $display("checked %0d responses (rx %0d, tx %0d): OK %0d RETRY %0d FAULT %0d KEY %0d BOUNDS %0d ACCESS %0d BUS %0d",
             model.checked, rx_port.answered_total, tx_port.answered_total, model.answered_by_status[0],
             model.answered_by_status[1], model.answered_by_status[2], model.answered_by_status[3],
             model.answered_by_status[4], model.answered_by_status[5], model.answered_by_status[6]);
    $display("latency bound: rx %0d covered, worst %0d; tx %0d covered, worst %0d", rx_port.covered_total,
             rx_port.worst_latency, tx_port.covered_total, tx_port.worst_latency);
    $display("responses queued behind a miss checked for one a cycle: rx %0d, tx %0d", rx_port.queued_checked,
             tx_port.queued_checked);
    $display("events %0d, commands %0d (invalidations %0d, resumes %0d), AXI reads %0d, writes %0d, ring busy answers %0d",
             model.events.size(), model.completions, model.invalidations_done, model.resumes_done, host.reads_accepted,
             host.writes_total, ring_busy_answers);
    begin
      longint longest = 0;
      int which = -1;
      foreach (model.commands[i])
        if (model.commands[i].opcode == OP_INVALIDATE && model.commands[i].done >= 0
            && model.commands[i].done - model.commands[i].accepted > longest) begin
          longest = model.commands[i].done - model.commands[i].accepted;
          which = i;
        end
      if (which >= 0)
        $display("longest invalidation: %0d cycles, tag %0d accepted at %0d, pages %h to %h", longest,
                 model.commands[which].tag, model.commands[which].accepted, model.commands[which].first,
                 model.commands[which].last);
    end
    $display("FIGURE cycles %0d", cycle);
    total = errors + host.errors + model.errors + rx_port.errors + tx_port.errors;
    if (total > 0) begin
      $display("%0d errors (bench %0d, host %0d, model %0d, rx %0d, tx %0d)", total, errors, host.errors, model.errors,
               rx_port.errors, tx_port.errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // sustained hits on both ports: throughput and hit latency figures
  task automatic test_workload();
    logic [23:0] rx_key = key_of(5, 15'h0123);
    logic [23:0] tx_key = key_of(6, 15'h0456);
    int stream = 2400;
    longint window = 2000;
    longint window_start;
    longint start;
    int reads_before;
    int unsigned rx_first;
    int unsigned tx_first;
    int hits;
    int figure;

    watchdog_cycles = 20000;
    start_block();
    setup_key(5, 15'h0123, 12'h015);
    setup_key(6, 15'h0456, 12'h016);
    map_region(5, 18'd2, 0);
    map_region(6, 18'd3, 1);
    // A group fill writes all eight banks, so the two working sets use different bank sets (va[22:15]).
    for (int group = 0; group < 80; group++)
      for (int slot = 0; slot < 8; slot++) begin
        logic [17:0] page = 18'(group * 8 + slot);
        set_pte(0, page, pfn_for(0, page, 1), 1'b1, group < 76);
        set_pte(1, page + 18'(1024), pfn_for(1, page + 18'(1024), 1), 1'b1, group < 76);
      end
    wait_cycles(2);
    model.epoch = cycle;

    // one miss per PTE group warms both working sets
    rx_first = rx_port.serial;
    tx_first = tx_port.serial;
    for (int group = 0; group < 64; group++) begin
      void'(send(0, rx_key, va_of(2, 18'(group * 8)), 16'd64, 3'd1));
      void'(send(1, tx_key, va_of(3, 18'(1024 + group * 8 + 4)), 16'd64, 3'd0));
    end
    settle_retries(rx_first, tx_first);

    // the group fills leave the whole working set resident
    start = cycle;
    reads_before = host.reads_accepted;
    for (int i = 0; i < 256; i++) begin
      void'(send(0, rx_key, va_of(2, 18'((i / 4) * 8 + i % 4)), 16'd64, 3'd1, 0, allow(STATUS_OK)));
      void'(send(1, tx_key, va_of(3, 18'(1024 + (i / 4) * 8 + 4 + i % 4)), 16'd64, 3'd0, 0, allow(STATUS_OK)));
    end
    wait_idle();
    if (host.reads_accepted != reads_before) begin
      fail($sformatf("%0d table reads in a pass over the warmed working set", host.reads_accepted - reads_before));
      report_reads(start, 6);
    end

    // misses and faults ahead of the window, for representative activity
    rx_first = rx_port.serial;
    tx_first = tx_port.serial;
    for (int group = 64; group < 80; group++) begin
      void'(send(0, rx_key, va_of(2, 18'(group * 8 + 1)), 16'd8, 3'd3, 2));
      void'(send(1, tx_key, va_of(3, 18'(1024 + group * 8 + 5)), 16'd8, 3'd2, 2));
    end
    settle_retries(rx_first, tx_first);
    wait_events(8);
    advance_tail();
    if (model.events.size() != 8)
      fail($sformatf("%0d fault events for 8 faulting pages", model.events.size()));
    reads_before = host.reads_accepted;
    start = cycle;

    // rx addresses banks 0 to 3 and tx banks 4 to 7 (va[14:12]), so the ports never meet at a bank
    for (int i = 0; i < stream; i++) begin
      logic [17:0] rx_page = 18'(((i / 4) % 64) * 8 + i % 4);
      logic [17:0] tx_page = 18'(1024 + ((i / 4) % 64) * 8 + 4 + i % 4);
      void'(send(0, rx_key, va_of(2, rx_page, 12'(random_below(63) * 64)), 16'd64, (i % 2) ? 3'd1 : 3'd3, 0,
                 allow(STATUS_OK)));
      void'(send(1, tx_key, va_of(3, tx_page, 12'(random_below(63) * 64)), 16'd64, (i % 2) ? 3'd0 : 3'd2, 0,
                 allow(STATUS_OK)));
    end
    window_start = cycle + 200;
    rx_port.window_start = window_start;
    rx_port.window_end = window_start + window;
    tx_port.window_start = window_start;
    tx_port.window_end = window_start + window;
    wait_idle();
    if (host.reads_accepted != reads_before) begin
      fail($sformatf("%0d table reads during the stream over the resident working set", host.reads_accepted - reads_before));
      report_reads(start, 6);
    end

    hits = rx_port.window_hits + tx_port.window_hits;
    figure = int'((longint'(hits) * 1000) / window);
    $display("window of %0d cycles from cycle %0d: rx accepted %0d (ready low %0d cycles), tx accepted %0d (ready low %0d cycles), hits %0d",
             window, window_start, rx_port.window_accepts, rx_port.window_ready_low, tx_port.window_accepts,
             tx_port.window_ready_low, hits);
    $display("covered hit latency: rx %0d to %0d over %0d hits, tx %0d to %0d over %0d hits", rx_port.best_latency,
             rx_port.worst_latency, rx_port.covered_total, tx_port.best_latency, tx_port.worst_latency, tx_port.covered_total);
    $display("FIGURE hits_per_kcycle %0d", figure);
    $display("FIGURE hit_latency_rx %0d", rx_port.worst_latency);
    $display("FIGURE hit_latency_tx %0d", tx_port.worst_latency);
    $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(window_start + window) * period_ns));
    if (figure < 1980)
      fail($sformatf("%0d hits per 1000 cycles on two ports that address different banks, below 1980", figure));
    if (rx_port.covered_total < 1000 || tx_port.covered_total < 1000)
      fail("fewer than 1000 hits under the latency bound on a port");
  endtask

  // faults, leaf allocations and invalidations racing on one leaf
  function automatic logic [63:0] race_va(output logic [15:0] len);
    logic [11:0] offset;
    len = 16'(1 + random_below(256));
    offset = 12'(random_below(4096 - int'(len)));
    if (chance(75))
      return va_of(18'd1, 18'(random_below(16)), offset);
    return va_of(18'd2, 18'(random_below(8)), offset);
  endfunction

  int race_actions [10] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0};

  // The race probe (tb/mtt_race_probe.sv) sets this flag when it is bound in, and prints and judges its counts
  // on the event. Sign-off builds the bench without it.
  bit race_probe_bound = 1'b0;
  event race_counts_due;

  task automatic race_action(int key_index, logic [23:0] key, int choice);
    logic [17:0] page = 18'(random_below(16));
    logic [17:0] group = 18'(random_below(2) * 8);
    longint unsigned region_two = {37'd0, 9'(key_index), 18'd2};
    race_actions[choice]++;
    case (choice)
      0, 1, 2: begin
        set_pte(2, page, pfn_for(2, page, 200 + random_below(3000)), chance(50), chance(75));
        wait_cycles(2);
        void'(invalidate(key, page_number(1, page), page_number(1, page)));
      end
      3: begin
        for (int slot = 0; slot < 8; slot++)
          set_pte(2, group + 18'(slot), pfn_for(2, group + 18'(slot), 200 + random_below(3000)), chance(50), chance(70));
        wait_cycles(2);
        void'(invalidate(key, page_number(1, group), page_number(1, group + 7)));
      end
      4, 5:
        serve_events();
      6: begin
        if (leaf_now(key_index, 18'd2) >= 0)
          map_region(key_index, 18'd2, leaf_now(key_index, 18'd2), 1'b0);
        else begin
          map_region(key_index, 18'd2, standby_leaf[region_two]);
          standby_leaf[region_two] = standby_leaf[region_two] == 3 ? 4 : 3;
        end
        wait_cycles(2);
        void'(invalidate(key, page_number(2, 18'd0), page_number(2, 18'h3ffff)));
      end
      7: begin
        set_pte(2, page, pfn_for(2, page, 200 + random_below(3000)), 1'b1, 1'b0);
        wait_cycles(2);
        void'(invalidate(key, page_number(1, page), page_number(1, page)));
      end
      8:
        if (chance(30))
          void'(invalidate(key, 36'd0, '1));
        else
          void'(invalidate(key, page_number(1, group), page_number(1, group + 18'(random_below(24)))));
      default: begin
        int leaf = leaf_now(key_index, 18'd2);
        if (leaf >= 0)
          set_pte(leaf, 18'(random_below(8)), pfn_for(leaf, 18'(random_below(8)), 200 + random_below(3000)), 1'b1, 1'b1);
      end
    endcase
  endtask

  task automatic test_race();
    int key_index = 9;
    logic [23:0] key = key_of(9, 15'h2aa);
    int requests = 1400;
    longint last_tail = 0;

    watchdog_cycles = 30000;
    start_block(6);
    setup_key(key_index, 15'h2aa, 12'h321);
    map_region(key_index, 18'd1, 2);
    standby_leaf[{37'd0, 9'(key_index), 18'd2}] = 3;
    host.allow_leaf(leaf_base_of(3));
    host.allow_leaf(leaf_base_of(4));
    for (int page = 0; page < 32; page++)
      set_pte(2, 18'(page), pfn_for(2, 18'(page), 1), chance(50), chance(70));
    for (int page = 0; page < 16; page++) begin
      set_pte(3, 18'(page), pfn_for(3, 18'(page), 1), 1'b1, chance(70));
      set_pte(4, 18'(page), pfn_for(4, 18'(page), 1), 1'b1, chance(70));
    end
    host.read_latency_min = 5;
    host.read_latency_max = 60;
    host.ar_ready_percent = 80;
    host.r_gap_percent = 10;
    wait_cycles(2);
    model.epoch = cycle;

    // a one-page invalidation inside a group whose fill is still on the bus
    for (int round = 0; round < 4; round++) begin
      logic [17:0] first = 18'(round * 8);
      logic [63:0] group_address = pte_address(leaf_base_of(2), va_of(1, first));
      logic [17:0] target;
      logic [7:0] tag;
      for (int slot = 0; slot < 8; slot++)
        set_pte(2, first + 18'(slot), pfn_for(2, first + 18'(slot), 2), 1'b1, 1'b1);
      wait_cycles(2);
      tag = invalidate(key, page_number(1, first), page_number(1, first + 7));
      wait_command(tag);
      host.slow_address[{group_address[63:6], 6'd0}] = 80;
      // rounds 0 and 1 change another page of the group, rounds 2 and 3 the page being fetched
      target = round < 2 ? first + 5 : first + 18'(round);
      void'(send(0, key, va_of(1, first + 18'(round)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      wait_cycles(20);
      set_pte(2, target, pfn_for(2, target, 3), 1'b1, 1'b1);
      wait_cycles(2);
      tag = invalidate(key, page_number(1, target), page_number(1, target));
      wait_cycles(4);
      void'(send(1, key, va_of(1, target), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      // The completion waits for the rx miss, whose read is slow and then issued again, so this resume of an
      // unrelated page is decoded while the invalidation drains.
      wait_cycles(30);
      void'(resume(key, page_number(1, 18'd40), 1'b0));
      wait_command(tag);
      wait_idle();
      for (int slot = 0; slot < 8; slot++)
        void'(send(slot % 2, key, va_of(1, first + 18'(slot)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      wait_idle();
      host.slow_address.delete();
    end
    $display("group fills raced with one-page invalidations in 4 groups");

    // leaf allocations of region 2 raced with invalidations over it, with the slot read held at the host
    map_region(key_index, 18'd2, 3);
    standby_leaf[{37'd0, 9'(key_index), 18'd2}] = 4;
    for (int round = 0; round < 4; round++) begin
      logic [63:0] slot = slot_address(top_base_of(key_index), va_of(2, 0));
      logic [7:0] tag;
      tag = invalidate(key, page_number(2, 18'd0), page_number(2, 18'h3ffff));
      wait_command(tag);
      host.slow_address[{slot[63:5], 5'd0}] = 80;
      void'(send(round % 2, key, va_of(2, 18'(round)), 16'd8, 3'd0));
      wait_cycles(25 + 10 * round);
      if (round < 2)
        tag = invalidate(key, page_number(2, 18'd0), page_number(2, 18'h3ffff));
      else
        tag = invalidate(key, page_number(2, 18'(round)), page_number(2, 18'(round)));
      wait_command(tag);
      wait_idle();
      host.slow_address.delete();
    end
    serve_events();
    wait_commands();
    $display("leaf allocations raced with invalidations of their region 4 times");

    // group fills that land while the purge of another group waits for the fill stations
    host.read_latency_min = 10;
    host.read_latency_max = 10;
    for (int offset = 0; offset < 12; offset++) begin
      logic [63:0] group_address = pte_address(leaf_base_of(2), va_of(1, 18'd24));
      logic [7:0] tag;
      tag = invalidate(key, page_number(1, 18'd24), page_number(1, 18'd31));
      wait_command(tag);
      host.slow_address[{group_address[63:6], 6'd0}] = 30;
      void'(send(offset % 2, key, va_of(1, 18'(24 + offset % 8)), 16'd8, 3'd0));
      wait_cycles(28 + 2 * offset);
      tag = invalidate(key, page_number(1, 18'd8), page_number(1, 18'd8));
      wait_command(tag);
      wait_idle();
      host.slow_address.delete();
    end
    host.read_latency_min = 5;
    host.read_latency_max = 60;
    serve_events();
    wait_commands();
    $display("group fills timed against the purge of another group 12 times");

    // random phase on two groups of region 1 and one of region 2, with slow reads
    for (int page = 0; page < 32; page++)
      set_pte(2, 18'(page), pfn_for(2, 18'(page), 4), chance(50), chance(70));
    wait_cycles(2);
    void'(invalidate(key, page_number(1, 0), page_number(1, 31)));
    host.read_latency_min = 10;
    host.read_latency_max = 100;
    rx_port.ready_percent = 90;
    tx_port.ready_percent = 90;
    for (int i = 0; i < requests; i++) begin
      logic [15:0] len;
      logic [63:0] va = race_va(len);
      void'(send(0, key, va, len, 3'(random_below(5)), random_below(4)));
      va = race_va(len);
      void'(send(1, key, va, len, 3'(random_below(5)), random_below(4)));
    end
    while (!(rx_port.idle() && tx_port.idle())) begin
      wait_cycles(15 + random_below(45));
      race_action(key_index, key, random_below(10));
      if (model.expected_head - tail_written >= 16)
        advance_tail();
      if (cycle - last_tail > 600) begin
        advance_tail();
        last_tail = cycle;
      end
    end

    // settle: serve every fault, then one invalidation of the whole key and a pass over every page
    rx_port.ready_percent = 100;
    tx_port.ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(200);
      serve_events();
      wait_commands();
    end
    advance_tail();
    void'(invalidate(key, 36'd0, '1));
    wait_commands();
    for (int page = 0; page < 32; page++)
      void'(send(page % 2, key, va_of(1, 18'(page)), 16'd1, 3'd0));
    for (int page = 0; page < 16; page++)
      void'(send(page % 2, key, va_of(2, 18'(page)), 16'd1, 3'd0));
    wait_idle();
    wait_cycles(300);
    serve_events();
    wait_commands();
    expect_idle_status();
    $display("race actions: page changes %0d, group changes %0d, fault service %0d, region remaps %0d, page removals %0d, bare invalidations %0d, unflagged changes %0d",
             race_actions[0] + race_actions[1] + race_actions[2], race_actions[3], race_actions[4] + race_actions[5],
             race_actions[6], race_actions[7], race_actions[8], race_actions[9]);
    if (race_probe_bound) begin
      -> race_counts_due;
      wait_cycles(1);
    end else
      $display("race counts not taken: the race probe is not bound into this build");
  endtask

  // core reset alone with reads, an event write and an AR outstanding at the host
  task automatic core_reset_case(int variant, int key_index, logic [23:0] key, int first_group);
    longint start;
    int writes_before;
    packet_t answer;
    bit ok;
    logic [31:0] head_before;
    logic [31:0] head_after;

    // variant 0 holds the write response of an event, variant 1 its data beat
    writes_before = host.writes_total;
    if (variant == 0)
      host.hold_b = 1'b1;
    else
      host.hold_w = 1'b1;
    void'(send(variant, key, va_of(4, 18'((28 + 2 * variant) * 8)), 16'd8, 3'd1));
    start = cycle;
    while (cycle - start < 2000 && (variant == 0 ? host.writes_total == writes_before : host.aw_queue.size() == 0 || !axi_wvalid))
      @(posedge core_clk);
    if (variant == 0 ? host.writes_total == writes_before : host.aw_queue.size() == 0)
      fail($sformatf("reset case %0d: the event write did not reach the host", variant));

    // reads held at the host, and one AR offered and not accepted
    host.hold_r = 1'b1;
    void'(send(0, key, va_of(4, 18'((first_group + 0) * 8 + 1)), 16'd8, 3'd0));
    void'(send(1, key, va_of(4, 18'((first_group + 1) * 8 + 2)), 16'd8, 3'd0));
    start = cycle;
    while (host.reads.size() < 2 && cycle - start < 2000)
      @(posedge core_clk);
    host.hold_ar = 1'b1;
    void'(send(0, key, va_of(4, 18'((first_group + 2) * 8 + 3)), 16'd8, 3'd0));
    start = cycle;
    while (!ar_waiting && cycle - start < 2000)
      @(posedge core_clk);
    if (!ar_waiting || host.reads.size() < 2)
      fail($sformatf("reset case %0d: %0d reads held, AR waiting %0d", variant, host.reads.size(), ar_waiting));
    $display("reset case %0d: %0d reads open, %0d write addresses waiting for data (W offered %0d), %0d write responses held, AR waiting %0d",
             variant, host.reads.size(), host.aw_queue.size(), axi_wvalid, host.b_queue.size(), ar_waiting);

    ring_read(REG_EVENT_HEAD, head_before);

    // both ports keep offering through the reset
    for (int i = 0; i < 300; i++) begin
      void'(send(0, key, va_of(4, 18'(random_below(first_group * 8))), 16'd8, 3'(random_below(4)), random_below(3)));
      void'(send(1, key, va_of(4, 18'(random_below(first_group * 8))), 16'd8, 3'(random_below(4)), random_below(3)));
    end
    wait_cycles(7);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    wait_cycles(8);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    wait_cycles(20);
    host.hold_ar = 1'b0;
    host.hold_w = 1'b0;
    wait_cycles(60);
    host.hold_b = 1'b0;

    // the ring answers busy during the clearing sweep and applies nothing
    ring_transfer(ring_header(RING_WRITE, 6'd0, REG_SWEEP_PERIOD), 32'd777, answer, ok);
    if (ok && !(answer.header[23] && answer.header[31:30] == RING_WRITE_ACK))
      fail($sformatf("ring write during the clearing sweep answered %h, expected busy", answer.header));

    // earlier reads return only after the sweep, so new misses must wait for them
    while (cycle < core_reset_release + 420)
      @(posedge core_clk);
    host.hold_r = 1'b0;
    wait_idle();

    $display("reset case %0d: ports ready %0d (rx) and %0d (tx) cycles after release, first acceptance at %0d and %0d",
             variant, rx_port.first_ready - core_reset_release, tx_port.first_ready - core_reset_release,
             rx_port.first_accept_after_reset - core_reset_release, tx_port.first_accept_after_reset - core_reset_release);
    if (rx_port.first_accept_after_reset != rx_port.first_ready || tx_port.first_accept_after_reset != tx_port.first_ready)
      fail("a request offered through the reset was not accepted in the first ready cycle");
    if (rx_port.first_ready > core_reset_release + 256 + 8 || tx_port.first_ready > core_reset_release + 256 + 8)
      fail("ports not ready within 264 cycles of the release");
    ring_expect(REG_SWEEP_PERIOD, 32'd0, "sweep_period after a busy write");
    ring_read(REG_EVENT_HEAD, head_after);
    $display("reset case %0d: event_head %0d before the reset, %0d after it", variant, head_before, head_after);
    if (head_after < head_before)
      fail($sformatf("event_head went from %0d to %0d through a core reset alone", head_before, head_after));
  endtask

  task automatic test_reset_core();
    int key_index = 10;
    logic [23:0] key = key_of(10, 15'h0abc);

    watchdog_cycles = 20000;
    start_block();
    setup_key(key_index, 15'h0abc, 12'h0aa);
    map_region(key_index, 18'd4, 11);
    for (int group = 0; group < 44; group++)
      for (int slot = 0; slot < 8; slot++)
        set_pte(11, 18'(group * 8 + slot), pfn_for(11, 18'(group * 8 + slot), 1), 1'b1,
                (group < 28 || group >= 34) && group < 40);
    wait_cycles(2);
    model.epoch = cycle;
    for (int group = 0; group < 8; group++) begin
      void'(send(0, key, va_of(4, 18'(group * 8)), 16'd16, 3'd1));
      void'(send(1, key, va_of(4, 18'(group * 8 + 1)), 16'd16, 3'd0));
    end
    wait_idle();
    host.read_latency_min = 30;
    host.read_latency_max = 60;

    core_reset_case(0, key_index, key, 20);
    core_reset_case(1, key_index, key, 34);
    $display("dropped by the resets: rx %0d, tx %0d; new transfers checked against open ones: %0d; zero-strobe writes %0d",
             rx_port.dropped_total, tx_port.dropped_total, host.new_offers_checked, host.zero_strobe_writes);
    if (host.new_offers_checked == 0)
      fail("no new AXI transfer after a reset was checked");

    // translations and events after the resets, with the held faults served first
    wait_cycles(100);
    serve_events();
    wait_commands();
    advance_tail();
    for (int group = 0; group < 28; group++) begin
      void'(send(0, key, va_of(4, 18'(group * 8 + 5)), 16'd8, 3'd1));
      void'(send(1, key, va_of(4, 18'(group * 8 + 6)), 16'd8, 3'd2));
    end
    void'(send(0, key, va_of(4, 18'(40 * 8)), 16'd8, 3'd1, 0, allow(STATUS_FAULT)));
    void'(send(1, key, va_of(4, 18'(41 * 8 + 1)), 16'd8, 3'd0, 0, allow(STATUS_FAULT)));
    wait_idle();
    wait_cycles(200);
    ring_expect(REG_EVENT_HEAD, model.expected_head, "event_head");
    serve_events();
    void'(invalidate(key, page_number(4, 0), page_number(4, 511)));
    wait_commands();
    for (int group = 0; group < 44; group++)
      void'(send(group % 2, key, va_of(4, 18'(group * 8 + 7)), 16'd8, 3'd0));
    wait_idle();
  endtask

  // ring reset alone in mid-transfer, with the ports busy
  task automatic test_reset_ring();
    int key_index = 15;
    logic [23:0] key = key_of(15, 15'h0f0f);
    packet_t answer;
    bit ok;
    logic [31:0] value;
    int accepted_before;
    longint start;
    string outcome;

    watchdog_cycles = 20000;
    start_block();
    setup_key(key_index, 15'h0f0f, 12'h0ff);
    map_region(key_index, 18'd6, 12);
    for (int page = 0; page < 160; page++)
      set_pte(12, 18'(page), pfn_for(12, 18'(page), 1), 1'b1, 1'b1);
    wait_cycles(2);
    model.epoch = cycle;
    for (int group = 0; group < 16; group++)
      void'(send(group % 2, key, va_of(6, 18'(group * 8)), 16'd8, 3'd0));
    wait_idle();

    for (int i = 0; i < 900; i++) begin
      void'(send(0, key, va_of(6, 18'(random_below(160)), 12'(random_below(4000))), 16'd64, 3'(random_below(5)),
                 random_below(4)));
      void'(send(1, key, va_of(6, 18'(random_below(160)), 12'(random_below(4000))), 16'd64, 3'(random_below(5)),
                 random_below(4)));
    end

    for (int phase = 0; phase < 4; phase++) begin
      logic [7:0] old_value = model.idle_limit;
      logic [7:0] new_value = 8'(20 + phase);
      while (ring_lock)
        @(posedge ring_clk);
      ring_lock = 1'b1;
      ring_packets.delete();
      ring_first_word_edge = -1;
      ring_words.push_back(ring_header(RING_WRITE, 6'd0, REG_IDLE_LIMIT));
      ring_words.push_back(32'(new_value));
      case (phase)
        0: ring_wait_edges(1);
        1: ring_wait_edges(3);
        2: ring_wait_edges(7);
        default: begin
          start = ring_edge;
          while (!ring_have_header && ring_edge - start < 60)
            @(posedge ring_clk);
        end
      endcase
      accepted_before = rx_port.accepted_total + tx_port.accepted_total;
      #(ring_period_ns * 0.3);
      ring_rst_n = 1'b0;
      ring_wait_edges(6);
      ring_words.delete();

      // a read is waiting so that the node sees it in its first cycle out of reset
      ring_packets.delete();
      ring_first_word_edge = -1;
      ring_words.push_back(ring_header(RING_READ, 6'd0, REG_ID));
      ring_words.push_back(32'd0);
      #(ring_period_ns * 0.3);
      ring_rst_n = 1'b1;
      start = ring_edge;
      while (ring_packets.size() == 0 && ring_edge - start < 400)
        @(posedge ring_clk);
      if (ring_packets.size() == 0)
        fail($sformatf("no answer to the first ring read after ring reset %0d", phase));
      else begin
        answer = ring_packets.pop_front();
        if (answer.header != ring_header(RING_READ_RESPONSE, 6'd0, REG_ID) || answer.data != BLOCK_ID)
          fail($sformatf("first ring read after ring reset %0d answered %h %h", phase, answer.header, answer.data));
      end
      if (ring_first_word_edge != ring_reset_release + 2)
        fail($sformatf("first ring read entered at ring edge %0d, the reset ended at %0d", ring_first_word_edge,
                       ring_reset_release + 2));
      if (ring_packets.size() > 0)
        fail("a packet from before the ring reset came out after it");
      ring_lock = 1'b0;
      if (rx_port.accepted_total + tx_port.accepted_total == accepted_before)
        fail("no request accepted during the ring reset");
      ring_read(REG_IDLE_LIMIT, value);
      if (value[7:0] != old_value && value[7:0] != new_value)
        fail($sformatf("idle_limit %h after a ring reset cut its write of %h (was %h)", value[7:0], new_value, old_value));
      outcome = value[7:0] == new_value ? "applied whole" : "not applied";
      $display("ring reset %0d: write of idle_limit %s, %0d requests accepted meanwhile", phase, outcome,
               rx_port.accepted_total + tx_port.accepted_total - accepted_before);
      model.idle_limit = value[7:0];
    end

    // packets for other nodes and answers pass through
    ring_transfer(ring_header(RING_READ, 6'd3, REG_ID), 32'h1111_2222, answer, ok);
    if (ok && (answer.header != ring_header(RING_READ, 6'd2, REG_ID) || answer.data != 32'h1111_2222))
      fail($sformatf("read for a later node came out as %h %h", answer.header, answer.data));
    if (ok && answer.edge_in - ring_first_word_edge != 2)
      fail($sformatf("a passing packet took %0d ring cycles", answer.edge_in - ring_first_word_edge));
    ring_transfer(ring_header(RING_WRITE, 6'd1, REG_IDLE_LIMIT), 32'h0000_0033, answer, ok);
    if (ok && (answer.header != ring_header(RING_WRITE, 6'd0, REG_IDLE_LIMIT) || answer.data != 32'h33))
      fail($sformatf("write for a later node came out as %h %h", answer.header, answer.data));
    ring_transfer(ring_header(RING_WRITE_ACK, 6'd0, REG_IDLE_LIMIT), 32'h0000_0044, answer, ok);
    if (ok && (answer.header != ring_header(RING_WRITE_ACK, 6'd0, REG_IDLE_LIMIT) || answer.data != 32'h44))
      fail($sformatf("a write acknowledge came out changed as %h %h", answer.header, answer.data));
    ring_transfer(ring_header(RING_READ_RESPONSE, 6'd5, REG_ID), 32'h0000_0055, answer, ok);
    if (ok && (answer.header != ring_header(RING_READ_RESPONSE, 6'd5, REG_ID) || answer.data != 32'h55))
      fail($sformatf("a read response came out changed as %h %h", answer.header, answer.data));
    ring_read(REG_IDLE_LIMIT, value);
    if (value[7:0] != model.idle_limit)
      fail($sformatf("idle_limit %h changed by passing packets", value[7:0]));
    wait_idle();
  endtask

  // the 10-cycle bound under bank conflicts, context-cache misses, fills and ring writes
  localparam int LATENCY_KEYS = 12;
  localparam int LATENCY_FIRST_KEY = 16;

  function automatic logic [23:0] latency_key(int number);
    return key_of(LATENCY_FIRST_KEY + number, 15'h100 + 15'(number));
  endfunction

  function automatic logic [17:0] latency_region(int number);
    return 18'(number * 5 + 3);
  endfunction

  // each key's pages sit in their own translation-bank sets (va[22:15])
  function automatic logic [63:0] latency_va(int number, int group, int slot);
    return va_of(latency_region(number), 18'((number * 8 + group) * 8 + slot), 12'(random_below(64) * 64));
  endfunction

  task automatic latency_phase(string what, int before_rx, int before_tx);
    wait_idle();
    $display("%s: covered hits rx %0d tx %0d, worst so far rx %0d tx %0d", what, rx_port.covered_total - before_rx,
             tx_port.covered_total - before_tx, rx_port.worst_latency, tx_port.worst_latency);
  endtask

  // Ties at a bank alternate, so two equal same-bank streams end within a few cycles of each other.
  function automatic longint last_acceptance(bit port, int unsigned after);
    longint last = -1;
    if (port) begin
      foreach (tx_port.done_log[i])
        if (tx_port.done_log[i].serial > after && tx_port.done_log[i].accepted > last)
          last = tx_port.done_log[i].accepted;
    end else begin
      foreach (rx_port.done_log[i])
        if (rx_port.done_log[i].serial > after && rx_port.done_log[i].accepted > last)
          last = rx_port.done_log[i].accepted;
    end
    return last;
  endfunction

  function automatic void check_alternation(int unsigned rx_after, int unsigned tx_after);
    longint rx_last = last_acceptance(0, rx_after);
    longint tx_last = last_acceptance(1, tx_after);
    $display("same-bank streams: last acceptance rx %0d, tx %0d", rx_last, tx_last);
    if (rx_last - tx_last > 16 || tx_last - rx_last > 16)
      fail($sformatf("same-bank streams of equal length ended at %0d (rx) and %0d (tx), so the ports did not alternate",
                     rx_last, tx_last));
  endfunction

  task automatic test_latency();
    int before_rx;
    int before_tx;
    int unsigned rx_first;
    int unsigned tx_first;
    int fill_key = LATENCY_KEYS;

    watchdog_cycles = 30000;
    start_block();
    for (int number = 0; number <= LATENCY_KEYS; number++) begin
      setup_key(LATENCY_FIRST_KEY + number, 15'h100 + 15'(number), 12'(number));
      map_region(LATENCY_FIRST_KEY + number, latency_region(number), 40 + number);
      for (int page = 0; page < (number == LATENCY_KEYS ? 800 : 64); page++) begin
        logic [17:0] index = 18'(number * 64 + page);
        set_pte(40 + number, index, pfn_for(40 + number, index, 1), 1'b1, 1'b1);
      end
    end
    wait_cycles(2);
    model.epoch = cycle;
    rx_first = rx_port.serial;
    tx_first = tx_port.serial;
    for (int number = 0; number < LATENCY_KEYS; number++)
      for (int group = 0; group < 8; group++)
        void'(send(group % 2, latency_key(number), latency_va(number, group, 0), 16'd64, 3'd0));
    settle_retries(rx_first, tx_first);

    // same-bank streams: both ports address one bank in every cycle
    before_rx = rx_port.covered_total;
    before_tx = tx_port.covered_total;
    rx_first = rx_port.serial;
    tx_first = tx_port.serial;
    for (int i = 0; i < 600; i++) begin
      void'(send(0, latency_key(0), latency_va(0, (i / 8) % 8, i % 8), 16'd64, 3'd1, 0, allow(STATUS_OK)));
      void'(send(1, latency_key(1), latency_va(1, (i / 8 + 3) % 8, i % 8), 16'd64, 3'd0, 0, allow(STATUS_OK)));
    end
    for (int i = 0; i < 200; i++) begin
      void'(send(0, latency_key(2), latency_va(2, i % 8, 5), 16'd64, 3'd3, 0, allow(STATUS_OK)));
      void'(send(1, latency_key(2), latency_va(2, i % 8, 5), 16'd64, 3'd2, 0, allow(STATUS_OK)));
    end
    latency_phase("same-bank streams", before_rx, before_tx);
    check_alternation(rx_first, tx_first);

    // the same on one bank at a time, so that every bank's tie flag is seen to alternate
    for (int bank = 0; bank < 8; bank++) begin
      rx_first = rx_port.serial;
      tx_first = tx_port.serial;
      for (int i = 0; i < 64; i++) begin
        void'(send(0, latency_key(0), latency_va(0, i % 8, bank), 16'd64, 3'd1, 0, allow(STATUS_OK)));
        void'(send(1, latency_key(1), latency_va(1, (i + 3) % 8, bank), 16'd64, 3'd0, 0, allow(STATUS_OK)));
      end
      wait_idle();
      check_alternation(rx_first, tx_first);
    end

    // a new key in every request: even keys on both ports, then even against odd, then one key on both
    before_rx = rx_port.covered_total;
    before_tx = tx_port.covered_total;
    for (int i = 0; i < 240; i++) begin
      void'(send(0, latency_key((2 * i) % LATENCY_KEYS), latency_va((2 * i) % LATENCY_KEYS, i % 8, i % 8), 16'd64, 3'd1,
                 0, allow(STATUS_OK)));
      void'(send(1, latency_key((2 * i + 4) % LATENCY_KEYS), latency_va((2 * i + 4) % LATENCY_KEYS, (i + 1) % 8, i % 8),
                 16'd64, 3'd0, 0, allow(STATUS_OK)));
    end
    for (int i = 0; i < 240; i++) begin
      void'(send(0, latency_key((2 * i) % LATENCY_KEYS), latency_va((2 * i) % LATENCY_KEYS, i % 8, (i + 2) % 8), 16'd64,
                 3'd3, 0, allow(STATUS_OK)));
      void'(send(1, latency_key((2 * i + 1) % LATENCY_KEYS), latency_va((2 * i + 1) % LATENCY_KEYS, (i + 5) % 8, i % 8),
                 16'd64, 3'd2, 0, allow(STATUS_OK)));
    end
    for (int i = 0; i < 240; i++) begin
      void'(send(0, latency_key((5 * i) % LATENCY_KEYS), latency_va((5 * i) % LATENCY_KEYS, i % 8, 3), 16'd64, 3'd1, 0,
                 allow(STATUS_OK)));
      void'(send(1, latency_key((5 * i) % LATENCY_KEYS), latency_va((5 * i) % LATENCY_KEYS, i % 8, 3), 16'd64, 3'd0, 0,
                 allow(STATUS_OK)));
    end
    latency_phase("context-cache misses on both ports", before_rx, before_tx);
    if (rx_port.covered_total - before_rx < 600 || tx_port.covered_total - before_tx < 600)
      fail("too few covered hits with context-cache misses");

    // fills on one port and ring writes while the other port hits
    for (int side = 0; side < 2; side++) begin
      before_rx = rx_port.covered_total;
      before_tx = tx_port.covered_total;
      for (int i = 0; i < 700; i++)
        void'(send(side[0], latency_key(i % LATENCY_KEYS), latency_va(i % LATENCY_KEYS, (i / 12) % 8, (3 * i) % 8),
                   16'd64, 3'd0, 0, allow(STATUS_OK)));
      for (int i = 0; i < 90; i++)
        void'(send(!side[0], latency_key(fill_key), va_of(latency_region(fill_key), 18'(fill_key * 64 + 8 * (i + 45 * side)),
                                                          12'd0), 16'd64, 3'd0, 5));
      write_key(100 + side, make_context(15'h7ff, 12'h7ff, top_base_of(100), '0, '1, 5'h1f, 1'b1));
      setup_key(LATENCY_FIRST_KEY + 3, 15'h103, 12'd3);
      ring_write(REG_EVENT_TAIL, 32'd0);
      write_key(102 + side, make_context(15'h7fe, 12'h7fe, top_base_of(101), '0, '1, 5'h1f, 1'b1));
      latency_phase(side ? "tx hits during rx fills and ring writes" : "rx hits during tx fills and ring writes", before_rx,
                    before_tx);
      if ((side ? tx_port.covered_total - before_tx : rx_port.covered_total - before_rx) < 600)
        fail("too few covered hits during fills");
    end

    // both ports accept context-missing hits in two consecutive cycles, all on even keys
    before_rx = rx_port.covered_total;
    before_tx = tx_port.covered_total;
    for (int round = 0; round < 60; round++) begin
      int base = 2 * (round % 3);
      for (int number = 1; number < LATENCY_KEYS; number += 2)
        void'(send(number % 4 == 1, latency_key(number), latency_va(number, round % 8, number % 8), 16'd8, 3'd0));
      wait_idle();
      void'(send(0, latency_key(base), latency_va(base, round % 8, 1), 16'd8, 3'd1, 0, allow(STATUS_OK)));
      void'(send(0, latency_key(base + 2), latency_va(base + 2, round % 8, 2), 16'd8, 3'd1, 0, allow(STATUS_OK)));
      void'(send(1, latency_key(base + 4), latency_va(base + 4, round % 8, 3), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      void'(send(1, latency_key(base + 6), latency_va(base + 6, round % 8, 4), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      wait_idle();
    end
    latency_phase("context-missing hits in cycles 0 and 1 on both ports", before_rx, before_tx);
    if (rx_port.covered_total - before_rx < 150 || tx_port.covered_total - before_tx < 150)
      fail("too few covered hits in the two-cycle pattern");
    $display("latency histogram rx/tx (cycles: count):");
    for (int latency = 0; latency < 16; latency++)
      if (rx_port.latency_count[latency] + tx_port.latency_count[latency] > 0)
        $display("  %0d: %0d / %0d", latency, rx_port.latency_count[latency], tx_port.latency_count[latency]);
    $display("FIGURE hit_latency_rx %0d", rx_port.worst_latency);
    $display("FIGURE hit_latency_tx %0d", tx_port.worst_latency);
  endtask

  // every tracker entry held by a fault, then an invalidation, a miss and the resumes
  task automatic test_retry_full();
    int key_index = 7;
    logic [23:0] key = key_of(7, 15'h0077);
    request_t result;
    int held = 0;
    int retry_group = -1;
    int unsigned number;
    logic [7:0] tag;
    int events_before;

    watchdog_cycles = 30000;
    start_block();
    setup_key(key_index, 15'h0077, 12'h077);
    map_region(key_index, 18'd5, 6);
    for (int group = 0; group < 200; group++)
      for (int slot = 0; slot < 8; slot++)
        set_pte(6, 18'(group * 8 + slot), pfn_for(6, 18'(group * 8 + slot), 1), 1'b1, slot != 0 || group >= 160);
    wait_cycles(2);
    model.epoch = cycle;

    // distinct absent pages, one at a time, until the block answers RETRY
    for (int group = 0; group < 80 && retry_group < 0; group++) begin
      translate(group % 2, key, va_of(5, 18'(group * 8)), 16'd8, 3'(group % 4), allow(STATUS_FAULT, STATUS_RETRY), result);
      if (result.status == STATUS_FAULT)
        held++;
      else
        retry_group = group;
    end
    if (retry_group < 0) begin
      fail("no RETRY after 80 faults held on distinct pages");
      return;
    end
    $display("RETRY after %0d held faults", held);
    wait_events(held);
    if (model.events.size() != held)
      fail($sformatf("%0d events for %0d held faults", model.events.size(), held));
    advance_tail();

    // a held page answers FAULT at once, with no new event
    events_before = model.events.size();
    translate(1, key, va_of(5, 18'(8)), 16'd8, 3'd0, allow(STATUS_FAULT), result);
    translate(0, key, va_of(5, 18'(retry_group * 8)), 16'd8, 3'd0, allow(STATUS_RETRY), result);

    // a miss to a present page, an unrelated invalidation, and the resumes queued behind it
    number = send(0, key, va_of(5, 18'(170 * 8 + 1)), 16'd8, 3'd0, 0, allow(STATUS_OK, STATUS_RETRY));
    wait_cycles(3);
    tag = invalidate(key, page_number(5, 18'(180 * 8)), page_number(5, 18'(190 * 8)));
    for (int group = 0; group < held; group++)
      set_pte(6, 18'(group * 8), pfn_for(6, 18'(group * 8), 2), 1'b1, 1'b1);
    wait_cycles(2);
    for (int group = 0; group < held; group++)
      void'(resume(key, page_number(5, 18'(group * 8)), 1'b0));
    wait_result(0, number, result, 3000);
    wait_command(tag, 3000);
    wait_commands(3000);
    if (model.events.size() != events_before)
      fail("a held page posted a second event");
    for (int group = 0; group < held; group++) begin
      void'(send(group % 2, key, va_of(5, 18'(group * 8)), 16'd8, 3'd1, 0, allow(STATUS_OK)));
      if (group % 8 == 7)
        wait_idle();
    end
    wait_idle();

    // all entries held again, then the invalidation comes first and frees some of them
    held = 0;
    for (int group = 80; group < 160; group += 16) begin
      for (int step = 0; step < 16; step++)
        void'(send(step % 2, key, va_of(5, 18'((group + step) * 8)), 16'd8, 3'd0, 0, allow(STATUS_FAULT, STATUS_RETRY)));
      wait_idle();
    end
    wait_cycles(200);
    advance_tail();
    number = send(1, key, va_of(5, 18'(175 * 8 + 2)), 16'd8, 3'd0, 0, allow(STATUS_OK, STATUS_RETRY));
    for (int group = 80; group < 160; group++)
      set_pte(6, 18'(group * 8), pfn_for(6, 18'(group * 8), 2), 1'b1, 1'b1);
    wait_cycles(2);
    tag = invalidate(key, page_number(5, 18'(80 * 8)), page_number(5, 18'(120 * 8)));
    for (int group = 120; group < 160; group++)
      void'(resume(key, page_number(5, 18'(group * 8)), 1'b0));
    wait_result(1, number, result, 3000);
    wait_commands(3000);
    for (int group = 80; group < 160; group++) begin
      void'(send(group % 2, key, va_of(5, 18'(group * 8)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      if (group % 8 == 7)
        wait_idle();
    end
    wait_idle();
    advance_tail();
    expect_idle_status();
  endtask

  // One page alone installs the region. One page per PTE group follows, each looked up in the banks with the
  // region already known, which is where a leaf reused without its purge would show.
  task automatic touch_region(logic [23:0] key, logic [17:0] region, int first, int pages);
    void'(send(0, key, va_of(region, 18'(first)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_idle();
    for (int page = first + 8; page < first + pages; page += 8) begin
      void'(send((page / 8) % 2, key, va_of(region, 18'(page + 3)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      wait_idle();
    end
    for (int page = first; page < first + pages; page += 8)
      void'(send((page / 8) % 2, key, va_of(region, 18'(page)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_idle();
    for (int page = first; page < first + pages; page++)
      void'(send(page % 2, key, va_of(region, 18'(page)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_idle();
  endtask

  // idle sweep: a busy leaf stays, an idle one is reclaimed, and its reuse by another key leaks nothing
  task automatic test_sweep();
    logic [23:0] key_a = key_of(11, 15'h00b1);
    logic [23:0] key_b = key_of(12, 15'h00c2);
    logic [63:0] busy_slot = slot_address(top_base_of(11), va_of(1, 18'd256));
    logic [63:0] idle_slot = slot_address(top_base_of(11), va_of(9, 0));
    longint phase_start;
    longint phase_end;
    longint stopped;
    int busy_reads;

    watchdog_cycles = 20000;
    start_block(8, 200, 2);
    setup_key(11, 15'h00b1, 12'h0b1);
    setup_key(12, 15'h00c2, 12'h0c2);
    map_region(11, 18'd1, 7);
    map_region(11, 18'd9, 8);
    map_region(12, 18'd4, 9);
    // the busy region uses other bank sets (va[22:15]) than the idle one and key B's
    for (int page = 0; page < 32; page++) begin
      set_pte(7, 18'(256 + page), pfn_for(7, 18'(256 + page), 1), 1'b1, 1'b1);
      set_pte(8, 18'(page), pfn_for(8, 18'(page), 1), 1'b1, 1'b1);
      set_pte(9, 18'(page), pfn_for(9, 18'(page), 1), 1'b1, 1'b1);
    end
    wait_cycles(2);
    model.epoch = cycle;

    touch_region(key_a, 18'd1, 256, 32);
    touch_region(key_a, 18'd9, 0, 32);

    // region 1 hits for eight sweep periods while region 9 stays idle
    phase_start = cycle;
    for (int i = 0; i < 1100; i++)
      void'(send(i % 2, key_a, va_of(1, 18'(256 + i % 32)), 16'd8, 3'd0, 2, allow(STATUS_OK)));
    wait_idle();
    phase_end = cycle;
    busy_reads = host.reads_of({busy_slot[63:5], 5'd0}, phase_start, phase_end);
    for (int group = 0; group < 4; group++)
      busy_reads += host.reads_of(pte_address(leaf_base_of(7), va_of(0, 18'(256 + group * 8))), phase_start, phase_end);
    $display("busy leaf: %0d table reads during %0d cycles of hits with a sweep period of 200", busy_reads,
             phase_end - phase_start);
    if (busy_reads != 0)
      fail("a leaf in use was reclaimed by the idle sweep");

    // key B takes a leaf, likely the one freed, for pages at the same offsets
    touch_region(key_b, 18'd4, 0, 32);
    touch_region(key_a, 18'd9, 0, 32);
    if (host.reads_of({idle_slot[63:5], 5'd0}, phase_start, cycle) == 0)
      fail("the idle leaf of region 9 was not reclaimed: no new slot read");
    else
      $display("idle leaf reclaimed: region 9 slot read again");
    touch_region(key_b, 18'd4, 0, 32);

    // a stopped sweep reclaims nothing
    ring_write(REG_SWEEP_PERIOD, 32'd0);
    stopped = cycle;
    wait_cycles(1500);
    touch_region(key_a, 18'd9, 0, 32);
    if (host.reads_of({idle_slot[63:5], 5'd0}, stopped, cycle) != 0)
      fail("a leaf was reclaimed with the sweep stopped");

  endtask

  // statuses and their order, misses on both ports in one cycle, commands, registers, event queue
  task automatic expect_status(bit port, logic [23:0] key, logic [63:0] va, logic [15:0] len, logic [2:0] access,
                               logic [2:0] status, string what);
    request_t result;
    translate(port, key, va, len, access, allow(status), result);
    if (result.status != status)
      $display("  %s: %s, expected %s", what, status_name(result.status), status_name(status));
  endtask

  task automatic test_basics();
    logic [23:0] key = key_of(20, 15'h0140);
    logic [23:0] invalid_key = key_of(21, 15'h0151);
    logic [23:0] reader = key_of(22, 15'h0162);
    logic [31:0] value;
    key_context_t setting;
    request_t result;
    int unsigned rx_number;
    int unsigned tx_number;
    request_t rx_result;
    request_t tx_result;
    longint start;
    logic [63:0] address;
    int events_before;
    logic [7:0] tags [6];

    watchdog_cycles = 30000;
    start_block(4);

    // registers
    ring_read(REG_STATUS, value);
    if (value[1:0] != 2'd0 || value[15:8] != 8'd0)
      fail($sformatf("status %h when idle", value));
    ring_write(REG_SWEEP_PERIOD, 32'h1234_5678);
    ring_expect(REG_SWEEP_PERIOD, 32'h1234_5678, "sweep_period");
    ring_write(REG_SWEEP_PERIOD, 32'd0);
    ring_read(REG_IDLE_LIMIT, value);
    if (value[7:0] != 8'd4)
      fail($sformatf("idle_limit %h, expected 4", value[7:0]));
    ring_write(REG_IDLE_LIMIT, 32'h0000_0009);
    ring_read(REG_IDLE_LIMIT, value);
    if (value[7:0] != 8'd9)
      fail($sformatf("idle_limit %h, expected 9", value[7:0]));
    ring_read(REG_EVENT_BASE_LO, value);
    if (value[31:5] != EVENT_QUEUE_BASE[31:5])
      fail($sformatf("event_base_lo %h", value));
    ring_read(REG_EVENT_BASE_HI, value);
    if (value[19:0] != EVENT_QUEUE_BASE[51:32])
      fail($sformatf("event_base_hi %h", value));
    ring_read(REG_EVENT_LOG2, value);
    if (value[4:0] != 5'd4)
      fail($sformatf("event_log2 %h", value));
    ring_write(REG_ID, 32'h0);
    ring_expect(REG_ID, BLOCK_ID, "id after a write");
    ring_write(REG_EVENT_HEAD, 32'h55);
    ring_expect(REG_EVENT_HEAD, 32'd0, "event_head after a write");
    ring_write(REG_STATUS, 32'hffff_ffff);
    ring_write(16'h0100, 32'hdead_beef);
    ring_expect(16'h0100, 32'd0, "unused address 0x100");
    ring_expect(16'h0009, 32'd0, "unused address 0x9");
    ring_expect(16'h0015, 32'd0, "unused address 0x15");
    ring_expect(16'hffff, 32'd0, "unused address 0xffff");
    ring_write(REG_EVENT_TAIL, 32'd0);
    ring_expect(REG_EVENT_TAIL, 32'd0, "event_tail");

    // keys: key 20 limited to regions 1 to 11, key 21 not valid, key 22 read-only
    setting = make_context(15'h0140, 12'h014, top_base_of(20), 27'h200, 27'h17ff, 5'h1f, 1'b1);
    write_key(20, setting);
    write_key(21, make_context(15'h0151, 12'h015, top_base_of(21), '0, '1, 5'h1f, 1'b0));
    write_key(22, make_context(15'h0162, 12'h016, top_base_of(22), '0, '1, 5'b00101, 1'b1));
    ring_write(REG_KEY_COMMAND, 32'h4000_0000 | 32'd20);
    for (int word = 0; word < 4; word++) begin
      ring_read(REG_KEY_DATA0 + 16'(word), value);
      if (value != setting[32*word +: 32])
        fail($sformatf("key context 20 word %0d reads %h, written %h", word, value, setting[32*word +: 32]));
    end
    ring_expect(REG_KEY_COMMAND, 32'd20, "key_command");

    map_region(20, 18'd1, 14);
    map_region(20, 18'd3, 17);
    map_region(20, 18'd5, 16);
    map_region(22, 18'd1, 15);
    for (int page = 0; page < 64; page++) begin
      set_pte(14, 18'(page), pfn_for(14, 18'(page), 1), !(page >= 8 && page < 16), !(page >= 16 && page < 24) && !(page >= 40 && page < 56));
      set_pte(15, 18'(page), pfn_for(15, 18'(page), 1), 1'b1, 1'b1);
      set_pte(16, 18'(page), pfn_for(16, 18'(page), 1), 1'b1, page != 17);
      set_pte(17, 18'(page), pfn_for(17, 18'(page), 1), 1'b1, 1'b1);
    end
    host.mark_error(pte_address(leaf_base_of(16), va_of(0, 0)));
    host.mark_error(pte_address(leaf_base_of(16), va_of(0, 0)) + 64'd32);
    host.mark_error(pte_address(leaf_base_of(16), va_of(0, 16)));
    host.mark_error(pte_address(leaf_base_of(16), va_of(0, 16)) + 64'd32);
    address = slot_address(top_base_of(20), va_of(9, 0));
    host.mark_error({address[63:5], 5'd0});
    wait_cycles(2);
    model.epoch = cycle;

    // each status, and the order of the checks
    expect_status(0, key, va_of(1, 0, 12'h123), 16'd8, 3'd1, STATUS_OK, "present page");
    expect_status(1, invalid_key, va_of(1, 0), 16'd8, 3'd0, STATUS_KEY, "key not valid");
    expect_status(0, {15'h0141, 9'd20}, va_of(1, 0), 16'd8, 3'd0, STATUS_KEY, "key tag differs");
    expect_status(1, invalid_key, 64'hffff_0000_0000_0000, 16'd8, 3'd7, STATUS_KEY, "key error before bounds");
    expect_status(0, key, 64'h0001_0000_4000_0000, 16'd8, 3'd0, STATUS_BOUNDS, "va[63:48] set");
    expect_status(1, key, va_of(0, 18'h3ffff), 16'd8, 3'd0, STATUS_BOUNDS, "below base");
    expect_status(0, key, va_of(12, 0), 16'd8, 3'd0, STATUS_BOUNDS, "above limit");
    expect_status(1, key, va_of(1, 1, 12'd4000), 16'd97, 3'd0, STATUS_BOUNDS, "crosses a page");
    expect_status(0, key, va_of(1, 1, 12'd4000), 16'd96, 3'd0, STATUS_OK, "ends at the page end");
    expect_status(1, key, va_of(1, 1, 12'd4095), 16'd0, 3'd0, STATUS_OK, "length zero");
    expect_status(0, key, va_of(1, 1, 12'd4095), 16'd1, 3'd0, STATUS_OK, "last byte");
    expect_status(1, key, va_of(1, 1, 12'd4095), 16'd2, 3'd0, STATUS_BOUNDS, "two bytes from the last");
    expect_status(0, key, va_of(1, 1, 12'd0), 16'hffff, 3'd0, STATUS_BOUNDS, "longest length");
    expect_status(1, key, va_of(1, 1, 12'd4095), 16'hf002, 3'd0, STATUS_BOUNDS, "end beyond 16 bits");
    expect_status(1, key, va_of(12, 0), 16'd8, 3'd6, STATUS_BOUNDS, "bounds before access");
    for (int access = 5; access < 8; access++)
      expect_status(access % 2, key, va_of(1, 2), 16'd8, 3'(access), STATUS_ACCESS, "reserved access");
    for (int access = 0; access < 5; access++)
      expect_status(access % 2, reader, va_of(1, 3), 16'd8, 3'(access), writes_page(3'(access)) ? STATUS_ACCESS : STATUS_OK,
                    "read-only key");
    expect_status(0, key, va_of(5, 1), 16'd8, 3'd0, STATUS_BUS, "PTE group read error");
    expect_status(1, key, va_of(5, 17), 16'd8, 3'd0, STATUS_BUS, "error before absent PTE");
    expect_status(0, key, va_of(5, 9), 16'd8, 3'd0, STATUS_OK, "next group");
    expect_status(1, key, va_of(9, 1), 16'd8, 3'd0, STATUS_BUS, "slot read error");
    expect_status(0, key, va_of(1, 16), 16'd8, 3'd1, STATUS_FAULT, "absent PTE");
    expect_status(1, key, va_of(2, 5), 16'd8, 3'd0, STATUS_FAULT, "absent slot");
    for (int access = 0; access < 5; access++)
      expect_status(access % 2, key, va_of(1, 9, 12'h0f0), 16'd16, 3'(access),
                    writes_page(3'(access)) ? STATUS_ACCESS : STATUS_OK, "read-only page");
    wait_events(2);
    if (model.events.size() != 2)
      fail($sformatf("%0d events for one absent page and one absent region", model.events.size()));
    else if (model.events[0].kind + model.events[1].kind != 8'd3)
      fail("fault events not one of each type");

    // one miss caches every present PTE of its group, so the other seven pages hit with no read
    start = cycle;
    expect_status(0, key, va_of(1, 58), 16'd8, 3'd0, STATUS_OK, "first page of a group");
    for (int page = 56; page < 64; page++)
      void'(send(page % 2, key, va_of(1, 18'(page)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_idle();
    address = pte_address(leaf_base_of(14), va_of(1, 56));
    if (host.reads_of({address[63:6], 6'd0}, start, cycle) != 1)
      fail($sformatf("%0d reads of one PTE group for eight pages of it", host.reads_of({address[63:6], 6'd0}, start, cycle)));

    // both ports miss one page in the same cycle: present page, absent page, new region
    for (int round = 0; round < 3; round++) begin
      logic [63:0] va = round == 0 ? va_of(1, 33) : round == 1 ? va_of(1, 41) : va_of(3, 2);
      logic [63:0] group = pte_address(leaf_base_of(round == 2 ? 17 : 14), va);
      logic [63:0] slot = slot_address(top_base_of(20), va);
      events_before = model.events.size();
      start = cycle;
      rx_number = send(0, key, va, 16'd8, 3'd1);
      tx_number = send(1, key, va, 16'd8, 3'd0);
      wait_result(0, rx_number, rx_result);
      wait_result(1, tx_number, tx_result);
      wait_cycles(300);
      if (rx_result.accepted != tx_result.accepted)
        $display("  note: the two requests were accepted at %0d and %0d", rx_result.accepted, tx_result.accepted);
      if (host.reads_of({group[63:6], 6'd0}, start, cycle) != 1)
        fail($sformatf("both ports missing va %h: %0d PTE group reads", va, host.reads_of({group[63:6], 6'd0}, start, cycle)));
      if (round == 2 && host.reads_of({slot[63:5], 5'd0}, start, cycle) != 1)
        fail($sformatf("both ports missing a new region: %0d slot reads", host.reads_of({slot[63:5], 5'd0}, start, cycle)));
      if (model.events.size() - events_before != (round == 1 ? 1 : 0))
        fail($sformatf("both ports missing va %h: %0d events", va, model.events.size() - events_before));
    end
    $display("same-cycle misses of both ports: one fetch each, one event for the absent page");

    // commands: no-operations, two invalidations in a row, a resume in between
    set_pte(14, 18'd16, pfn_for(14, 18'd16, 2), 1'b1, 1'b1);
    wait_cycles(2);
    tags[0] = no_operation(4'd0);
    tags[1] = invalidate(key, page_number(1, 0), page_number(1, 63));
    tags[2] = resume(key, page_number(1, 16), 1'b0);
    tags[3] = invalidate(key, 36'd0, '1);
    tags[4] = no_operation(4'd3);
    tags[5] = no_operation(4'd15);
    wait_commands();

    // short ranges that run from the last group of an odd region into the next region, whose leaves are cached
    void'(send(0, key, va_of(1, 18'd1), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    void'(send(1, key, va_of(3, 18'd1), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_idle();
    void'(invalidate(key, page_number(1, 18'h3fff8), page_number(2, 18'd7)));
    void'(invalidate(key, page_number(3, 18'h3fff0), page_number(4, 18'h0000f)));
    wait_commands(3000);
    serve_events();
    wait_commands();
    $display("commands: %0d completions checked for tags, order and timing", model.completions);

    // a 2-entry event queue: faults beyond it wait for the tail
    advance_tail();
    ring_write(REG_EVENT_LOG2, 32'd1);
    host.b_error_percent = 100;
    events_before = model.events.size();
    for (int page = 48; page < 54; page++)
      void'(send(page % 2, key, va_of(1, 18'(page)), 16'd8, 3'd0, page - 48, allow(STATUS_FAULT)));
    wait_idle();
    wait_cycles(400);
    if (model.events.size() - events_before != 2)
      fail($sformatf("%0d events posted into a 2-entry queue with the tail not moved", model.events.size() - events_before));
    for (int round = 0; round < 3; round++) begin
      advance_tail();
      wait_cycles(300);
    end
    if (model.events.size() - events_before != 6)
      fail($sformatf("%0d of 6 events posted after the tail moved", model.events.size() - events_before));
    ring_expect(REG_EVENT_HEAD, model.expected_head, "event_head");
    host.b_error_percent = 0;
    advance_tail();

    // a key context rewritten while requests use it
    for (int i = 0; i < 300; i++)
      void'(send(0, key, va_of(1, 18'(i % 8)), 16'd8, 3'd1, 1));
    write_key(20, make_context(15'h0140, 12'h014, top_base_of(20), 27'h200, 27'h17ff, 5'b00101, 1'b1));
    wait_idle();
    expect_status(0, key, va_of(1, 0), 16'd8, 3'd1, STATUS_ACCESS, "write after rights withdrawn");
    write_key(20, setting);
    expect_status(0, key, va_of(1, 0), 16'd8, 3'd1, STATUS_OK, "write after rights restored");

    // non-default registers, then both resets bring back every reset value
    wait_idle();
    wait_commands();
    ring_write(REG_IDLE_LIMIT, 32'h0000_00a5);
    ring_write(REG_SWEEP_PERIOD, 32'h0010_0000);
    ring_write(REG_EVENT_TAIL, 32'h0000_0031);
    ring_write(REG_KEY_DATA0 + 16'd2, 32'h1357_9bdf);
    ring_write(REG_KEY_COMMAND, 32'd77);
    ring_read(REG_EVENT_HEAD, value);
    if (value == 32'd0)
      fail("event_head still zero before the full reset");
    full_reset_defaults(setting);
  endtask

  task automatic full_reset_defaults(key_context_t written);
    logic [31:0] value;
    longint start;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(60);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    start = cycle;
    while (!(rx_port.ready_now && tx_port.ready_now) && cycle - start < 2000)
      @(posedge core_clk);
    ring_expect(REG_ID, BLOCK_ID, "id after both resets");
    ring_expect(REG_STATUS, 32'd0, "status after both resets");
    ring_expect(REG_SWEEP_PERIOD, 32'd0, "sweep_period after both resets");
    ring_read(REG_IDLE_LIMIT, value);
    if (value[7:0] != 8'd4)
      fail($sformatf("idle_limit %h after both resets, expected 4", value[7:0]));
    ring_read(REG_EVENT_BASE_LO, value);
    if (value[31:5] != '0)
      fail($sformatf("event_base_lo %h after both resets", value));
    ring_read(REG_EVENT_BASE_HI, value);
    if (value[19:0] != '0)
      fail($sformatf("event_base_hi %h after both resets", value));
    ring_read(REG_EVENT_LOG2, value);
    if (value[4:0] != '0)
      fail($sformatf("event_log2 %h after both resets", value));
    ring_expect(REG_EVENT_HEAD, 32'd0, "event_head after both resets");
    ring_expect(REG_EVENT_TAIL, 32'd0, "event_tail after both resets");
    for (int word = 0; word < 4; word++)
      ring_expect(REG_KEY_DATA0 + 16'(word), 32'd0, "key staging after both resets");
    ring_expect(REG_KEY_COMMAND, 32'd0, "key_command after both resets");

    // the key contexts are cleared too
    ring_write(REG_KEY_COMMAND, 32'h4000_0000 | 32'd20);
    for (int word = 0; word < 4; word++) begin
      ring_read(REG_KEY_DATA0 + 16'(word), value);
      if (value != 32'd0)
        fail($sformatf("key context 20 word %0d reads %h after both resets, was %h", word, value, written[32*word +: 32]));
    end
  endtask

  // more regions of one key than a slot-cache set holds; RETRY, then room, and invalidations still work
  function automatic logic [17:0] crowded_region(int number);
    return {10'(number), 8'h21};
  endfunction

  // A RETRY from a full set starts a reclaim, so the request is sent again every 64 cycles until it is translated.
  int slot_wait_worst = 0;

  task automatic slot_access(bit port, logic [23:0] key, logic [63:0] va, ref int retries, output bit ok);
    request_t result;
    longint first_try = cycle;
    ok = 1'b0;
    for (int attempt = 0; attempt < 40 && !ok; attempt++) begin
      translate(port, key, va, 16'd8, 3'd0, allow(STATUS_OK, STATUS_RETRY), result);
      if (result.status == STATUS_OK)
        ok = 1'b1;
      else if (result.status == STATUS_RETRY) begin
        retries++;
        wait_cycles(64);
      end else
        return;
    end
    if (!ok)
      fail($sformatf("va %h still answered %s after 40 attempts over %0d cycles", va, status_name(result.status),
                     cycle - first_try));
    else if (cycle - first_try > slot_wait_worst)
      slot_wait_worst = int'(cycle - first_try);
  endtask

  task automatic test_slot_set();
    int key_index = 13;
    logic [23:0] key = key_of(13, 15'h00d0);
    int crowded = 8;
    int spread = 400;
    int retries = 0;
    bit ok;

    watchdog_cycles = 40000;
    start_block();
    setup_key(key_index, 15'h00d0, 12'h0d0);
    for (int number = 0; number < crowded; number++) begin
      map_region(key_index, crowded_region(number), 100 + number);
      for (int page = 0; page < 4; page++)
        set_pte(100 + number, 18'(number * 8 + page), pfn_for(100 + number, 18'(number * 8 + page), 1), 1'b1, 1'b1);
    end
    for (int number = 0; number < spread; number++) begin
      map_region(key_index, 18'(18'h10000 + number), 120 + number);
      set_pte(120 + number, 18'd1, pfn_for(120 + number, 18'd1, 1), 1'b1, 1'b1);
    end
    wait_cycles(2);
    model.epoch = cycle;

    // The set index is not visible at the ports. Regions that share va[37:30] fill one set if the index is taken
    // from the low region bits; 400 further regions overflow some set of 256 for most other index functions.
    for (int number = 0; number < crowded; number++) begin
      int retries_before = retries;
      longint start = cycle;
      slot_access(number % 2, key, va_of(crowded_region(number), 18'(number * 8 + 1)), retries, ok);
      $display("region %h: %0d RETRY answers, %s after %0d cycles", crowded_region(number), retries - retries_before,
               ok ? "translated" : "given up", cycle - start);

      // A region may get the leaf of a victim. The pages that earlier regions cached are absent in its own table,
      // so a hit on one of them would be a translation that the reclaim left behind.
      for (int earlier = 0; earlier < number; earlier++) begin
        void'(send(earlier % 2, key, va_of(crowded_region(number), 18'(earlier * 8 + 1)), 16'd8, 3'd0, 0,
                   allow(STATUS_FAULT, STATUS_RETRY)));
        wait_idle();
      end
      wait_cycles(100);
      drain_events();
    end
    $display("%0d regions sharing va[37:30]: %0d RETRY answers", crowded, retries);
    if (retries == 0) begin
      for (int number = 0; number < spread; number += 16) begin
        int unsigned numbers [16];
        for (int step = 0; step < 16; step++)
          numbers[step] = send(step % 2, key, va_of(18'(18'h10000 + number + step), 18'd1), 16'd8, 3'd0, 0,
                               allow(STATUS_OK, STATUS_RETRY));
        wait_idle();
        for (int step = 0; step < 16; step++) begin
          request_t result = (step % 2) ? tx_port.result(numbers[step]) : rx_port.result(numbers[step]);
          if (result.status == STATUS_RETRY) begin
            retries++;
            slot_access(step % 2, key, va_of(18'(18'h10000 + number + step), 18'd1), retries, ok);
          end
        end
      end
      $display("%0d further regions: %0d RETRY answers in all", spread, retries);
    end
    if (retries == 0)
      fail("no slot-cache set overflowed, so the case was not exercised");

    // every crowded region once more, then new PTEs and one-page invalidations
    for (int number = 0; number < crowded; number++)
      slot_access(number % 2, key, va_of(crowded_region(number), 18'(number * 8 + 2)), retries, ok);
    for (int number = 0; number < crowded; number++) begin
      set_pte(100 + number, 18'(number * 8 + 1), pfn_for(100 + number, 18'(number * 8 + 1), 2), 1'b1, 1'b1);
      set_pte(100 + number, 18'(number * 8 + 2), pfn_for(100 + number, 18'(number * 8 + 2), 2), 1'b1, 1'b1);
    end
    wait_cycles(2);
    for (int number = 0; number < crowded; number++) begin
      void'(invalidate(key, page_number(crowded_region(number), 18'(number * 8 + 1)),
                       page_number(crowded_region(number), 18'(number * 8 + 2))));
    end
    wait_commands();
    for (int number = 0; number < crowded; number++) begin
      slot_access(number % 2, key, va_of(crowded_region(number), 18'(number * 8 + 1)), retries, ok);
      slot_access(!(number % 2), key, va_of(crowded_region(number), 18'(number * 8 + 2)), retries, ok);
    end

    // and once more with a single invalidation of the whole key
    for (int number = 0; number < crowded; number++)
      set_pte(100 + number, 18'(number * 8 + 3), pfn_for(100 + number, 18'(number * 8 + 3), 3), 1'b1, 1'b1);
    wait_cycles(2);
    void'(invalidate(key, 36'd0, '1));
    wait_commands();
    for (int number = 0; number < crowded; number++)
      slot_access(number % 2, key, va_of(crowded_region(number), 18'(number * 8 + 3)), retries, ok);
    $display("%0d RETRY answers in all; the longest wait from the first attempt to success was %0d cycles", retries,
             slot_wait_worst);
  endtask

  // Regions of a new key take leaves one by one. All use the same page, so every fill lands in one translation-bank
  // entry, and a region that looks up the page right after a younger region has filled it sees only its own PFN.
  localparam int SPREAD_KEY = 24;
  localparam int SPREAD_REGIONS = 240;
  localparam int SPREAD_FIRST_TABLE = 150;

  task automatic many_leaves();
    logic [23:0] key = key_of(SPREAD_KEY, 15'h0180);
    logic [17:0] page = 18'd5;
    int distances [4] = '{1, 64, 63, 65};
    setup_key(SPREAD_KEY, 15'h0180, 12'h180);
    for (int region = 0; region < SPREAD_REGIONS; region++) begin
      map_region(SPREAD_KEY, 18'(region), SPREAD_FIRST_TABLE + region);
      set_pte(SPREAD_FIRST_TABLE + region, page, pfn_for(SPREAD_FIRST_TABLE + region, page, 1), 1'b1, 1'b1);
      for (int group = 1; group <= 12; group++)
        set_pte(SPREAD_FIRST_TABLE + region, 18'(group * 8 + 5), pfn_for(SPREAD_FIRST_TABLE + region, 18'(group * 8 + 5), 1),
                1'b1, 1'b1);
    end
    wait_cycles(2);
    model.epoch = cycle;
    for (int region = 0; region < SPREAD_REGIONS; region++) begin
      void'(send(region % 2, key, va_of(18'(region), page), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      wait_idle();
      foreach (distances[d])
        if (region >= distances[d])
          void'(send(d % 2, key, va_of(18'(region - distances[d]), page), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      wait_idle();
    end

    // Twelve slow misses at once on one port keep twelve tracker entries filling, each region in its own bank
    // entry, and the region that took its leaf 64 earlier then looks up the same page.
    host.read_latency_min = 20;
    host.read_latency_max = 30;
    for (int first = 64; first + 12 <= SPREAD_REGIONS; first += 12) begin
      bit port = (first / 12) % 2;
      for (int k = 0; k < 12; k++)
        void'(send(port, key, va_of(18'(first + k), 18'((k + 1) * 8 + 5)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      wait_idle();
      for (int k = 0; k < 12; k++)
        void'(send(k % 2, key, va_of(18'(first + k - 64), 18'((k + 1) * 8 + 5)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      wait_idle();
    end
    host.read_latency_min = 4;
    host.read_latency_max = 12;
    $display("%0d regions of key %0d translated, each checked against its elder neighbours", SPREAD_REGIONS, SPREAD_KEY);
  endtask

  task automatic partial_region_invalidation(int key_index, logic [23:0] key);
    logic [63:0] slot = slot_address(top_base_of(key_index), va_of(3, 0));
    logic [17:0] outside = 18'h30001;
    logic [7:0] ahead;
    logic [7:0] tag;
    longint start;
    int unsigned numbers [3];
    request_t result;
    int inside_window = 0;

    set_pte(20, outside, pfn_for(20, outside, 1), 1'b1, 1'b1);
    for (int step = 8; step <= 72; step += 8)
      set_pte(20, outside + 18'(step), pfn_for(20, outside + 18'(step), 1), 1'b1, 1'b1);
    wait_cycles(2);
    void'(send(0, key, va_of(3, 18'd12), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_idle();
    start = cycle;

    // The partial range first waits behind a sweep of an unmapped region, then is purged itself.
    ahead = invalidate(key, page_number(5, 18'd0), page_number(5, 18'h3ffff));
    tag = invalidate(key, page_number(3, 18'd0), page_number(3, 18'h2ffff));
    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        while (command_queue.size() > 0 || cmd_valid)
          @(posedge core_clk);
      else
        wait_command(ahead, 5000);
      wait_cycles(2);
      numbers[0] = send(0, key, va_of(3, outside + 18'(32 * round)), 16'd8, 3'd0, 0, allow(STATUS_OK));
      numbers[1] = send(1, key, va_of(3, outside + 18'(32 * round + 16)), 16'd8, 3'd0, 0, allow(STATUS_OK));
      numbers[2] = send(1, key, va_of(3, outside + 18'(32 * round + 8)), 16'd8, 3'd0, 0, allow(STATUS_OK));
      wait_idle();
      for (int i = 0; i < 3; i++) begin
        result = (i == 0) ? rx_port.result(numbers[i]) : tx_port.result(numbers[i]);
        if (model.invalidation_active(result.accepted))
          inside_window++;
      end
    end
    wait_command(tag, 5000);
    if (inside_window == 0)
      fail("no request reached the block while the partial-region invalidation was active");
    void'(send(0, key, va_of(3, 18'd14), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    void'(send(1, key, va_of(3, outside + 18'd24), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_idle();
    if (host.reads_of({slot[63:5], 5'd0}, start, cycle) != 0) begin
      fail($sformatf("%0d slot reads of region 3 after an invalidation that did not cover the whole region",
                     host.reads_of({slot[63:5], 5'd0}, start, cycle)));
      report_reads(start, 6);
    end
    $display("partial-region invalidation: %0d of 6 misses during it, no slot read", inside_window);
  endtask

  // A region is moved to another leaf table while its first miss still waits for the slot read. The invalidation
  // of the whole region must not leave the old slot installed.
  task automatic remap_during_slot_read(int key_index, logic [23:0] key);
    logic [63:0] slot = slot_address(top_base_of(key_index), va_of(7, 0));
    logic [7:0] tag;
    map_region(key_index, 18'd7, 21);
    host.allow_leaf(leaf_base_of(22));
    for (int page = 0; page < 8; page++) begin
      set_pte(21, 18'(page), pfn_for(21, 18'(page), 1), 1'b1, 1'b1);
      set_pte(22, 18'(page), pfn_for(22, 18'(page), 2), 1'b1, 1'b1);
    end
    wait_cycles(2);
    host.slow_address[{slot[63:5], 5'd0}] = 120;
    void'(send(1, key, va_of(7, 18'd1), 16'd8, 3'd0));
    wait_cycles(30);
    map_region(key_index, 18'd7, 22);
    wait_cycles(2);
    tag = invalidate(key, page_number(7, 18'd0), page_number(7, 18'h3ffff));
    wait_command(tag, 5000);
    wait_idle();
    host.slow_address.delete();
    for (int page = 0; page < 8; page++)
      void'(send(page % 2, key, va_of(7, 18'(page)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_idle();
  endtask

  // an older miss waiting in the range of a new invalidation, with a younger hit behind it
  task automatic test_inval_miss();
    int key_index = 14;
    logic [23:0] key = key_of(14, 15'h00e0);
    logic [17:0] hit_page = 18'(11 * 8 + 3);
    request_t first;
    request_t second;
    request_t third;

    watchdog_cycles = 60000;
    start_block();
    many_leaves();
    setup_key(key_index, 15'h00e0, 12'h0e0);
    map_region(key_index, 18'd3, 20);
    for (int page = 0; page < 320; page++)
      set_pte(20, 18'(page), pfn_for(20, 18'(page), 1), 1'b1, 1'b1);
    wait_cycles(2);
    model.epoch = cycle;
    void'(send(0, key, va_of(3, hit_page), 16'd8, 3'd0));
    void'(send(1, key, va_of(3, hit_page + 8), 16'd8, 3'd0));
    wait_idle();

    for (int variant = 0; variant < 4; variant++) begin
      logic [17:0] miss_page = 18'((20 + 4 * variant) * 8 + 2);
      logic [63:0] group = pte_address(leaf_base_of(20), va_of(3, miss_page));
      logic [7:0] tag;
      int unsigned miss_number;
      int unsigned hit_number;
      int unsigned other_number;
      int unsigned late_number;
      host.slow_address[{group[63:6], 6'd0}] = 150;
      host.slow_address[{group[63:6], 6'd0} + 64'd64] = 150;
      if (variant == 2)
        host.hold_ar = 1'b1;
      miss_number = send(0, key, va_of(3, miss_page), 16'd8, 3'd0);
      if (variant == 3)
        other_number = send(1, key, va_of(3, miss_page + 8), 16'd8, 3'd0);
      wait_cycles(8);
      hit_number = send(0, key, va_of(3, hit_page), 16'd8, 3'd0);
      if (variant == 3)
        void'(send(1, key, va_of(3, hit_page + 8), 16'd8, 3'd0));
      wait_cycles(10);
      set_pte(20, miss_page, pfn_for(20, miss_page, 2 + variant), 1'b1, 1'b1);
      if (variant == 3)
        set_pte(20, miss_page + 8, pfn_for(20, miss_page + 8, 2 + variant), 1'b1, 1'b1);
      wait_cycles(2);
      case (variant)
        1: tag = invalidate(key, page_number(3, hit_page), page_number(3, miss_page));
        3: tag = invalidate(key, page_number(3, miss_page), page_number(3, miss_page + 8));
        default: tag = invalidate(key, page_number(3, miss_page), page_number(3, miss_page));
      endcase
      // a request after the invalidation that meets the old read in flight must not take its data
      if (variant != 3) begin
        wait_cycles(4);
        late_number = send(1, key, va_of(3, miss_page), 16'd8, 3'd0);
      end
      if (variant == 2) begin
        wait_cycles(30);
        host.hold_ar = 1'b0;
      end
      wait_result(0, miss_number, first, 3000);
      if (variant != 3)
        wait_result(1, late_number, third, 3000);
      wait_result(0, hit_number, second, 3000);
      if (variant == 3)
        wait_result(1, other_number, third, 3000);
      wait_command(tag, 3000);
      wait_idle();
      $display("variant %0d: miss accepted at %0d answered %s at %0d, hit behind it answered at %0d, invalidation accepted at %0d and completed at %0d",
               variant, first.accepted, status_name(first.status), first.answered, second.answered,
               model.commands[model.commands.size() - 1].accepted, model.commands[model.commands.size() - 1].done);
      void'(send(0, key, va_of(3, miss_page), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      void'(send(1, key, va_of(3, miss_page), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      wait_idle();
      host.slow_address.delete();
    end

    // An invalidation that stops short of the region's end keeps the region's slot-cache way, so misses outside
    // its range during it, and any miss in the region after it, need no slot read.
    partial_region_invalidation(key_index, key);
    remap_during_slot_read(key_index, key);
  endtask

  // random mixed traffic, commands and configuration changes
  function automatic void random_request(bit port);
    int choice = random_below(100);
    logic [23:0] key;
    logic [17:0] region;
    logic [17:0] page = 18'(chance(6) ? 64 + random_below(64) : random_below(64));
    logic [15:0] len = 16'(random_below(512));
    logic [11:0] offset = 12'(random_below(4096 - int'(len)));
    logic [2:0] access = 3'(random_below(5));
    logic [63:0] va;
    if (choice < 45) begin
      key = key_of(30, 15'h01e0);
      region = chance(70) ? 18'd1 : 18'd2;
    end else if (choice < 70) begin
      key = key_of(31, 15'h01f1);
      region = 18'd0;
    end else begin
      key = key_of(32, 15'h0200);
      region = 18'd3;
    end
    if (chance(3))
      key[23:9] = key[23:9] ^ 15'h0040;
    if (chance(3))
      access = 3'(5 + random_below(3));
    if (chance(3))
      offset = 12'(4096 - random_below(int'(len) + 1));
    va = va_of(region, page, offset);
    if (chance(2))
      va[63:48] = 16'(1 + random_below(100));
    if (chance(1))
      va = va_of(18'(4 + random_below(2)), page, offset);
    void'(send(port, key, va, len, access, random_below(8)));
  endfunction

  task automatic random_action();
    int choice = random_below(12);
    logic [17:0] page = 18'(random_below(64));
    logic [17:0] group = 18'(random_below(8) * 8);
    bit first_key = chance(60);
    logic [23:0] key = first_key ? key_of(30, 15'h01e0) : key_of(32, 15'h0200);
    int leaf = first_key ? 60 : 63;
    logic [17:0] region = first_key ? 18'd1 : 18'd3;
    longint unsigned region_two = {37'd0, 9'd30, 18'd2};
    case (choice)
      0, 1: begin
        set_pte(leaf, page, pfn_for(leaf, page, 300 + random_below(3000)), chance(60), chance(80));
        wait_cycles(2);
        void'(invalidate(key, page_number(region, page), page_number(region, page)));
      end
      2: begin
        for (int slot = 0; slot < 8; slot++)
          set_pte(leaf, group + 18'(slot), pfn_for(leaf, group + 18'(slot), 300 + random_below(3000)), chance(60), chance(80));
        wait_cycles(2);
        void'(invalidate(key, page_number(region, group), page_number(region, group + 7)));
      end
      3, 4:
        serve_events();
      5: begin
        if (leaf_now(30, 18'd2) >= 0)
          map_region(30, 18'd2, leaf_now(30, 18'd2), 1'b0);
        else begin
          map_region(30, 18'd2, standby_leaf[region_two]);
          standby_leaf[region_two] = standby_leaf[region_two] == 64 ? 65 : 64;
        end
        wait_cycles(2);
        void'(invalidate(key_of(30, 15'h01e0), page_number(2, 18'd0), page_number(2, 18'h3ffff)));
      end
      6:
        void'(no_operation(4'(chance(50) ? 0 : 3 + random_below(13))));
      7:
        if (chance(15))
          void'(invalidate(key, 36'd0, '1));
        else
          void'(invalidate(key, page_number(region, group), page_number(region, group + 18'(random_below(40)))));
      8:
        write_key(32, make_context(15'h0200, 12'h200, top_base_of(32), '0, '1, chance(50) ? 5'h1f : 5'b00101, 1'b1));
      9:
        advance_tail();
      default: begin
        void'(resume(key, page_number(region, page), 1'b0));
      end
    endcase
  endtask

  // Each round reseeds every source of randomness, so that one run covers seed and seed + 1.
  task automatic random_round(int round_number, longint unsigned round_seed);
    int requests = 1000;
    longint last_tail = 0;
    int unsigned rx_first;
    int unsigned tx_first;

    random_state = 64'h1234_5678_9abc_def1 ^ (64'(round_seed) * 64'h9e37_79b9_7f4a_7c15);
    host.seed(64'(round_seed) + 64'd17);
    rx_port.seed(64'(round_seed));
    tx_port.seed(64'(round_seed));
    for (int leaf = 60; leaf < 66; leaf++)
      for (int page = 0; page < 64; page++)
        set_pte(leaf, 18'(page), pfn_for(leaf, 18'(page), 1 + round_number), chance(60), chance(80));
    wait_cycles(2);
    if (round_number == 0)
      model.epoch = cycle;
    else begin
      void'(invalidate(key_of(30, 15'h01e0), 36'd0, '1));
      void'(invalidate(key_of(31, 15'h01f1), 36'd0, '1));
      void'(invalidate(key_of(32, 15'h0200), 36'd0, '1));
      wait_commands();
    end

    // one page per group of every mapped region first
    rx_first = rx_port.serial;
    tx_first = tx_port.serial;
    for (int group = 0; group < 8; group++) begin
      void'(send(0, key_of(30, 15'h01e0), va_of(1, 18'(group * 8)), 16'd4, 3'd0));
      void'(send(1, key_of(30, 15'h01e0), va_of(2, 18'(group * 8 + 1)), 16'd4, 3'd0));
      void'(send(0, key_of(31, 15'h01f1), va_of(0, 18'(group * 8 + 2)), 16'd4, 3'd0));
      void'(send(1, key_of(32, 15'h0200), va_of(3, 18'(group * 8 + 3)), 16'd4, 3'd0));
    end
    settle_retries(rx_first, tx_first);
    drain_events();

    // even seeds keep rsp_ready high, so that the latency bound covers the hits among random traffic
    rx_port.ready_percent = round_seed % 2 ? 85 : 100;
    tx_port.ready_percent = round_seed % 2 ? 85 : 100;
    for (int i = 0; i < requests; i++) begin
      random_request(0);
      random_request(1);
    end
    while (!(rx_port.idle() && tx_port.idle())) begin
      wait_cycles(20 + random_below(60));
      random_action();
      drain_events();
      if (cycle - last_tail > 800) begin
        advance_tail();
        last_tail = cycle;
      end
    end

    rx_port.ready_percent = 100;
    tx_port.ready_percent = 100;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(200);
      serve_events();
      wait_commands();
      advance_tail();
    end
    void'(invalidate(key_of(30, 15'h01e0), 36'd0, '1));
    void'(invalidate(key_of(31, 15'h01f1), 36'd0, '1));
    void'(invalidate(key_of(32, 15'h0200), 36'd0, '1));
    wait_commands();
    for (int page = 0; page < 64; page++) begin
      void'(send(0, key_of(30, 15'h01e0), va_of(1, 18'(page)), 16'd4, 3'd0));
      void'(send(1, key_of(31, 15'h01f1), va_of(0, 18'(page)), 16'd4, 3'd0));
      void'(send(page % 2, key_of(32, 15'h0200), va_of(3, 18'(page)), 16'd4, 3'd2));
    end
    wait_idle();
    wait_cycles(300);
    serve_events();
    wait_commands();
    expect_idle_status();
  endtask

  task automatic test_random();
    int rounds = 2;

    void'($value$plusargs("rounds=%d", rounds));
    watchdog_cycles = 40000 * rounds;
    start_block(5);
    setup_key(30, 15'h01e0, 12'h1e0);
    write_key(31, make_context(15'h01f1, 12'h1f1, top_base_of(31), '0, 27'h7ff, 5'b00101, 1'b1));
    setup_key(32, 15'h0200, 12'h200);
    map_region(30, 18'd1, 60);
    map_region(30, 18'd2, 61);
    map_region(31, 18'd0, 62);
    map_region(32, 18'd3, 63);
    standby_leaf[{37'd0, 9'd30, 18'd2}] = 64;
    host.allow_leaf(leaf_base_of(64));
    host.allow_leaf(leaf_base_of(65));
    host.mark_error(pte_address(leaf_base_of(63), va_of(0, 18'd56)));
    host.mark_error(pte_address(leaf_base_of(63), va_of(0, 18'd56)) + 64'd32);
    host.read_latency_min = 2;
    host.read_latency_max = 40;
    host.ar_ready_percent = 85;
    host.aw_ready_percent = 90;
    host.w_ready_percent = 90;
    host.r_gap_percent = 10;
    host.b_latency_min = 1;
    host.b_latency_max = 20;
    for (int round = 0; round < rounds; round++)
      random_round(round, seed + longint'(round));
  endtask

  // protocol cases: one region, leaf table and set of banks (va[22:15]) per case
  localparam int PROTOCOL_KEY = 40;
  localparam logic [14:0] PROTOCOL_TAG = 15'h0280;

  function automatic logic [23:0] protocol_key();
    return key_of(PROTOCOL_KEY, PROTOCOL_TAG);
  endfunction

  function automatic logic [17:0] case_region(int number);
    return 18'(4 * number);
  endfunction

  function automatic int case_leaf(int number);
    return 70 + number;
  endfunction

  // first page of the case's PTE groups, so that no two cases share a bank entry
  function automatic logic [17:0] case_page(int number, int group, int slot = 0);
    return 18'((16 * number + group) * 8 + slot);
  endfunction

  function automatic logic [63:0] group_address(int leaf, logic [17:0] page);
    logic [63:0] address = pte_address(leaf_base_of(leaf), va_of('0, page));
    return {address[63:6], 6'd0};
  endfunction

  function automatic logic [63:0] slot_beat(int key_index, logic [17:0] region);
    logic [63:0] address = slot_address(top_base_of(key_index), va_of(region, '0));
    return {address[63:5], 5'd0};
  endfunction

  // the nth read of an address accepted at or after an edge, as an index into the host's log
  function automatic int nth_read(logic [63:0] address, longint from, int nth);
    int seen = 0;
    if (!host.reads_by_address.exists(address))
      return -1;
    for (int i = 0; i < host.reads_by_address[address].size(); i++) begin
      int index = host.reads_by_address[address][i];
      if (host.read_log[index].accepted >= from) begin
        if (seen == nth)
          return index;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int beats_sent(logic [63:0] address);
    foreach (host.reads[i])
      if (host.reads[i].address == address)
        return host.reads[i].sent;
    return -1;
  endfunction

  function automatic longint accepted_at(logic [7:0] tag);
    for (int i = model.commands.size() - 1; i >= 0; i--)
      if (model.commands[i].tag == tag)
        return model.commands[i].accepted;
    return -1;
  endfunction

  function automatic longint done_at(logic [7:0] tag);
    for (int i = model.commands.size() - 1; i >= 0; i--)
      if (model.commands[i].tag == tag)
        return model.commands[i].done;
    return -1;
  endfunction

  int protocol_failures [string];

  function automatic void case_fail(string name, string message);
    protocol_failures[name] = 1;
    fail($sformatf("%s: %s", name, message));
  endfunction

  task automatic wait_read(string name, logic [63:0] address, longint from, int count = 1, int limit = 2000);
    longint start = cycle;
    while (host.reads_of(address, from, cycle) < count && cycle - start < limit)
      @(posedge core_clk);
    if (host.reads_of(address, from, cycle) < count)
      case_fail(name, $sformatf("no read %0d of %h within %0d cycles", count, address, limit));
  endtask

  task automatic wait_accepted(string name, logic [7:0] tag);
    longint start = cycle;
    while (accepted_at(tag) < 0 && cycle - start < 2000)
      @(posedge core_clk);
    if (accepted_at(tag) < 0)
      case_fail(name, $sformatf("command tag %0d not accepted within 2000 cycles", tag));
  endtask

  function automatic void expect_pfn(string name, string what, request_t result, logic [39:0] pfn);
    if (result.status != STATUS_OK || result.pa != {pfn, result.va[11:0]})
      case_fail(name, $sformatf("%s got %s %h, expected OK with PFN %h", what, status_name(result.status), result.pa, pfn));
  endfunction

  function automatic void expect_fault(string name, string what, request_t result);
    if (result.status != STATUS_FAULT)
      case_fail(name, $sformatf("%s got %s, expected FAULT", what, status_name(result.status)));
  endfunction

  // A stale read is issued once more with the same ID after its last beat.
  function automatic void expect_read_again(string name, logic [63:0] address, longint from);
    int first = nth_read(address, from, 0);
    int second = nth_read(address, from, 1);
    if (first < 0 || second < 0)
      case_fail(name, $sformatf("%0d reads of %h, expected a second one after the old beats",
                                host.reads_of(address, from, cycle), address));
    else if (host.read_log[second].id != host.read_log[first].id
             || host.read_log[second].accepted <= host.read_log[first].finished)
      case_fail(name, $sformatf("second read of %h has ID %0d at %0d, the first ID %0d finished at %0d", address,
                                host.read_log[second].id, host.read_log[second].accepted, host.read_log[first].id,
                                host.read_log[first].finished));
  endfunction

  function automatic int region_events(int key_index, logic [17:0] region, int from);
    int count = 0;
    for (int i = from; i < model.events.size(); i++)
      if (model.events[i].kind == 8'd2 && model.events[i].key[8:0] == 9'(key_index) && model.events[i].va[47:30] == region)
        count++;
    return count;
  endfunction

  // a request that warms a region's leaf and one group of its translations
  task automatic warm(logic [17:0] region, logic [17:0] page);
    request_t result;
    translate(0, protocol_key(), va_of(region, page), 16'd8, 3'd0, allow(STATUS_OK), result);
  endtask

  // C1 and C2: a resume while the read of the page or the slot is still on the bus
  task automatic case_resume(bit region_fault);
    string name = region_fault ? "C2" : "C1";
    int number = region_fault ? 2 : 1;
    logic [17:0] region = case_region(number);
    int leaf = case_leaf(number);
    logic [17:0] page = case_page(number, 2);
    logic [63:0] address = region_fault ? slot_beat(PROTOCOL_KEY, region) : group_address(leaf, page);
    logic [39:0] pfn = pfn_for(leaf, page, region_fault ? 1 : 2);
    longint start;
    logic [7:0] tag;
    int unsigned rx_number;
    int unsigned tx_number;
    request_t rx_result;
    request_t tx_result;

    if (region_fault)
      map_region(PROTOCOL_KEY, region, leaf, 1'b0);
    else
      warm(region, case_page(number, 3));
    wait_cycles(2);
    start = cycle;
    host.beat_gate[address] = 0;
    rx_number = send(0, protocol_key(), va_of(region, page), 16'd8, 3'd0);
    wait_read(name, address, start);
    if (region_fault)
      map_region(PROTOCOL_KEY, region, leaf);
    else
      set_pte(leaf, page, pfn, 1'b1, 1'b1);
    wait_cycles(2);
    tag = resume(protocol_key(), page_number(region, page), region_fault);
    wait_command(tag, 2000);
    tx_number = send(1, protocol_key(), va_of(region, page, 12'h040), 16'd8, 3'd0);
    wait_cycles(30);
    host.beat_gate.delete(address);
    wait_result(0, rx_number, rx_result, 3000);
    wait_result(1, tx_number, tx_result, 3000);
    if (rx_result.status != STATUS_FAULT)
      expect_pfn(name, "rx request", rx_result, pfn);
    expect_pfn(name, "tx request after the resume", tx_result, pfn);
    expect_read_again(name, address, start);
    $display("%s: rx %s, tx %s %h, %0d reads of %h", name, status_name(rx_result.status), status_name(tx_result.status),
             tx_result.pa, host.reads_of(address, start, cycle), address);
  endtask

  // C3: a one-page invalidation lands between the two beats of a group
  task automatic case_split_group(int variant);
    string name = "C3";
    int number = 3;
    logic [17:0] region = case_region(number);
    int leaf = case_leaf(number);
    logic [17:0] first = case_page(number, 2 + 2 * variant);
    logic [17:0] changed = first + 18'd5;
    logic [63:0] address = group_address(leaf, first);
    logic [7:0] tag;
    longint start;
    longint released;
    int unsigned rx_number;
    request_t rx_result;
    request_t result;

    if (variant == 0)
      warm(region, case_page(number, 1));
    start = cycle;
    host.beat_gate[address] = 1;
    rx_number = send(0, protocol_key(), va_of(region, first), 16'd8, 3'd0);
    while (beats_sent(address) < 1 && cycle - start < 2000)
      @(posedge core_clk);
    set_pte(leaf, changed, pfn_for(leaf, changed, 2), 1'b1, 1'b1);
    wait_cycles(2);
    tag = invalidate(protocol_key(), page_number(region, changed), page_number(region, changed));
    wait_accepted(name, tag);
    if (variant == 1)
      wait_cycles(40);
    released = cycle;
    host.beat_gate.delete(address);
    wait_result(0, rx_number, rx_result, 3000);
    wait_command(tag, 3000);
    translate(1, protocol_key(), va_of(region, changed), 16'd8, 3'd0, ALLOW_ANY, result);
    expect_pfn(name, "rx request to the first page", rx_result, pfn_for(leaf, first, 1));
    expect_pfn(name, "request to the changed page after the completion", result, pfn_for(leaf, changed, 2));
    $display("%s: beat 1 released %0d cycles after A, rx %s, changed page %s %h", name, released - accepted_at(tag),
             status_name(rx_result.status), status_name(result.status), result.pa);
  endtask

  // C4: the slot is cleared and the region invalidated while a group read is on the bus
  task automatic case_slot_cleared();
    string name = "C4";
    int number = 4;
    logic [17:0] region = case_region(number);
    int leaf = case_leaf(number);
    logic [17:0] page = case_page(number, 2, 1);
    logic [63:0] address = group_address(leaf, page);
    logic [63:0] slot = slot_beat(PROTOCOL_KEY, region);
    logic [7:0] tag;
    longint start;
    int events_before;
    int first;
    int unsigned rx_number;
    int unsigned tx_number;
    request_t rx_result;
    request_t tx_result;
    request_t result;

    warm(region, case_page(number, 3));
    events_before = model.events.size();
    start = cycle;
    host.beat_gate[address] = 0;
    rx_number = send(0, protocol_key(), va_of(region, page), 16'd8, 3'd0);
    wait_read(name, address, start);
    map_region(PROTOCOL_KEY, region, leaf, 1'b0);
    wait_cycles(2);
    tag = invalidate(protocol_key(), page_number(region, 18'd0), page_number(region, 18'h3ffff));
    wait_accepted(name, tag);
    tx_number = send(1, protocol_key(), va_of(region, page), 16'd8, 3'd0);
    wait_cycles(30);
    host.beat_gate.delete(address);
    wait_result(0, rx_number, rx_result, 3000);
    wait_result(1, tx_number, tx_result, 3000);
    wait_command(tag, 3000);
    expect_fault(name, "tx request accepted after A", tx_result);
    first = nth_read(address, start, 0);
    if (first < 0 || host.reads_of(slot, host.read_log[first].finished + 1, cycle) == 0)
      case_fail(name, "no slot read after the old group's beats");
    if (nth_read(address, start, 1) >= 0)
      case_fail(name, "the group was read again through the old leaf context");
    for (int group = 4; group < 7; group++) begin
      translate(group % 2, protocol_key(), va_of(region, case_page(number, group, 3)), 16'd8, 3'd0, ALLOW_ANY, result);
      expect_fault(name, "request after the completion", result);
    end
    wait_cycles(300);
    if (region_events(PROTOCOL_KEY, region, events_before) != 1)
      case_fail(name, $sformatf("%0d region fault events, expected 1", region_events(PROTOCOL_KEY, region, events_before)));
    $display("%s: rx %s, tx %s, %0d slot reads, %0d region events", name, status_name(rx_result.status),
             status_name(tx_result.status), host.reads_of(slot, start, cycle), region_events(PROTOCOL_KEY, region, events_before));
  endtask

  // C5: two slot reads of one cleared region, one stale from before A and one of I4 after it
  task automatic case_two_slot_reads();
    string name = "C5";
    int number = 5;
    logic [17:0] region = case_region(number);
    int leaf = case_leaf(number);
    logic [63:0] slot = slot_beat(PROTOCOL_KEY, region);
    logic [7:0] tag;
    longint start;
    int events_before;
    int unsigned rx_number;
    int unsigned tx_number;
    request_t rx_result;
    request_t tx_result;

    map_region(PROTOCOL_KEY, region, leaf, 1'b0);
    wait_cycles(2);
    events_before = model.events.size();
    start = cycle;
    host.beat_gate[slot] = 0;
    rx_number = send(0, protocol_key(), va_of(region, case_page(number, 2)), 16'd8, 3'd0);
    wait_read(name, slot, start);
    tag = invalidate(protocol_key(), page_number(region, 18'd0), page_number(region, 18'h3ffff));
    wait_accepted(name, tag);
    tx_number = send(1, protocol_key(), va_of(region, case_page(number, 3, 2)), 16'd8, 3'd0);
    wait_read(name, slot, start, 2, 300);
    wait_cycles(10);
    host.beat_gate.delete(slot);
    wait_result(0, rx_number, rx_result, 3000);
    wait_result(1, tx_number, tx_result, 3000);
    wait_command(tag, 3000);
    expect_fault(name, "rx request accepted before A", rx_result);
    expect_fault(name, "tx request accepted after A", tx_result);
    wait_cycles(300);
    if (region_events(PROTOCOL_KEY, region, events_before) != 1)
      case_fail(name, $sformatf("%0d region fault events, expected 1", region_events(PROTOCOL_KEY, region, events_before)));
    $display("%s: rx %s, tx %s, %0d slot reads, %0d region events", name, status_name(rx_result.status),
             status_name(tx_result.status), host.reads_of(slot, start, cycle), region_events(PROTOCOL_KEY, region, events_before));
  endtask

  // An I4 miss reads the slot afresh and installs no table base, so a region sharing its slot-cache set keeps its own.
  task automatic case_direct_base();
    string name = "I4";
    logic [17:0] neighbour = {10'd1, 8'h55};
    logic [17:0] region = {10'd2, 8'h55};
    logic [17:0] page = case_page(11, 2);
    logic [7:0] tag;
    request_t result;

    warm(neighbour, case_page(11, 0));
    warm(region, case_page(11, 1));
    map_region(PROTOCOL_KEY, region, 98);
    wait_cycles(2);
    tag = invalidate(protocol_key(), page_number(region, 18'd0), page_number(region, 18'h3ffff));
    wait_accepted(name, tag);
    wait_cycles(40);
    translate(1, protocol_key(), va_of(region, page), 16'd8, 3'd0, ALLOW_ANY, result);
    expect_pfn(name, "request during the invalidation of its region", result, pfn_for(98, page, 1));
    wait_command(tag, 3000);
    for (int group = 3; group < 5; group++) begin
      translate(0, protocol_key(), va_of(neighbour, case_page(11, group, 1)), 16'd8, 3'd0, ALLOW_ANY, result);
      expect_pfn(name, "request to the neighbouring region", result, pfn_for(96, case_page(11, group, 1), 1));
    end
    $display("%s: direct miss answered %s, neighbouring region translated from its own table", name,
             status_name(result.status));
  endtask

  // C11: the driver moves a region to another leaf table and invalidates only part of the region
  // Both tables give the page one PFN, because the reference model does not accept the old table once the page
  // has been invalidated. The host's reads show which table was used.
  task automatic case_partial_slot_change();
    string name = "C11";
    logic [17:0] region = {10'd1, 8'h60};
    logic [17:0] page = case_page(13, 2, 5);
    logic [63:0] slot = slot_beat(PROTOCOL_KEY, region);
    longint start;
    longint partial_done;
    logic [7:0] tag;
    request_t result;

    warm(region, page);
    map_region(PROTOCOL_KEY, region, 115);
    wait_cycles(2);
    start = cycle;
    tag = invalidate(protocol_key(), page_number(region, page), page_number(region, page));
    wait_command(tag, 3000);

    // the way survives a range over part of its region, so the old table still answers
    translate(0, protocol_key(), va_of(region, page), 16'd8, 3'd0, ALLOW_ANY, result);
    expect_pfn(name, "request after the invalidation of its page alone", result, pfn_for(114, page, 1));
    if (host.reads_of(slot, start, cycle) != 0)
      case_fail(name, "slot read after an invalidation over part of the region");
    if (host.reads_of(group_address(114, page), start, cycle) != 1 || host.reads_of(group_address(115, page), start, cycle) != 0)
      case_fail(name, "the miss after the partial invalidation did not read the old table");
    partial_done = cycle;
    tag = invalidate(protocol_key(), page_number(region, 18'd0), page_number(region, 18'h3ffff));
    wait_command(tag, 3000);
    translate(1, protocol_key(), va_of(region, page), 16'd8, 3'd0, ALLOW_ANY, result);
    expect_pfn(name, "request after the invalidation of the whole region", result, pfn_for(114, page, 1));
    if (host.reads_of(slot, partial_done, cycle) != 1 || host.reads_of(group_address(115, page), partial_done, cycle) != 1)
      case_fail(name, "the miss after the whole region's invalidation did not read the slot and the new table");
    $display("%s: after the partial invalidation %0d slot and %0d old-table reads, after the whole region's %0d slot and %0d new-table reads",
             name, host.reads_of(slot, start, partial_done), host.reads_of(group_address(114, page), start, partial_done),
             host.reads_of(slot, partial_done, cycle), host.reads_of(group_address(115, page), partial_done, cycle));
  endtask

  // A set whose four ways are all pending answers RETRY to a fifth region at once, from whichever entry takes the
  // miss. Slot reads held at the host keep the ways pending, and held group reads of a filler region keep the
  // entries below the next one busy.
  function automatic logic [17:0] pending_region(int half, int number);
    return {10'(number + 1), 8'h83 + 8'(half)};
  endfunction

  task automatic case_pending_set(int half);
    string name = "pending set";
    bit leaders = half[0];
    bit probe = !half[0];
    logic [17:0] filler = {10'd0, 8'h90};
    logic [63:0] gates [$];
    int unsigned probes [12];
    request_t result;

    // held faults of earlier cases would keep entries
    serve_events();
    wait_commands();
    warm(filler, case_page(12, 12));
    for (int number = 0; number < 4; number++) begin
      gates.push_back(slot_beat(PROTOCOL_KEY, pending_region(half, number)));
      host.beat_gate[gates[number]] = 0;
      void'(send(leaders, protocol_key(), va_of(pending_region(half, number), case_page(12, 14)), 16'd8, 3'd0));
      wait_read(name, gates[number], cycle - 20);
    end

    // responses leave in order, so the probes are judged once the held reads return
    for (int entry = 0; entry < 12; entry++) begin
      logic [17:0] page = case_page(12 + half, entry);
      logic [63:0] address = group_address(110, page);
      probes[entry] = send(probe, protocol_key(), va_of(pending_region(half, 4), case_page(12, 15)), 16'd8, 3'd0);
      wait_cycles(30);
      gates.push_back(address);
      host.beat_gate[address] = 0;
      void'(send(probe, protocol_key(), va_of(filler, page), 16'd8, 3'd0));
      wait_read(name, address, cycle - 20);
    end
    foreach (gates[i])
      host.beat_gate.delete(gates[i]);
    wait_idle();
    for (int entry = 0; entry < 12; entry++) begin
      result = probe ? tx_port.result(probes[entry]) : rx_port.result(probes[entry]);
      if (result.status != STATUS_RETRY)
        case_fail(name, $sformatf("a fifth region with %0d entries held got %s, expected RETRY", 4 + entry,
                                  status_name(result.status)));
    end
    $display("%s: %s port answered RETRY from every free entry while the %s port's leaders held the set",
             name, probe ? "tx" : "rx", leaders ? "tx" : "rx");
  endtask

  // C6: the old group returns after A + 2 with a hit queued behind its miss
  task automatic case_refetch(int variant);
    string name = "C6";
    int number = 6;
    logic [17:0] region = case_region(number);
    int leaf = case_leaf(number);
    logic [17:0] page = case_page(number, 2 + 2 * variant, 2);
    logic [17:0] other = case_page(number, 3 + 2 * variant, 3);
    logic [63:0] address = group_address(leaf, page);
    logic [7:0] tag;
    longint start;
    int unsigned miss_number;
    int unsigned hit_number;
    request_t miss_result;
    request_t hit_result;

    warm(region, other);
    if (variant == 1) begin
      host.read_latency_min = 100;
      host.read_latency_max = 100;
    end
    start = cycle;
    if (variant == 0)
      host.beat_gate[address] = 0;
    miss_number = send(0, protocol_key(), va_of(region, page), 16'd8, 3'd0);
    hit_number = send(0, protocol_key(), va_of(region, other), 16'd8, 3'd0, 2);
    wait_read(name, address, start);
    set_pte(leaf, page, pfn_for(leaf, page, 2), 1'b1, 1'b1);
    wait_cycles(2);
    tag = invalidate(protocol_key(), page_number(region, page), page_number(region, page));
    wait_accepted(name, tag);
    if (variant == 0) begin
      while (cycle < accepted_at(tag) + 3)
        @(posedge core_clk);
      host.beat_gate.delete(address);
    end
    wait_result(0, miss_number, miss_result, 3000);
    wait_result(0, hit_number, hit_result, 3000);
    wait_command(tag, 3000);
    host.read_latency_min = 4;
    host.read_latency_max = 12;
    expect_pfn(name, "miss", miss_result, pfn_for(leaf, page, 2));
    if (hit_result.answered <= miss_result.answered)
      case_fail(name, "the hit behind the miss was answered first");
    if (done_at(tag) <= hit_result.answered)
      case_fail(name, $sformatf("completion at %0d, before the hit's handshake at %0d", done_at(tag), hit_result.answered));
    $display("%s: %s, miss %s at %0d, hit at %0d, completion at %0d, %0d reads of the group", name,
             variant ? "all reads 100 cycles" : "old group held to A + 3", status_name(miss_result.status),
             miss_result.answered, hit_result.answered, done_at(tag), host.reads_of(address, start, cycle));
  endtask

  // C7: hits just before A with rsp_ready low past the bank pass
  task automatic case_drain(int lead);
    string name = "C7";
    int number = 7;
    logic [17:0] region = case_region(number);
    int leaf = case_leaf(number);
    logic [17:0] page = case_page(number, 2 + lead, 4);
    logic [7:0] tag;
    int unsigned numbers [4];
    request_t results [4];

    warm(region, page);
    set_pte(leaf, page, pfn_for(leaf, page, 2), 1'b1, 1'b1);
    wait_cycles(2);
    rx_port.hold_ready_low = 1'b1;
    for (int i = 0; i < 4; i++)
      numbers[i] = send(0, protocol_key(), va_of(region, page, 12'(16 * i)), 16'd8, 3'd0);
    wait_cycles(lead);
    tag = invalidate(protocol_key(), page_number(region, page), page_number(region, page));
    wait_accepted(name, tag);
    wait_cycles(200);
    rx_port.hold_ready_low = 1'b0;
    for (int i = 0; i < 4; i++)
      wait_result(0, numbers[i], results[i], 3000);
    wait_command(tag, 3000);
    for (int i = 0; i < 4; i++)
      if (done_at(tag) <= results[i].answered)
        case_fail(name, $sformatf("completion at %0d, before the handshake at %0d of a request accepted at %0d (A %0d)",
                                  done_at(tag), results[i].answered, results[i].accepted, accepted_at(tag)));
    $display("%s: A %0d, requests accepted at %0d to %0d (%s, %s), completion at %0d after the last handshake at %0d", name,
             accepted_at(tag), results[0].accepted, results[3].accepted, status_name(results[0].status),
             status_name(results[3].status), done_at(tag), results[3].answered);
  endtask

  // C8: the invalidation and a request to its page accepted at one edge
  task automatic case_same_edge();
    string name = "C8";
    int number = 8;
    logic [17:0] region = case_region(number);
    int leaf = case_leaf(number);
    bit aligned = 1'b0;

    for (int attempt = 0; attempt < 4 && !aligned; attempt++) begin
      logic [17:0] page = case_page(number, 2 + attempt, 6);
      logic [63:0] address = group_address(leaf, page);
      logic [7:0] tag;
      int unsigned rx_number;
      request_t result;
      warm(region, page);
      set_pte(leaf, page, pfn_for(leaf, page, 2), 1'b1, 1'b1);
      wait_cycles(2);
      @(posedge core_clk);
      tag = invalidate(protocol_key(), page_number(region, page), page_number(region, page));
      rx_number = send(0, protocol_key(), va_of(region, page), 16'd8, 3'd0);
      wait_result(0, rx_number, result, 3000);
      wait_command(tag, 3000);
      if (result.accepted != accepted_at(tag)) begin
        $display("%s: request accepted at %0d, invalidation at %0d, trying again", name, result.accepted, accepted_at(tag));
        continue;
      end
      aligned = 1'b1;
      expect_pfn(name, "request accepted at A", result, pfn_for(leaf, page, 2));
      if (host.reads_of(address, result.accepted, result.answered) == 0)
        case_fail(name, "no read of the group for the request accepted at A");
      $display("%s: request and invalidation accepted at %0d, %s %h", name, result.accepted, status_name(result.status),
               result.pa);
    end
    if (!aligned)
      case_fail(name, "the request and the invalidation were never accepted at one edge");
  endtask

  // C9: a group waits in the fill stations behind streams of hits while its invalidation arrives
  task automatic case_fill_race(int delay);
    string name = "C9";
    int number = 9;
    logic [17:0] region = case_region(number);
    int leaf = case_leaf(number);
    logic [17:0] page = case_page(number, 2 + delay, 1);
    logic [17:0] changed = case_page(number, 2 + delay, 6);
    logic [63:0] address = group_address(leaf, page);
    logic [7:0] tag;
    longint start;
    longint released;
    int record;
    int unsigned rx_number;
    request_t result;

    start = cycle;
    host.beat_gate[address] = 0;
    rx_number = send(0, protocol_key(), va_of(region, page), 16'd8, 3'd0);
    wait_read(name, address, start);
    set_pte(leaf, changed, pfn_for(leaf, changed, 2), 1'b1, 1'b1);
    wait_cycles(2);

    // hits on every bank from both ports
    for (int i = 0; i < 120; i++) begin
      void'(send(0, protocol_key(), va_of(region, case_page(number, 0, i % 8)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      void'(send(1, protocol_key(), va_of(region, case_page(number, 1, (i + 4) % 8)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    end
    wait_cycles(20);
    released = cycle;
    host.beat_gate.delete(address);
    wait_cycles(delay);
    tag = invalidate(protocol_key(), page_number(region, changed), page_number(region, changed));
    for (int i = 0; i < 40; i++) begin
      void'(send(i % 2, protocol_key(), va_of(region, case_page(number, i % 2, i % 8)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
      if (i % 4 == 3)
        void'(send(i % 2, protocol_key(), va_of(region, changed), 16'd8, 3'd0));
    end
    wait_result(0, rx_number, result, 3000);
    wait_command(tag, 3000);
    wait_idle();
    translate(0, protocol_key(), va_of(region, changed), 16'd8, 3'd0, ALLOW_ANY, result);
    expect_pfn(name, "request after the completion", result, pfn_for(leaf, changed, 2));
    record = nth_read(address, start, 0);
    $display("%s: last beat at %0d, A at %0d, completion at %0d, changed page %s %h", name,
             record >= 0 ? host.read_log[record].finished : -1, accepted_at(tag), done_at(tag), status_name(result.status),
             result.pa);
  endtask

  // C10: the leaf of a read in flight is reclaimed by a set-full miss, and the idle sweep leaves it until the read
  // is back
  function automatic logic [17:0] crowded_protocol_region(int number);
    return {10'(number + 1), 8'h81};
  endfunction

  task automatic case_reclaim(bit set_full);
    string name = "C10";
    logic [17:0] region = set_full ? crowded_protocol_region(0) : case_region(10);
    int leaf = set_full ? 90 : case_leaf(10);
    logic [17:0] page = case_page(10, 2, 3);
    logic [17:0] warmed = case_page(10, 3, 1);
    logic [63:0] address = group_address(leaf, page);
    logic [63:0] slot = slot_beat(PROTOCOL_KEY, region);
    longint start;
    longint freed;
    int first;
    int unsigned rx_number;
    request_t result;

    warm(region, warmed);
    if (set_full)
      for (int number = 1; number < 4; number++)
        warm(crowded_protocol_region(number), case_page(10, 4, number));
    start = cycle;
    host.beat_gate[address] = 0;
    rx_number = send(0, protocol_key(), va_of(region, page), 16'd8, 3'd0);
    wait_read(name, address, start);
    if (set_full) begin
      // the first set-full reclaim of the run takes way 0, the way that the first region of the set took
      translate(1, protocol_key(), va_of(crowded_protocol_region(4), case_page(10, 4, 4)), 16'd8, 3'd0, ALLOW_ANY, result);
      if (result.status != STATUS_RETRY)
        case_fail(name, $sformatf("a fifth region of a full set got %s, expected RETRY", status_name(result.status)));
      wait_cycles(600);
    end else begin
      ring_write(REG_IDLE_LIMIT, 32'd1);
      ring_write(REG_SWEEP_PERIOD, 32'd64);
      wait_cycles(1200);
    end
    freed = cycle;
    host.beat_gate.delete(address);
    wait_result(0, rx_number, result, 3000);
    first = nth_read(address, start, 0);
    if (set_full) begin
      expect_pfn(name, "request whose leaf was reclaimed under its read", result, pfn_for(leaf, page, 1));
      if (first < 0 || host.reads_of(slot, host.read_log[first].finished + 1, result.answered) == 0)
        case_fail(name, "no slot read after the old group's beats");
      else if (nth_read(address, host.read_log[first].finished + 1, 0) < 0)
        case_fail(name, "no new group read after the old group's beats");
    end else begin
      // The entry holds the leaf through every pass, and the sweep reclaims it once the entry is done.
      expect_pfn(name, "request whose read outlasted the sweep passes", result, pfn_for(leaf, page, 1));
      if (first < 0 || host.reads_of(slot, start, result.answered) != 0 || nth_read(address, start, 1) >= 0)
        case_fail(name, "the idle sweep reclaimed the leaf of a read in flight");
      wait_cycles(300);
      ring_write(REG_SWEEP_PERIOD, 32'd0);
      ring_write(REG_IDLE_LIMIT, 32'd4);
      freed = result.answered;
    end
    translate(1, protocol_key(), va_of(region, warmed), 16'd8, 3'd0, allow(STATUS_OK), result);
    if (host.reads_of(group_address(leaf, warmed), freed, cycle) == 0)
      case_fail(name, "a page cached under the reclaimed leaf hit without a read");
    $display("%s: %s, %0d slot reads and %0d group reads after the reclaim", name, set_full ? "set-full miss" : "idle sweep",
             host.reads_of(slot, freed, cycle), host.reads_of(address, freed, cycle));
  endtask

  // C12: group reads of four regions, one tracker entry each, held on the bus while a whole-region invalidation
  // of all four arrives. The lowest entries take the reads, because every fault of the earlier cases has been
  // resumed by then.
  function automatic logic [17:0] flight_region(int number);
    return 18'(200 + number);
  endfunction

  task automatic case_regions_in_flight();
    string name = "C12";
    logic [63:0] gates [4];
    logic [17:0] pages [4];
    int unsigned numbers [4];
    request_t results [4];
    logic [7:0] tag;
    longint start;

    for (int number = 0; number < 4; number++) begin
      map_region(PROTOCOL_KEY, flight_region(number), 120 + number);
      pages[number] = case_page(14, 2 + number, number);
      for (int group = 0; group < 6; group++)
        for (int slot = 0; slot < 8; slot++)
          set_pte(120 + number, case_page(14, group, slot), pfn_for(120 + number, case_page(14, group, slot), 1), 1'b1,
                  1'b1);
    end
    wait_cycles(2);
    for (int number = 0; number < 4; number++)
      warm(flight_region(number), case_page(14, 0));
    wait_cycles(4);

    start = cycle;
    for (int number = 0; number < 4; number++) begin
      gates[number] = group_address(120 + number, pages[number]);
      host.beat_gate[gates[number]] = 0;
      numbers[number] = send(0, protocol_key(), va_of(flight_region(number), pages[number]), 16'd8, 3'd0);
      wait_read(name, gates[number], start);
    end
    tag = invalidate(protocol_key(), page_number(flight_region(0), 18'd0), page_number(flight_region(3), 18'h3ffff));
    wait_accepted(name, tag);
    wait_cycles(40);
    foreach (gates[number])
      host.beat_gate.delete(gates[number]);

    for (int number = 0; number < 4; number++) begin
      logic [63:0] slot = slot_beat(PROTOCOL_KEY, flight_region(number));
      int first;
      wait_result(0, numbers[number], results[number], 3000);
      expect_pfn(name, $sformatf("request %0d", number), results[number], pfn_for(120 + number, pages[number], 1));
      first = nth_read(gates[number], start, 0);
      if (first < 0 || host.reads_of(slot, host.read_log[first].finished + 1, results[number].answered) == 0)
        case_fail(name, $sformatf("request %0d: no slot read after the old group's beats", number));
    end
    wait_command(tag, 8000);
    $display("%s: whole-region invalidation under four held group reads, answers %s %s %s %s", name,
             status_name(results[0].status), status_name(results[1].status), status_name(results[2].status),
             status_name(results[3].status));
  endtask

  // C13: tx hits just outside both range registers, an active invalidation and a waiting one
  // The pages sit one below first and one above last, in the lowest 9-bit piece of the page number. A held rx
  // response inside the first range keeps it active until the probes are answered.
  task automatic case_range_edges();
    string name = "C13";
    logic [17:0] region = 18'd210;
    int leaf = 128;
    logic [17:0] firsts [2] = '{18'd16, 18'd40};
    logic [17:0] lasts [2] = '{18'd23, 18'd47};
    logic [17:0] probes [4] = '{18'd15, 18'd24, 18'd39, 18'd48};
    logic [7:0] tags [2];
    int unsigned held_number;
    int unsigned numbers [4];
    request_t held_result;
    request_t results [4];
    longint start;
    bit active = 1'b1;

    map_region(PROTOCOL_KEY, region, leaf);
    for (int page = 8; page < 56; page++)
      set_pte(leaf, 18'(page), pfn_for(leaf, 18'(page), 1), 1'b1, 1'b1);
    wait_cycles(2);
    warm(region, firsts[0]);
    foreach (probes[i])
      warm(region, probes[i]);
    wait_cycles(4);

    rx_port.hold_ready_low = 1'b1;
    held_number = send(0, protocol_key(), va_of(region, firsts[0]), 16'd8, 3'd0);
    wait_cycles(8);
    for (int r = 0; r < 2; r++)
      tags[r] = invalidate(protocol_key(), page_number(region, firsts[r]), page_number(region, lasts[r]));
    for (int r = 0; r < 2; r++)
      wait_accepted(name, tags[r]);
    start = cycle;
    foreach (probes[i])
      numbers[i] = send(1, protocol_key(), va_of(region, probes[i]), 16'd8, 3'd0);
    foreach (probes[i])
      wait_result(1, numbers[i], results[i], 3000);
    active = !model.command_complete(tags[0]);
    rx_port.hold_ready_low = 1'b0;
    wait_result(0, held_number, held_result, 3000);
    for (int r = 0; r < 2; r++)
      wait_command(tags[r], 3000);

    if (!active)
      case_fail(name, "the first invalidation completed before the probes were answered");
    foreach (probes[i]) begin
      expect_pfn(name, $sformatf("page %0d outside the ranges", probes[i]), results[i], pfn_for(leaf, probes[i], 1));
      if (host.reads_of(group_address(leaf, probes[i]), start, cycle) != 0)
        case_fail(name, $sformatf("page %0d outside both ranges was read again during the invalidation", probes[i]));
    end
    $display("%s: probes %s %s %s %s while the invalidation was %s", name, status_name(results[0].status),
             status_name(results[1].status), status_name(results[2].status), status_name(results[3].status),
             active ? "active" : "complete");
  endtask

  // C14: a failed reservation gives back the leaf it allocated
  // Four held slot reads keep every way of one set pending, so each miss to another region of that set allocates
  // a leaf and answers RETRY. More of them than there are leaf contexts must still leave a leaf for a new region.
  function automatic logic [17:0] full_set_region(int number);
    return {10'(number + 1), 8'ha7};
  endfunction

  task automatic case_leaf_return();
    string name = "C14";
    localparam int PROBES = 530;
    logic [17:0] fresh = {10'd1, 8'hb5};
    logic [63:0] gates [4];
    int unsigned last_probe;
    int retries = 0;
    request_t result;

    for (int number = 0; number < 4; number++) begin
      map_region(PROTOCOL_KEY, full_set_region(number), 130 + number);
      set_pte(130 + number, case_page(15, 0), pfn_for(130 + number, case_page(15, 0), 1), 1'b1, 1'b1);
    end
    map_region(PROTOCOL_KEY, fresh, 135);
    set_pte(135, case_page(15, 1), pfn_for(135, case_page(15, 1), 1), 1'b1, 1'b1);
    wait_cycles(2);
    for (int number = 0; number < 4; number++) begin
      gates[number] = slot_beat(PROTOCOL_KEY, full_set_region(number));
      host.beat_gate[gates[number]] = 0;
      void'(send(1, protocol_key(), va_of(full_set_region(number), case_page(15, 0)), 16'd8, 3'd0));
      wait_read(name, gates[number], cycle - 20);
    end

    for (int number = 0; number < PROBES; number++)
      last_probe = send(0, protocol_key(), va_of(full_set_region(4 + number), case_page(15, 0)), 16'd8, 3'd0, 8);
    wait_result(0, last_probe, result, 20000);
    foreach (rx_port.done_log[i])
      if (rx_port.done_log[i].serial > last_probe - PROBES && rx_port.done_log[i].status == STATUS_RETRY)
        retries++;
    foreach (gates[i])
      host.beat_gate.delete(gates[i]);
    wait_idle();

    translate(0, protocol_key(), va_of(fresh, case_page(15, 1)), 16'd8, 3'd0, ALLOW_ANY, result);
    if (retries < PROBES)
      case_fail(name, $sformatf("%0d of %0d misses to a set of pending ways answered RETRY", retries, PROBES));
    expect_pfn(name, "new region after the failed reservations", result, pfn_for(135, case_page(15, 1), 1));
    $display("%s: %0d RETRY answers to a pending set, then a new region %s %h", name, retries, status_name(result.status),
             result.pa);
  endtask

  // C15: a page resume and a region resume while reads of other groups of the region are on the bus
  // A page resume leaves the read of another group alone. A region resume refetches every group read
  // of the region, below the resumed page as well as above it.
  task automatic case_resume_span();
    string name = "C15";
    logic [17:0] region = 18'd214;
    int leaf = 140;
    logic [17:0] resumed = 18'd40;
    logic [17:0] beside = 18'd16;
    logic [17:0] pages [2] = '{18'd24, 18'd72};
    logic [63:0] address;
    logic [63:0] addresses [2];
    logic [7:0] tag;
    longint start;
    int unsigned number;
    int unsigned numbers [2];
    int unsigned after [2];
    int beside_reads;
    request_t result;

    map_region(PROTOCOL_KEY, region, leaf);
    for (int page = 8; page < 80; page++)
      set_pte(leaf, 18'(page), pfn_for(leaf, 18'(page), 1), 1'b1, 1'b1);
    foreach (pages[i])
      set_pte(leaf, pages[i], pfn_for(leaf, pages[i], 1), 1'b1, 1'b0);
    wait_cycles(2);
    warm(region, 18'd8);

    // page resume
    address = group_address(leaf, beside);
    start = cycle;
    host.beat_gate[address] = 0;
    number = send(0, protocol_key(), va_of(region, beside), 16'd8, 3'd0);
    wait_read(name, address, start);
    tag = resume(protocol_key(), page_number(region, resumed), 1'b0);
    wait_command(tag, 2000);
    host.beat_gate.delete(address);
    wait_result(0, number, result, 3000);
    expect_pfn(name, $sformatf("page %0d beside a page resume", beside), result, pfn_for(leaf, beside, 1));
    beside_reads = host.reads_of(address, start, cycle);
    if (beside_reads != 1)
      case_fail(name, $sformatf("%0d reads of the group of page %0d around a resume of page %0d", beside_reads, beside,
                                resumed));

    // region resume, with the pages made present while their groups are on the bus
    start = cycle;
    foreach (pages[i]) begin
      addresses[i] = group_address(leaf, pages[i]);
      host.beat_gate[addresses[i]] = 0;
      numbers[i] = send(i[0], protocol_key(), va_of(region, pages[i]), 16'd8, 3'd0);
    end
    foreach (pages[i])
      wait_read(name, addresses[i], start);
    foreach (pages[i])
      set_pte(leaf, pages[i], pfn_for(leaf, pages[i], 2), 1'b1, 1'b1);
    wait_cycles(2);
    tag = resume(protocol_key(), page_number(region, resumed), 1'b1);
    wait_command(tag, 2000);
    foreach (pages[i])
      after[i] = send(!i[0], protocol_key(), va_of(region, pages[i], 12'h040), 16'd8, 3'd0);
    wait_cycles(30);
    foreach (pages[i])
      host.beat_gate.delete(addresses[i]);
    foreach (pages[i]) begin
      wait_result(i[0], numbers[i], result, 3000);
      if (result.status != STATUS_FAULT)
        expect_pfn(name, $sformatf("page %0d before a resume of its region", pages[i]), result, pfn_for(leaf, pages[i], 2));
      wait_result(!i[0], after[i], result, 3000);
      expect_pfn(name, $sformatf("page %0d after a resume of its region", pages[i]), result, pfn_for(leaf, pages[i], 2));
      expect_read_again(name, addresses[i], start);
    end
    $display("%s: %0d read of page %0d beside the page resume, %0d and %0d reads of pages %0d and %0d around the region resume",
             name, beside_reads, beside, host.reads_of(addresses[0], start, cycle), host.reads_of(addresses[1], start, cycle),
             pages[0], pages[1]);
  endtask

  task automatic test_protocol();
    logic [23:0] key = protocol_key();

    watchdog_cycles = 50000;
    start_block();
    setup_key(PROTOCOL_KEY, PROTOCOL_TAG, 12'h280);
    for (int number = 1; number <= 10; number++) begin
      map_region(PROTOCOL_KEY, case_region(number), case_leaf(number));
      for (int group = 0; group < 16; group++)
        for (int slot = 0; slot < 8; slot++) begin
          logic [17:0] page = case_page(number, group, slot);
          set_pte(case_leaf(number), page, pfn_for(case_leaf(number), page, 1), 1'b1, !(number == 1 && group == 2 && slot == 0));
        end
    end
    for (int number = 0; number < 5; number++) begin
      map_region(PROTOCOL_KEY, crowded_protocol_region(number), 90 + number);
      for (int group = 2; group < 5; group++)
        for (int slot = 0; slot < 8; slot++) begin
          logic [17:0] page = case_page(10, group, slot);
          set_pte(90 + number, page, pfn_for(90 + number, page, 1), 1'b1, 1'b1);
        end
    end
    map_region(PROTOCOL_KEY, {10'd1, 8'h55}, 96);
    map_region(PROTOCOL_KEY, {10'd2, 8'h55}, 97);
    host.allow_leaf(leaf_base_of(98));
    for (int leaf = 96; leaf < 99; leaf++)
      for (int group = 0; group < 5; group++)
        for (int slot = 0; slot < 8; slot++)
          set_pte(leaf, case_page(11, group, slot), pfn_for(leaf, case_page(11, group, slot), 1), 1'b1, 1'b1);
    map_region(PROTOCOL_KEY, {10'd0, 8'h90}, 110);
    map_region(PROTOCOL_KEY, {10'd1, 8'h60}, 114);
    host.allow_leaf(leaf_base_of(115));
    for (int leaf = 114; leaf < 116; leaf++)
      for (int slot = 0; slot < 8; slot++)
        set_pte(leaf, case_page(13, 2, slot), pfn_for(114, case_page(13, 2, slot), 1), 1'b1, 1'b1);
    for (int half = 0; half < 2; half++)
      for (int number = 0; number < 5; number++)
        map_region(PROTOCOL_KEY, pending_region(half, number), 100 + 5 * half + number);
    for (int leaf = 100; leaf < 111; leaf++)
      for (int group = 0; group < 32; group++)
        set_pte(leaf, case_page(12, group), pfn_for(leaf, case_page(12, group), 1), 1'b1, 1'b1);
    wait_cycles(2);
    model.epoch = cycle;

    // The sweep reclaims one leaf at a time in index order, so C10 comes first and its leaf is the lowest.
    case_reclaim(1'b0);
    case_reclaim(1'b1);
    case_resume(1'b0);
    case_resume(1'b1);
    case_split_group(0);
    case_split_group(1);
    case_slot_cleared();
    case_two_slot_reads();
    case_direct_base();
    case_partial_slot_change();
    case_pending_set(0);
    case_pending_set(1);
    case_refetch(0);
    case_refetch(1);
    for (int lead = 0; lead < 4; lead++)
      case_drain(lead);
    case_same_edge();
    warm(case_region(9), case_page(9, 0));
    warm(case_region(9), case_page(9, 1));
    for (int group = 0; group < 2; group++)
      for (int slot = 0; slot < 8; slot++)
        void'(send(slot % 2, key, va_of(case_region(9), case_page(9, group, slot)), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_idle();
    for (int delay = 0; delay < 6; delay++)
      case_fill_race(delay);

    wait_idle();
    case_leaf_return();
    serve_events();
    wait_commands();
    wait_idle();
    wait_cycles(20);
    case_regions_in_flight();
    case_range_edges();
    case_resume_span();

    wait_idle();
    serve_events();
    wait_commands();
    foreach (protocol_failures[name])
      $display("case %s failed", name);
  endtask


  // whole-region invalidations and region resumes that meet an allocation around its slot beat
  localparam int CONFIRM_KEY = 44;
  localparam logic [14:0] CONFIRM_TAG = 15'h02c4;
  localparam int CONFIRM_LATENCY = 15;
  localparam int CONFIRM_OFFSETS = 21;

  // A command queued in the cycle after an edge is accepted at the next edge.
  localparam int COMMAND_DELAY = 1;

  function automatic logic [23:0] confirm_key();
    return key_of(CONFIRM_KEY, CONFIRM_TAG);
  endfunction

  function automatic logic [17:0] confirm_region(bit by_resume, int offset);
    return 18'(1 + offset + (by_resume ? CONFIRM_OFFSETS : 0));
  endfunction

  // each case has a leaf table of its own, and the invalidation case a second one that the slot moves to
  function automatic int confirm_table(bit by_resume, int offset, bit moved);
    return 200 + 2 * (offset + (by_resume ? CONFIRM_OFFSETS : 0)) + int'(moved);
  endfunction

  int confirm_offsets [2][int];

  // An rx miss leads a new region, and the command is accepted offset edges after its slot beat.
  task automatic confirm_case(bit by_resume, int offset);
    string name = by_resume ? "region resume" : "region invalidation";
    logic [17:0] region = confirm_region(by_resume, offset);
    int table_now = confirm_table(by_resume, offset, !by_resume);
    logic [17:0] page = 18'd21;
    logic [17:0] other = 18'd43;
    logic [63:0] slot = slot_beat(CONFIRM_KEY, region);
    longint start;
    int record;
    int actual;
    int early_reads;
    logic [7:0] tag;
    int unsigned rx_number;
    request_t first;
    request_t result;

    start = cycle;
    rx_number = send(0, confirm_key(), va_of(region, page), 16'd8, 3'd0);
    wait_read(name, slot, start);
    record = nth_read(slot, start, 0);
    if (!by_resume)
      map_region(CONFIRM_KEY, region, table_now);
    while (cycle < host.read_log[record].accepted + 1 + CONFIRM_LATENCY + offset - COMMAND_DELAY)
      @(posedge core_clk);
    if (by_resume)
      tag = resume(confirm_key(), page_number(region, 18'd0), 1'b1);
    else
      tag = invalidate(confirm_key(), page_number(region, 18'd0), page_number(region, 18'h3ffff));
    wait_result(0, rx_number, first, 3000);
    wait_command(tag, 3000);
    actual = int'(accepted_at(tag) - host.read_log[record].finished);
    confirm_offsets[by_resume][actual] = 1;
    early_reads = host.reads_of(slot, start, first.answered);

    start = cycle;
    translate(1, confirm_key(), va_of(region, page), 16'd8, 3'd0, ALLOW_ANY, result);
    expect_pfn(name, $sformatf("page %0d after the completion, command %0d cycles after the slot beat", page, actual),
               result, pfn_for(table_now, page, 1));
    translate(0, confirm_key(), va_of(region, other), 16'd8, 3'd0, ALLOW_ANY, result);
    expect_pfn(name, $sformatf("page %0d after the completion, command %0d cycles after the slot beat", other, actual),
               result, pfn_for(table_now, other, 1));

    // The whole range removes the region's way. A region resume that turned the entry direct, seen as a
    // second slot read, has made it give back its way as well.
    if (host.reads_of(slot, start, cycle) == 0 && (!by_resume || early_reads > 1))
      case_fail(name, $sformatf("command %0d cycles after the slot beat left the region's slot-cache way in place", actual));
    $display("%s %0d cycles after the slot beat: first request %s %h, %0d slot reads for it and %0d after",
             name, actual, status_name(first.status), first.pa, early_reads, host.reads_of(slot, start, cycle));
  endtask

  task automatic test_inval_confirm();
    watchdog_cycles = 40000;
    start_block();
    setup_key(CONFIRM_KEY, CONFIRM_TAG, 12'h2c4);
    for (int by_resume = 0; by_resume < 2; by_resume++)
      for (int offset = 0; offset < CONFIRM_OFFSETS; offset++) begin
        map_region(CONFIRM_KEY, confirm_region(by_resume[0], offset), confirm_table(by_resume[0], offset, 1'b0));
        for (int moved = 0; moved < 2; moved++) begin
          int table_index = confirm_table(by_resume[0], offset, moved[0]);
          host.allow_leaf(leaf_base_of(table_index));
          set_pte(table_index, 18'd21, pfn_for(table_index, 18'd21, 1), 1'b1, 1'b1);
          set_pte(table_index, 18'd43, pfn_for(table_index, 18'd43, 1), 1'b1, 1'b1);
        end
      end
    host.read_latency_min = CONFIRM_LATENCY;
    host.read_latency_max = CONFIRM_LATENCY;
    wait_cycles(2);
    model.epoch = cycle;

    for (int by_resume = 0; by_resume < 2; by_resume++) begin
      for (int offset = 0; offset < CONFIRM_OFFSETS; offset++)
        confirm_case(by_resume[0], offset);
      for (int offset = 0; offset < CONFIRM_OFFSETS; offset++)
        if (!confirm_offsets[by_resume].exists(offset))
          fail($sformatf("no %s accepted %0d cycles after a slot beat", by_resume ? "resume" : "invalidation", offset));
    end
  endtask

  // PTE group reads with an error on one beat and the other beat OKAY in the next cycle
  localparam int ERROR_KEY = 45;
  localparam logic [14:0] ERROR_TAG = 15'h02d5;
  localparam int ERROR_TABLE = 230;

  function automatic logic [23:0] error_key();
    return key_of(ERROR_KEY, ERROR_TAG);
  endfunction

  task automatic expect_bus_error(bit port, logic [17:0] region, logic [17:0] page, string what);
    request_t result;
    translate(port, error_key(), va_of(region, page), 16'd8, 3'd0, ALLOW_ANY, result);
    if (result.status != STATUS_BUS)
      fail($sformatf("%s: page %0d got %s, expected BUS_ERROR", what, page, status_name(result.status)));
  endtask

  // a page of a group that nothing filled must miss, read its group and get the table's PFN
  task automatic expect_group_read(bit port, logic [17:0] region, logic [17:0] page, int version, string what);
    logic [63:0] group = group_address(ERROR_TABLE, page);
    longint start = cycle;
    request_t result;
    translate(port, error_key(), va_of(region, page), 16'd8, 3'd0, ALLOW_ANY, result);
    if (host.reads_of(group, start, cycle) == 0)
      fail($sformatf("%s: page %0d answered %s %h without a read of its group", what, page, status_name(result.status),
                     result.pa));
    if (result.status != STATUS_OK || result.pa != {pfn_for(ERROR_TABLE, page, version), 12'd0})
      fail($sformatf("%s: page %0d got %s %h, expected OK with PFN %h", what, page, status_name(result.status), result.pa,
                     pfn_for(ERROR_TABLE, page, version)));
  endtask

  task automatic test_error_beat();
    logic [17:0] region = 18'd6;
    logic [17:0] held = 18'd40;
    logic [17:0] single = 18'd72;
    logic [63:0] group;
    logic [7:0] tag;

    watchdog_cycles = 20000;
    start_block();
    setup_key(ERROR_KEY, ERROR_TAG, 12'h2d5);
    map_region(ERROR_KEY, region, ERROR_TABLE);
    for (int page = 16; page < 96; page++)
      set_pte(ERROR_TABLE, 18'(page), pfn_for(ERROR_TABLE, 18'(page), 1), 1'b1, 1'b1);
    wait_cycles(2);
    model.epoch = cycle;
    expect_group_read(0, region, 18'd16, 1, "first page of the region");

    // beat 1 in error, so the crossbar keeps beat 0 as a held first beat
    group = group_address(ERROR_TABLE, held);
    host.mark_error(group + 64'd32);
    expect_bus_error(0, region, held, "beat 1 in error");
    host.clear_error(group + 64'd32);

    // the driver changes the group's first page and invalidates that page alone
    set_pte(ERROR_TABLE, held, pfn_for(ERROR_TABLE, held, 2), 1'b1, 1'b1);
    wait_cycles(2);
    tag = invalidate(error_key(), page_number(region, held), page_number(region, held));
    wait_command(tag, 3000);

    // beat 0 of the same group in error, beat 1 OKAY right behind it
    host.mark_error(group);
    expect_bus_error(1, region, held + 18'd4, "beat 0 in error after a held first beat");
    host.clear_error(group);
    expect_group_read(0, region, held, 2, "invalidated page after the error read");

    // the same without a held first beat, once on each port
    for (int port = 0; port < 2; port++) begin
      logic [17:0] first = single + 18'(8 * port);
      group = group_address(ERROR_TABLE, first);
      host.mark_error(group);
      expect_bus_error(port[0], region, first + 18'd4, "beat 0 in error");
      host.clear_error(group);
      expect_group_read(!port[0], region, first + 18'd5, 1, "page of beat 1 after the error read");
    end
  endtask

  // misses whose table reads outlast several idle sweep passes
  localparam int SLOW_KEY = 46;
  localparam logic [14:0] SLOW_TAG = 15'h02e6;
  localparam int SLOW_LATENCY = 700;
  localparam int SLOW_BOUND = 10000;

  function automatic logic [23:0] slow_key();
    return key_of(SLOW_KEY, SLOW_TAG);
  endfunction

  // one request to a region without a leaf, under the given sweep settings
  task automatic slow_miss(logic [17:0] region, int sweep_period, int idle_limit);
    logic [63:0] slot = slot_beat(SLOW_KEY, region);
    longint start;
    int unsigned number;
    logic [7:0] tag;
    request_t result;

    ring_write(REG_IDLE_LIMIT, 32'(idle_limit));
    ring_write(REG_SWEEP_PERIOD, 32'(sweep_period));
    start = cycle;
    number = send(0, slow_key(), va_of(region, 18'd9), 16'd8, 3'd0);
    while (!rx_port.finished(number) && cycle - start < SLOW_BOUND)
      @(posedge core_clk);
    if (!rx_port.finished(number))
      fail($sformatf("a miss with reads of %0d cycles was not answered in %0d cycles under sweep_period %0d and idle_limit %0d, after %0d slot reads",
                     SLOW_LATENCY, SLOW_BOUND, sweep_period, idle_limit, host.reads_of(slot, start, cycle)));

    // The request must still be answered once the sweep stops. The region's leaf is then given back, so
    // that it does not age in the next case's passes.
    ring_write(REG_SWEEP_PERIOD, 32'd0);
    wait_result(0, number, result, 4 * SLOW_LATENCY);
    $display("sweep_period %0d, idle_limit %0d: %s after %0d cycles, %0d slot reads", sweep_period, idle_limit,
             status_name(result.status), result.answered - result.accepted, host.reads_of(slot, start, cycle));
    tag = invalidate(slow_key(), page_number(region, 18'd0), page_number(region, 18'h3ffff));
    wait_command(tag, 3000);
  endtask

  task automatic test_sweep_wait();
    watchdog_cycles = 40000;
    start_block();
    setup_key(SLOW_KEY, SLOW_TAG, 12'h2e6);
    for (int region = 1; region < 3; region++) begin
      map_region(SLOW_KEY, 18'(region), 250 + region);
      set_pte(250 + region, 18'd9, pfn_for(250 + region, 18'd9, 1), 1'b1, 1'b1);
    end
    host.read_latency_min = SLOW_LATENCY;
    host.read_latency_max = SLOW_LATENCY;
    wait_cycles(2);
    model.epoch = cycle;
    slow_miss(18'd1, 200, 1);

    // With idle_limit 4 an unused leaf goes in the fifth pass after its context is written, so passes of 140
    // cycles reclaim it before its group read of 700 cycles returns, whatever their phase.
    slow_miss(18'd2, 140, 4);
  endtask

  // a miss that holds its leaf through many sweep passes, behind a leaf that nothing holds
  localparam int HOLD_KEY = 49;
  localparam logic [14:0] HOLD_TAG = 15'h0319;
  localparam int HOLD_TABLE = 300;
  localparam int HOLD_LATENCY = 700;
  localparam int HOLD_PERIOD = 100;
  localparam int HOLD_LIMIT = 4;

  function automatic logic [23:0] hold_key();
    return key_of(HOLD_KEY, HOLD_TAG);
  endfunction

  // Region 1 takes leaf 0 and region 2 leaf 1, so that each pass reaches the held leaf right after it
  // is done with leaf 0. A leaf that was held at a pass starts again from age zero, so once the miss is
  // answered the leaf must outlast HOLD_LIMIT - 1 passes without a hit.
  task automatic test_sweep_hold();
    logic [17:0] page = 18'd9;
    logic [63:0] slot = slot_beat(HOLD_KEY, 18'd2);
    int unsigned latency_min = host.read_latency_min;
    int unsigned latency_max = host.read_latency_max;
    longint start;
    longint answered;
    int unsigned number;
    request_t result;

    watchdog_cycles = 20000;
    start_block();
    setup_key(HOLD_KEY, HOLD_TAG, 12'h319);
    for (int region = 1; region < 3; region++) begin
      map_region(HOLD_KEY, 18'(region), HOLD_TABLE + region);
      set_pte(HOLD_TABLE + region, page, pfn_for(HOLD_TABLE + region, page, 1), 1'b1, 1'b1);
    end
    wait_cycles(2);
    model.epoch = cycle;
    translate(0, hold_key(), va_of(18'd1, page), 16'd8, 3'd0, allow(STATUS_OK), result);
    ring_write(REG_IDLE_LIMIT, 32'(HOLD_LIMIT));
    ring_write(REG_SWEEP_PERIOD, 32'(HOLD_PERIOD));

    host.read_latency_min = HOLD_LATENCY;
    host.read_latency_max = HOLD_LATENCY;
    start = cycle;
    number = send(0, hold_key(), va_of(18'd2, page), 16'd8, 3'd0);
    wait_result(0, number, result, 4 * HOLD_LATENCY);
    if (result.status != STATUS_OK || result.pa != {pfn_for(HOLD_TABLE + 2, page, 1), 12'd0})
      fail($sformatf("sweep hold: held miss got %s %h", status_name(result.status), result.pa));
    answered = cycle;
    host.read_latency_min = latency_min;
    host.read_latency_max = latency_max;

    // Within two periods of the answer the leaf sees at most three passes without a hold, one fewer than
    // the reclaim takes, so the page still hits.
    wait_cycles(2 * HOLD_PERIOD - 20);
    translate(0, hold_key(), va_of(18'd2, page), 16'd8, 3'd0, allow(STATUS_OK), result);
    if (host.reads_of(slot, answered, cycle) != 0)
      fail($sformatf("sweep hold: the leaf held through %0d cycles of reads was reclaimed %0d cycles after the answer",
                     2 * HOLD_LATENCY, cycle - answered));
    if (result.status != STATUS_OK || result.pa != {pfn_for(HOLD_TABLE + 2, page, 1), 12'd0})
      fail($sformatf("sweep hold: page %0d after the answer got %s %h", page, status_name(result.status), result.pa));
    $display("sweep hold: held miss answered after %0d cycles, %0d slot reads after the answer",
             answered - start, host.reads_of(slot, answered, cycle));
    ring_write(REG_SWEEP_PERIOD, 32'd0);
  endtask

  // refilled hits on one bank while the fills of the other port's misses claim every bank
  localparam int REFILL_KEY = 47;
  localparam logic [14:0] REFILL_TAG = 15'h02f7;
  localparam int REFILL_BANK = 3;
  localparam int REFILL_CONTEXTS = 6;
  localparam int REFILL_HITS = 2000;
  localparam int REFILL_MISS_EVERY = 5;

  function automatic logic [23:0] refill_key();
    return key_of(REFILL_KEY, REFILL_TAG);
  endfunction

  // contexts 0 to 5 are rx's and 6 to 11 tx's, each with a leaf table of its own
  function automatic logic [17:0] refill_region(int context_number);
    return 18'(context_number + 1);
  endfunction

  // every context's pages on bank REFILL_BANK (va[14:12]) at bank indices of its own (va[22:15])
  function automatic logic [17:0] refill_page(int context_number, int group);
    return 18'((context_number * 8 + group % 8) * 8 + REFILL_BANK);
  endfunction

  // a new group for every miss, at bank indices 128 and up that no hit uses
  function automatic logic [17:0] refill_miss_page(int number);
    return 18'(((number / 128) * 256 + 128 + number % 128) * 8 + number % 8);
  endfunction

  function automatic int refill_worst(bit port, int unsigned after);
    int worst = 0;
    if (port) begin
      foreach (tx_port.done_log[i])
        if (tx_port.done_log[i].serial > after && tx_port.done_log[i].covered && tx_port.done_log[i].latency > worst)
          worst = tx_port.done_log[i].latency;
    end else begin
      foreach (rx_port.done_log[i])
        if (rx_port.done_log[i].serial > after && rx_port.done_log[i].covered && rx_port.done_log[i].latency > worst)
          worst = rx_port.done_log[i].latency;
    end
    return worst;
  endfunction

  task automatic test_hit_refill();
    int unsigned rx_first;
    int unsigned tx_first;
    int worst [2];
    int misses = 2 * REFILL_HITS / REFILL_MISS_EVERY;

    watchdog_cycles = 60000;
    start_block();
    setup_key(REFILL_KEY, REFILL_TAG, 12'h2f7);
    for (int number = 0; number < 2 * REFILL_CONTEXTS; number++) begin
      map_region(REFILL_KEY, refill_region(number), 270 + number);
      for (int group = 0; group < 8; group++)
        set_pte(270 + number, refill_page(number, group), pfn_for(270 + number, refill_page(number, group), 1), 1'b1, 1'b1);
    end
    for (int number = 0; number < misses; number++)
      for (int table_index = 270; table_index < 270 + 2 * REFILL_CONTEXTS; table_index += REFILL_CONTEXTS)
        set_pte(table_index, refill_miss_page(number), pfn_for(table_index, refill_miss_page(number), 1), 1'b1, 1'b1);
    wait_cycles(2);
    model.epoch = cycle;
    rx_first = rx_port.serial;
    tx_first = tx_port.serial;
    for (int number = 0; number < 2 * REFILL_CONTEXTS; number++)
      for (int group = 0; group < 8; group++)
        void'(send(group % 2, refill_key(), va_of(refill_region(number), refill_page(number, group)), 16'd8, 3'd0));
    settle_retries(rx_first, tx_first);

    // One port hits its six contexts in turn, so that nearly every hit refills. The other port stays in one
    // context, hits the same bank and misses on a new group every fifth request.
    for (int side = 0; side < 2; side++) begin
      bit port = side[0];
      int other = port ? 0 : REFILL_CONTEXTS;
      rx_first = rx_port.serial;
      tx_first = tx_port.serial;
      for (int i = 0; i < REFILL_HITS; i++) begin
        int own = (port ? REFILL_CONTEXTS : 0) + i % REFILL_CONTEXTS;
        void'(send(port, refill_key(), va_of(refill_region(own), refill_page(own, i / REFILL_CONTEXTS)), 16'd8, 3'd0, 0,
                   allow(STATUS_OK)));
        if (i % REFILL_MISS_EVERY == REFILL_MISS_EVERY - 1)
          void'(send(!port, refill_key(), va_of(refill_region(other), refill_miss_page(side * misses / 2 + i / REFILL_MISS_EVERY)),
                     16'd8, 3'd0));
        else
          void'(send(!port, refill_key(), va_of(refill_region(other), refill_page(other, i)), 16'd8, 3'd0));
      end
      wait_idle();
      worst[side] = refill_worst(port, port ? tx_first : rx_first);
      $display("%s refilled hits beside the other port's misses: worst latency %0d", port ? "tx" : "rx", worst[side]);
    end
    $display("FIGURE hit_refill_worst_rx %0d", worst[0]);
    $display("FIGURE hit_refill_worst_tx %0d", worst[1]);
  endtask

  // requests accepted with rsp_ready held low, against the backlog limits
  localparam int BACKLOG_KEY = 48;
  localparam logic [14:0] BACKLOG_TAG = 15'h0308;
  localparam int BACKLOG_TABLE = 290;
  localparam int AHEAD_LIMIT = 8;
  localparam int MISS_AHEAD_LIMIT = 31;

  function automatic logic [23:0] backlog_key();
    return key_of(BACKLOG_KEY, BACKLOG_TAG);
  endfunction

  function automatic int accepted_on(bit port);
    return port ? tx_port.accepted_total : rx_port.accepted_total;
  endfunction

  function automatic void hold_responses(bit port, bit low);
    if (port)
      tx_port.hold_ready_low = low;
    else
      rx_port.hold_ready_low = low;
  endfunction

  // back-to-back hits of one cached page until req_ready stays low
  task automatic backlog_hits(bit port);
    logic [63:0] va = va_of(18'd1, 18'(8 + port));
    int first;
    int accepted;
    request_t result;

    translate(port, backlog_key(), va, 16'd8, 3'd0, allow(STATUS_OK), result);
    hold_responses(port, 1'b1);
    wait_cycles(4);
    first = accepted_on(port);
    for (int i = 0; i < 16; i++)
      void'(send(port, backlog_key(), va, 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_cycles(100);
    accepted = accepted_on(port) - first;
    $display("%s: %0d of 16 hits accepted with rsp_ready low", port ? "tx" : "rx", accepted);
    if (accepted != AHEAD_LIMIT + 1)
      fail($sformatf("%s accepted %0d hits with rsp_ready low, the last with %0d older responses inside, expected %0d and %0d",
                     port ? "tx" : "rx", accepted, accepted - 1, AHEAD_LIMIT + 1, AHEAD_LIMIT));
    hold_responses(port, 1'b0);
    wait_idle();
  endtask

  // the same behind an older miss whose group read the host holds
  task automatic backlog_miss(bit port, output int accepted);
    logic [63:0] va = va_of(18'd1, 18'(8 + port));
    logic [17:0] page = 18'(64 + 8 * port);
    logic [63:0] group = group_address(BACKLOG_TABLE, page);
    int first;

    hold_responses(port, 1'b1);
    wait_cycles(4);
    host.beat_gate[group] = 0;
    first = accepted_on(port);

    // A hit ahead of the miss waits in the response register, where it still counts.
    void'(send(port, backlog_key(), va, 16'd8, 3'd0, 0, allow(STATUS_OK)));
    void'(send(port, backlog_key(), va_of(18'd1, page), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    for (int i = 0; i < 48; i++)
      void'(send(port, backlog_key(), va, 16'd8, 3'd0, 0, allow(STATUS_OK)));
    wait_read("backlog", group, cycle - 20);
    wait_cycles(150);
    accepted = accepted_on(port) - first;
    $display("%s: %0d of 50 requests accepted around a held miss with rsp_ready low", port ? "tx" : "rx", accepted);
    if (accepted - 1 > MISS_AHEAD_LIMIT)
      fail($sformatf("%s accepted %0d requests around a held miss with rsp_ready low, the last with %0d older responses inside, above %0d",
                     port ? "tx" : "rx", accepted, accepted - 1, MISS_AHEAD_LIMIT));
    host.beat_gate.delete(group);
    hold_responses(port, 1'b0);
    wait_idle();
  endtask

  task automatic test_backlog();
    int accepted [2];

    watchdog_cycles = 20000;
    start_block();
    setup_key(BACKLOG_KEY, BACKLOG_TAG, 12'h308);
    map_region(BACKLOG_KEY, 18'd1, BACKLOG_TABLE);
    for (int page = 8; page < 80; page++)
      set_pte(BACKLOG_TABLE, 18'(page), pfn_for(BACKLOG_TABLE, 18'(page), 1), 1'b1, 1'b1);
    wait_cycles(2);
    model.epoch = cycle;
    for (int port = 0; port < 2; port++)
      backlog_hits(port[0]);
    for (int port = 0; port < 2; port++)
      backlog_miss(port[0], accepted[port]);
    $display("FIGURE backlog_miss_rx %0d", accepted[0]);
    $display("FIGURE backlog_miss_tx %0d", accepted[1]);
  endtask

  // a page fault held after a one-page invalidation of that page
  localparam int HELD_KEY = 50;
  localparam logic [14:0] HELD_TAG = 15'h0322;
  localparam int HELD_TABLE = 310;

  function automatic logic [23:0] held_key();
    return key_of(HELD_KEY, HELD_TAG);
  endfunction

  function automatic int page_events(int key_index, logic [35:0] page, int from);
    int count = 0;
    for (int i = from; i < model.events.size(); i++)
      if (model.events[i].kind == 8'd1 && model.events[i].key[8:0] == 9'(key_index) && model.events[i].va[47:12] == page)
        count++;
    return count;
  endfunction

  // The tracker keeps comparing its entries with the last command's range after the command has gone,
  // and only the cycle of a mark or a resume may free a hold. The driver unmaps a cached page and
  // invalidates it alone, and the fault that follows must then stay held.
  task automatic test_held_page();
    logic [17:0] region = 18'd5;
    logic [17:0] page = 18'd20;
    logic [35:0] number = page_number(region, page);
    logic [63:0] group = group_address(HELD_TABLE, page);
    logic [7:0] tag;
    longint answered;
    int events_before;
    int reads;
    int events;
    request_t result;

    watchdog_cycles = 20000;
    start_block();
    setup_key(HELD_KEY, HELD_TAG, 12'h322);
    map_region(HELD_KEY, region, HELD_TABLE);
    for (int other = 16; other < 32; other++)
      set_pte(HELD_TABLE, 18'(other), pfn_for(HELD_TABLE, 18'(other), 1), 1'b1, 1'b1);
    wait_cycles(2);
    model.epoch = cycle;
    translate(0, held_key(), va_of(region, page), 16'd8, 3'd0, allow(STATUS_OK), result);

    set_pte(HELD_TABLE, page, pfn_for(HELD_TABLE, page, 1), 1'b1, 1'b0);
    wait_cycles(2);
    tag = invalidate(held_key(), number, number);
    wait_command(tag, 3000);
    wait_cycles(20);

    events_before = model.events.size();
    translate(0, held_key(), va_of(region, page), 16'd8, 3'd0, allow(STATUS_FAULT), result);
    wait_events(events_before + 1);
    answered = cycle;
    wait_cycles(20);
    translate(1, held_key(), va_of(region, page, 12'h080), 16'd8, 3'd0, allow(STATUS_FAULT), result);
    wait_cycles(100);
    reads = host.reads_of(group, answered, cycle);
    events = page_events(HELD_KEY, number, events_before);
    $display("held page: %0d reads of the group and %0d events after the first fault", reads, events);
    if (reads != 0 || events != 1)
      fail($sformatf("held page: a fault after a one-page invalidation was not held, %0d reads of group %h and %0d events",
                     reads, group, events));

    // the driver maps the page again and resumes it
    set_pte(HELD_TABLE, page, pfn_for(HELD_TABLE, page, 2), 1'b1, 1'b1);
    wait_cycles(2);
    tag = resume(held_key(), number, 1'b0);
    wait_command(tag, 3000);
    translate(0, held_key(), va_of(region, page), 16'd8, 3'd0, allow(STATUS_OK), result);
    if (result.pa != {pfn_for(HELD_TABLE, page, 2), 12'd0})
      fail($sformatf("held page: after the resume got %h, expected PFN %h", result.pa, pfn_for(HELD_TABLE, page, 2)));
  endtask

  // short invalidations that cross a boundary of 64 page groups
  localparam int SPAN_KEY = 51;
  localparam logic [14:0] SPAN_TAG = 15'h0333;
  localparam int SPAN_TABLE = 311;

  function automatic logic [23:0] span_key();
    return key_of(SPAN_KEY, SPAN_TAG);
  endfunction

  // A span of at most 64 groups is purged by one probe per group, which clears only the pages in the
  // range. Pages of the same leaf outside it must still hit afterwards.
  task automatic test_short_span();
    logic [17:0] region = 18'd7;
    logic [17:0] first [3] = '{18'd500, 18'd1020, 18'd2046};
    logic [17:0] last [3] = '{18'd523, 18'd1030, 18'd2050};
    logic [17:0] outside [3] = '{18'd600, 18'd960, 18'd2100};
    logic [7:0] tag;
    longint start;
    int reads;
    request_t result;

    watchdog_cycles = 20000;
    start_block();
    setup_key(SPAN_KEY, SPAN_TAG, 12'h333);
    map_region(SPAN_KEY, region, SPAN_TABLE);
    for (int page = 400; page < 2112; page++)
      set_pte(SPAN_TABLE, 18'(page), pfn_for(SPAN_TABLE, 18'(page), 1), 1'b1, 1'b1);
    wait_cycles(2);
    model.epoch = cycle;

    foreach (first[i]) begin
      translate(0, span_key(), va_of(region, outside[i]), 16'd8, 3'd0, allow(STATUS_OK), result);
      translate(1, span_key(), va_of(region, first[i]), 16'd8, 3'd0, allow(STATUS_OK), result);
      translate(0, span_key(), va_of(region, last[i]), 16'd8, 3'd0, allow(STATUS_OK), result);
      for (int page = first[i]; page <= last[i]; page++)
        set_pte(SPAN_TABLE, 18'(page), pfn_for(SPAN_TABLE, 18'(page), 2), 1'b1, 1'b1);
      wait_cycles(2);
      tag = invalidate(span_key(), page_number(region, first[i]), page_number(region, last[i]));
      wait_command(tag, 3000);

      start = cycle;
      translate(1, span_key(), va_of(region, outside[i]), 16'd8, 3'd0, allow(STATUS_OK), result);
      reads = host.reads_of(group_address(SPAN_TABLE, outside[i]), start, cycle);
      if (reads != 0 || result.pa != {pfn_for(SPAN_TABLE, outside[i], 1), 12'd0})
        fail($sformatf("short span: page %0d outside pages %0d to %0d got %h after %0d reads, expected a hit with PFN %h",
                       outside[i], first[i], last[i], result.pa, reads, pfn_for(SPAN_TABLE, outside[i], 1)));
      for (int j = 0; j < 2; j++) begin
        logic [17:0] page = j == 0 ? first[i] : last[i];
        translate(0, span_key(), va_of(region, page), 16'd8, 3'd0, allow(STATUS_OK), result);
        if (result.pa != {pfn_for(SPAN_TABLE, page, 2), 12'd0})
          fail($sformatf("short span: page %0d in the range got %h, expected PFN %h", page, result.pa,
                         pfn_for(SPAN_TABLE, page, 2)));
      end
      $display("short span: pages %0d to %0d invalidated, page %0d read %0d times", first[i], last[i], outside[i], reads);
    end
  endtask

  // every PFN bit and the writable bit at both values in every bank
  localparam int BITS_KEY = 52;
  localparam logic [14:0] BITS_TAG = 15'h0344;
  localparam int BITS_TABLE = 312;
  localparam logic [39:0] BITS_PATTERN = 40'hAA_AAAA_AAAA;

  function automatic logic [23:0] bits_key();
    return key_of(BITS_KEY, BITS_TAG);
  endfunction

  // Group 2 holds the pattern with writable pages and group 3 its complement without. After one miss
  // per group every request hits, so its PFN comes out of the bank that holds the page.
  task automatic test_bank_bits();
    logic [17:0] region = 18'd9;
    int reads_before;
    request_t result;

    watchdog_cycles = 20000;
    start_block();
    setup_key(BITS_KEY, BITS_TAG, 12'h344);
    map_region(BITS_KEY, region, BITS_TABLE);
    for (int group = 2; group < 4; group++)
      for (int slot = 0; slot < 8; slot++)
        set_pte(BITS_TABLE, 18'(group * 8 + slot), group == 2 ? BITS_PATTERN : ~BITS_PATTERN, group == 2, 1'b1);
    wait_cycles(2);
    model.epoch = cycle;
    for (int group = 2; group < 4; group++)
      translate(0, bits_key(), va_of(region, 18'(group * 8)), 16'd8, 3'd0, allow(STATUS_OK), result);

    reads_before = host.reads_accepted;
    for (int group = 2; group < 4; group++)
      for (int slot = 0; slot < 8; slot++) begin
        logic [17:0] page = 18'(group * 8 + slot);
        logic [39:0] pfn = group == 2 ? BITS_PATTERN : ~BITS_PATTERN;
        translate(slot % 2, bits_key(), va_of(region, page, 12'h123), 16'd8, 3'd0, allow(STATUS_OK), result);
        if (result.pa != {pfn, 12'h123})
          fail($sformatf("bank bits: page %0d got %h, expected PFN %h", page, result.pa, pfn));
        translate(slot % 2, bits_key(), va_of(region, page), 16'd8, 3'd1, ALLOW_ANY, result);
        if (result.status != (group == 2 ? STATUS_OK : STATUS_ACCESS))
          fail($sformatf("bank bits: write to page %0d got %s with the page %s", page, status_name(result.status),
                         group == 2 ? "writable" : "read-only"));
      end
    if (host.reads_accepted != reads_before)
      fail($sformatf("bank bits: %0d table reads for pages whose groups were filled", host.reads_accepted - reads_before));
  endtask

  // a leader's confirm result held behind a burst of slot beats while the leaf of another region is killed
  localparam int BESIDE_KEY = 53;
  localparam logic [14:0] BESIDE_TAG = 15'h0355;
  localparam int BESIDE_TABLE = 330;
  localparam int BESIDE_LATENCY = 20;
  localparam int BESIDE_BURST = 10;
  localparam int BESIDE_BOUND = 40;
  localparam logic [17:0] BESIDE_PAGE = 18'd8;
  localparam logic [17:0] BESIDE_OTHER = 18'd16;

  function automatic logic [23:0] beside_key();
    return key_of(BESIDE_KEY, BESIDE_TAG);
  endfunction

  // Region 0 of a trial is the leader's, 1 to BESIDE_BURST the burst's and the next one the killed leaf's.
  // Four slots share a beat, so the regions are four apart.
  function automatic logic [17:0] beside_region(int trial, int number);
    return 18'(4 * ((BESIDE_BURST + 2) * trial + number) + 4);
  endfunction

  // The slot cache takes the invalidation's purge only after the leader's confirm, so the kill comes about
  // eight cycles after the confirm's result. The burst's slot beats claim the tracker's bus over those
  // cycles, and the result is still waiting when the kill of the other leaf arrives. The leader must not
  // restart for it. A restart costs a slot lookup and a leaf-table read, which puts the group read more
  // than 50 cycles after the slot beat rather than about 30.
  task automatic beside_trial(int trial, int burst_offset, int command_offset);
    logic [17:0] leader = beside_region(trial, 0);
    logic [17:0] victim = beside_region(trial, BESIDE_BURST + 1);
    logic [63:0] slot = slot_beat(BESIDE_KEY, leader);
    logic [63:0] group = group_address(BESIDE_TABLE, BESIDE_PAGE);
    longint start;
    longint beat;
    int record;
    int group_read;
    int delay;
    int unsigned number;
    logic [7:0] tag;
    bit released;
    bit queued;
    request_t result;

    translate(1, beside_key(), va_of(victim, BESIDE_OTHER), 16'd8, 3'd0, allow(STATUS_OK), result);
    start = cycle;
    for (int b = 1; b <= BESIDE_BURST; b++) begin
      host.beat_gate[slot_beat(BESIDE_KEY, beside_region(trial, b))] = 0;
      void'(send(b % 2, beside_key(), va_of(beside_region(trial, b), BESIDE_OTHER), 16'd8, 3'd0, 0, allow(STATUS_OK)));
    end
    for (int b = 1; b <= BESIDE_BURST; b++)
      wait_read("kill beside", slot_beat(BESIDE_KEY, beside_region(trial, b)), start);

    // the leader's slot beat, then the burst and the invalidation of the other region
    number = send(0, beside_key(), va_of(leader, BESIDE_PAGE), 16'd8, 3'd0, 0, allow(STATUS_OK));
    wait_read("kill beside", slot, start);
    record = nth_read(slot, start, 0);
    beat = host.read_log[record].accepted + 1 + BESIDE_LATENCY;
    released = 1'b0;
    queued = 1'b0;
    while (!released || !queued) begin
      if (!released && cycle >= beat + burst_offset) begin
        for (int b = 1; b <= BESIDE_BURST; b++)
          host.beat_gate.delete(slot_beat(BESIDE_KEY, beside_region(trial, b)));
        released = 1'b1;
      end
      if (!queued && cycle >= beat + command_offset - COMMAND_DELAY) begin
        tag = invalidate(beside_key(), page_number(victim, 18'd0), page_number(victim, 18'h3ffff));
        queued = 1'b1;
      end
      @(posedge core_clk);
    end
    wait_result(0, number, result, 3000);
    wait_command(tag, 5000);
    wait_idle();

    group_read = nth_read(group, start, 0);
    delay = group_read < 0 ? -1 : int'(host.read_log[group_read].accepted - host.read_log[record].finished);
    $display("kill beside: burst %0d and command %0d cycles after the slot beat, group read after %0d cycles",
             burst_offset, command_offset, delay);
    if (delay < 0 || delay > BESIDE_BOUND)
      fail($sformatf("kill beside: the leader's group read came %0d cycles after its slot beat, above %0d, with the burst %0d and the kill's command %0d cycles after the beat",
                     delay, BESIDE_BOUND, burst_offset, command_offset));
  endtask

  task automatic test_kill_beside();
    int unsigned latency_min = host.read_latency_min;
    int unsigned latency_max = host.read_latency_max;
    int trial = 0;

    watchdog_cycles = 40000;
    start_block();
    setup_key(BESIDE_KEY, BESIDE_TAG, 12'h355);
    for (int t = 0; t < 16; t++)
      for (int number = 0; number <= BESIDE_BURST + 1; number++)
        map_region(BESIDE_KEY, beside_region(t, number), BESIDE_TABLE);
    for (int page = 8; page < 24; page++)
      set_pte(BESIDE_TABLE, 18'(page), pfn_for(BESIDE_TABLE, 18'(page), 1), 1'b1, 1'b1);
    host.read_latency_min = BESIDE_LATENCY;
    host.read_latency_max = BESIDE_LATENCY;
    wait_cycles(2);
    model.epoch = cycle;
    for (int command_offset = 6; command_offset < 14; command_offset += 2)
      for (int burst_offset = 11; burst_offset < 15; burst_offset++) begin
        beside_trial(trial, burst_offset, command_offset);
        trial++;
      end
    host.read_latency_min = latency_min;
    host.read_latency_max = latency_max;
  endtask

  // The sign-off takes at most 12 runs, so the cases of the five mended RTL faults, the held leaf's
  // sweep case and the later directed cases follow the protocol cases in that run. Each starts from a
  // full reset, but the host keeps its read latency, so sweep_wait, which leaves it at 700 cycles,
  // comes last.
  task automatic test_mends();
    watchdog_start = cycle;
    test_hit_refill();
    watchdog_start = cycle;
    test_backlog();
    watchdog_start = cycle;
    test_inval_confirm();
    watchdog_start = cycle;
    test_error_beat();
    watchdog_start = cycle;
    test_held_page();
    watchdog_start = cycle;
    test_short_span();
    watchdog_start = cycle;
    test_bank_bits();
    watchdog_start = cycle;
    test_kill_beside();
    watchdog_start = cycle;
    test_sweep_hold();
    watchdog_start = cycle;
    test_sweep_wait();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rx_port.verbose = $test$plusargs("verbose");
    tx_port.verbose = rx_port.verbose;
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    host.seed(64'(seed) + 64'd17);
    rx_port.seed(64'(seed));
    tx_port.seed(64'(seed));
    $display("run %s, seed %0d, core period %0.3f ns, ring period %0.3f ns", test_name, seed, period_ns, ring_period_ns);
    case (test_name)
      "workload": test_workload();
      "race": test_race();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "latency": test_latency();
      "retry_full": test_retry_full();
      "sweep": test_sweep();
      "basics": test_basics();
      "slot_set": test_slot_set();
      "inval_miss": test_inval_miss();
      "random": test_random();
      "protocol": begin
        test_protocol();
        test_mends();
      end
      "inval_confirm": test_inval_confirm();
      "error_beat": test_error_beat();
      "sweep_wait": test_sweep_wait();
      "hit_refill": test_hit_refill();
      "backlog": test_backlog();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
