`timescale 1ps/1ps
// Unit test of mtt_ring and mtt_cfg with their synchronizers
module mtt_config_tb;

  logic core_clk = 0, ring_clk = 0;
  logic core_rst_n = 0, ring_rst_n = 0;
  int core_half_ps = 500;
  initial begin
    void'($value$plusargs("core_half_ps=%d", core_half_ps));
    forever #(core_half_ps) core_clk = ~core_clk;
  end
  // The ring period is 5.006 ns so that its edges drift against core_clk
  initial begin
    #1370;
    forever #2503 ring_clk = ~ring_clk;
  end

  logic core_reset, ring_reset, core_ring_reset, ring_core_reset, core_full_reset;
  mtt_reset_sync core_rs (.clk(core_clk), .rst_n_in(core_rst_n), .rst_out(core_reset));
  mtt_reset_sync ring_rs (.clk(ring_clk), .rst_n_in(ring_rst_n), .rst_out(ring_reset));
  mtt_reset_sync core_ring_rs (.clk(core_clk), .rst_n_in(ring_rst_n), .rst_out(core_ring_reset));
  mtt_reset_sync ring_core_rs (.clk(ring_clk), .rst_n_in(core_rst_n), .rst_out(ring_core_reset));
  assign core_full_reset = core_reset & core_ring_reset;

  // clearing sweep
  // With +sweep_after_reset, clear_busy stays low during the reset itself, so
  // that only ring_core_reset keeps the ring node from taking packets.
  logic clear_busy;
  int sweep;
  bit sweep_after_reset = $test$plusargs("sweep_after_reset");
  always_ff @(posedge core_clk)
    if (core_reset) begin clear_busy <= !sweep_after_reset; sweep <= 256; end
    else if (sweep > 0) begin clear_busy <= 1; sweep <= sweep - 1; end
    else clear_busy <= 0;

  logic ring_in_valid = 0, ring_out_valid;
  logic [31:0] ring_in_data = 0, ring_out_data;
  logic ring_req, ring_write, cfg_ack, cfg_busy;
  logic [15:0] ring_address;
  logic [31:0] ring_wdata, cfg_rdata;
  logic inval_active = 0, event_posted = 0;
  logic [7:0] entries_used = 0;
  logic [31:0] sweep_period, event_tail, event_head;
  logic [7:0] idle_limit;
  logic [51:5] event_base;
  logic [4:0] event_log2;
  logic key_cfg_valid, key_cfg_write, key_cfg_done = 0;
  logic [8:0] key_cfg_index;
  logic [127:0] key_cfg_wdata, key_cfg_rdata = 0;

  mtt_ring ring (.*);
  mtt_cfg cfg (.*);

  // key table, done after key_latency cycles, and reset with the core
  logic [127:0] keys [512];
  int key_latency = 3, key_count, key_writes = 0;
  always_ff @(posedge core_clk) begin
    key_cfg_done <= 0;
    if (core_reset || !key_cfg_valid || key_cfg_done) key_count <= 0;
    else if (key_count == key_latency) begin
      key_cfg_done <= 1;
      key_count <= 0;
      if (key_cfg_write) begin keys[key_cfg_index] <= key_cfg_wdata; key_writes <= key_writes + 1; end
      else key_cfg_rdata <= keys[key_cfg_index];
    end else key_count <= key_count + 1;
  end

  int errors = 0;
  task automatic check(bit ok, string what);
    if (!ok) begin errors++; $display("ERROR %0t: %s", $time, what); end
  endtask

  // ring monitor
  // A word passing through is expected at a fixed edge. Any other word is a response.
  longint cycle = 0;
  logic [32:0] expected [longint];
  logic [31:0] responses [$];
  int passed_words = 0;
  always @(posedge ring_clk) begin
    cycle = cycle + 1;
    if (expected.exists(cycle)) begin
      check(ring_out_valid && ring_out_data == expected[cycle][31:0],
            $sformatf("edge %0d: expected %h, got valid %b data %h", cycle, expected[cycle][31:0], ring_out_valid, ring_out_data));
      expected.delete(cycle);
      passed_words++;
    end else if (ring_out_valid) begin
      check(!ring_reset, "ring_out_valid during ring reset");
      responses.push_back(ring_out_data);
    end
  end

  // ring driver
  semaphore port = new(1);
  task automatic send(logic [31:0] header, logic [31:0] data, bit passes = 0, logic [31:0] out_header = 0);
    port.get();
    @(negedge ring_clk);
    ring_in_valid = 1; ring_in_data = header;
    if (passes) begin
      expected[cycle + 3] = {1'b1, out_header};
      expected[cycle + 4] = {1'b1, data};
    end
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0; ring_in_data = 32'hx;
    port.put();
  endtask

  function automatic logic [31:0] head(logic [1:0] op, logic [5:0] hops, logic [15:0] addr, bit busy = 0);
    return {op, hops, busy, 7'd0, addr};
  endfunction

  task automatic wait_response(output logic [31:0] h, output logic [31:0] d, input int limit = 4000);
    int n = 0;
    while (responses.size() < 2 && n < limit) begin @(posedge ring_clk); n++; end
    if (responses.size() < 2) begin
      check(0, "no response");
      h = 'x; d = 'x;
    end else begin
      h = responses.pop_front();
      d = responses.pop_front();
    end
  endtask

  task automatic access(logic [1:0] op, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] h, output logic [31:0] d);
    send(head(op, 0, addr), wdata);
    wait_response(h, d);
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] value);
    logic [31:0] h, d;
    access(1, addr, value, h, d);
    check(h == head(3, 0, addr) && d == value, $sformatf("write %h: ack %h %h", addr, h, d));
  endtask

  task automatic read_reg(logic [15:0] addr, logic [31:0] value);
    logic [31:0] h, d;
    access(0, addr, 32'hDEAD_0000 | addr, h, d);
    check(h == head(2, 0, addr) && d == value, $sformatf("read %h: %h %h, expected %h", addr, h, d, value));
  endtask

  task automatic expect_busy(logic [1:0] op, logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] h, d;
    access(op, addr, wdata, h, d);
    check(h == head(op | 2, 0, addr, 1) && d == wdata, $sformatf("busy answer to %h: %h %h", addr, h, d));
  endtask

  // background traffic for other nodes
  bit traffic = 0;
  int traffic_gap = 3;
  initial forever begin
    if (traffic) begin : one_packet
      logic [5:0] hops;
      logic [1:0] op;
      logic [31:0] h, out;
      hops = 6'($urandom_range(1, 63));
      op = 2'($urandom);
      h = head(op, op[1] ? 6'($urandom) : hops, 16'($urandom));
      out = h;
      if (!op[1]) out[29:24] = hops - 1;
      send(h, $urandom, 1, out);
      repeat ($urandom_range(0, traffic_gap)) @(negedge ring_clk);
    end else @(negedge ring_clk);
  end

  task automatic ring_cycles(int n); repeat (n) @(posedge ring_clk); endtask
  task automatic core_cycles(int n); repeat (n) @(posedge core_clk); endtask
  task automatic both_cycles(int n); ring_cycles(n); core_cycles(n); endtask
  task automatic wait_ready();
    wait (!core_reset && !ring_reset);
    core_cycles(3);
    wait (!clear_busy);
  endtask

  localparam logic [31:0] RESET_VALUES [0:20] = '{32'h4D54_5401, 32'h0, 32'h0, 32'h4, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
      0, 0, 0, 0, 0, 0, 0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  initial begin
    logic [31:0] h, d;
    both_cycles(8);
    core_rst_n = 1; ring_rst_n = 1;
    wait_ready();
    ring_cycles(4);

    $display("-- pass-through, hop count and responses of other nodes");
    send(head(0, 5, 16'h1234), 32'h1111_2222, 1, head(0, 4, 16'h1234));
    send(head(1, 1, 16'h0002), 32'h3333_4444, 1, head(1, 0, 16'h0002));
    send(head(2, 0, 16'h0002), 32'h5555_6666, 1, head(2, 0, 16'h0002));
    send(head(3, 0, 16'h0003), 32'h7777_8888, 1, head(3, 0, 16'h0003));
    send(head(1, 63, 16'hFFFF, 1), 32'h9999_AAAA, 1, head(1, 62, 16'hFFFF, 1));
    ring_cycles(6);
    check(passed_words == 10 && expected.size() == 0 && responses.size() == 0, "pass-through words");

    $display("-- reset values");
    for (int a = 0; a <= 20; a++) read_reg(16'(a), RESET_VALUES[a]);
    read_reg(16'h0015, 0);
    read_reg(16'h8000, 0);

    $display("-- write and read back every register");
    write_reg(16'h0002, 32'hA5A5_0F0F); read_reg(16'h0002, 32'hA5A5_0F0F);
    write_reg(16'h0003, 32'hFFFF_FF5A); read_reg(16'h0003, 32'h0000_005A);
    write_reg(16'h0004, 32'hFFFF_FFFF); read_reg(16'h0004, 32'hFFFF_FFE0);
    write_reg(16'h0005, 32'hFFFF_FFFF); read_reg(16'h0005, 32'h000F_FFFF);
    check(event_base == {20'hFFFFF, 27'h7FF_FFFF}, "event_base output");
    write_reg(16'h0004, 32'h1234_5660); write_reg(16'h0005, 32'h000A_BCDE);
    check(event_base == {20'hABCDE, 27'(32'h1234_5660 >> 5)}, "event_base output");
    write_reg(16'h0006, 32'hFFFF_FFF3); read_reg(16'h0006, 32'h13);
    write_reg(16'h0008, 32'h8765_4321); read_reg(16'h0008, 32'h8765_4321);
    for (int i = 0; i < 4; i++) write_reg(16'h0010 + 16'(i), 32'h1000_0001 * (i + 1));
    for (int i = 0; i < 4; i++) read_reg(16'h0010 + 16'(i), 32'h1000_0001 * (i + 1));
    write_reg(16'h0014, 32'h0000_FFFF); read_reg(16'h0014, 32'h1FF);
    check(sweep_period == 32'hA5A5_0F0F && idle_limit == 8'h5A && event_log2 == 5'h13 && event_tail == 32'h8765_4321,
          "register outputs");
    check(key_cfg_wdata == 128'h40000004_30000003_20000002_10000001, "key staging output");
    write_reg(16'h0000, 32'h0); read_reg(16'h0000, 32'h4D54_5401);
    write_reg(16'h0001, 32'hFFFF_FFFF); read_reg(16'h0001, 32'h0);
    write_reg(16'h0007, 32'hFFFF_FFFF); read_reg(16'h0007, 32'h0);
    write_reg(16'h0100, 32'hFFFF_FFFF); read_reg(16'h0100, 32'h0);
    check(key_writes == 0, "no key access without bits 31:30");

    $display("-- status and event_head");
    inval_active = 1; entries_used = 8'hC3;
    read_reg(16'h0001, 32'h0000_C302);
    inval_active = 0; entries_used = 0;
    for (int i = 0; i < 5; i++) begin
      @(negedge core_clk) event_posted = 1;
      @(negedge core_clk) event_posted = (i == 4);
    end
    @(negedge core_clk) event_posted = 0;
    read_reg(16'h0007, 6);
    check(event_head == 6, "event_head output");

    $display("-- key table write and read");
    for (int i = 0; i < 4; i++) write_reg(16'h0010 + 16'(i), 32'hC0DE_0000 + 32'(i));
    key_latency = 7;
    write_reg(16'h0014, 32'h8000_0123);
    check(keys[9'h123] == 128'hC0DE0003_C0DE0002_C0DE0001_C0DE0000 && key_writes == 1, "key write reached the table");
    for (int i = 0; i < 4; i++) write_reg(16'h0010 + 16'(i), 0);
    keys[9'h0AB] = 128'h0BAD_F00D_1122_3344_5566_7788_99AA_BBCC;
    write_reg(16'h0014, 32'h4000_00AB);
    for (int i = 0; i < 4; i++) read_reg(16'h0010 + 16'(i), keys[9'h0AB][32 * i +: 32]);
    read_reg(16'h0014, 32'h0AB);
    write_reg(16'h0014, 32'hC000_0040);
    check(keys[9'h040] == keys[9'h0AB] && key_writes == 2, "bit 31 wins over bit 30");

    $display("-- busy while a transfer is held");
    key_latency = 200;
    fork
      write_reg(16'h0014, 32'h8000_0001);
      begin
        ring_cycles(8);
        send(head(0, 0, 16'h0002), 32'h0000_0077, 1, head(2, 0, 16'h0002, 1));
        send(head(1, 0, 16'h0003), 32'h0000_0011, 1, head(3, 0, 16'h0003, 1));
      end
    join
    read_reg(16'h0003, 32'h5A);
    key_latency = 3;

    $display("-- response in a gap of passing traffic");
    traffic = 1; traffic_gap = 3;
    for (int i = 0; i < 20; i++) begin
      write_reg(16'h0008, 32'(i * 7919)); read_reg(16'h0008, 32'(i * 7919));
    end
    // the response waits while every gap is a single cycle
    traffic = 0;
    ring_cycles(8);
    send(head(0, 0, 16'h0002), 0);
    traffic_gap = 0;
    traffic = 1;
    ring_cycles(100);
    check(responses.size() == 0, "no response while the ring is full");
    traffic = 0;
    wait_response(h, d);
    check(h == head(2, 0, 16'h0002) && d == 32'hA5A5_0F0F, "response after a full ring");
    ring_cycles(10);
    check(expected.size() == 0, "traffic words all passed on time");

    $display("-- busy while the core is in reset and in its clearing sweep");
    core_rst_n = 0;
    both_cycles(4);
    expect_busy(0, 16'h0002, 32'h44);
    expect_busy(1, 16'h0002, 32'h55);
    core_rst_n = 1;
    wait (!core_reset);
    both_cycles(2);
    check(clear_busy, "sweep running");
    expect_busy(1, 16'h0002, 32'h66);
    wait_ready();
    ring_cycles(3);
    read_reg(16'h0002, 32'hA5A5_0F0F);
    read_reg(16'h0007, 6);
    read_reg(16'h0003, 32'h5A);

    $display("-- core reset alone during a key-table access");
    key_latency = 400;
    fork
      expect_busy(1, 16'h0014, 32'h8000_0002);
      begin
        wait (key_cfg_valid);
        core_cycles(20);
        core_rst_n = 0;
        both_cycles(5);
        core_rst_n = 1;
      end
    join
    both_cycles(4);
    check(!key_cfg_valid && !cfg_ack, "core side idle after the busy answer");
    wait_ready();
    key_latency = 3;
    ring_cycles(3);
    write_reg(16'h0014, 32'h8000_0002);
    check(key_writes == 4, "key write after the core reset");
    read_reg(16'h0008, 32'(19 * 7919));

    $display("-- core reset alone while the acknowledge is up");
    // a read answered just before the reset keeps its data
    fork
      read_reg(16'h0006, 32'h13);
      begin
        wait (cfg_ack);
        core_rst_n = 0;
        both_cycles(5);
        core_rst_n = 1;
      end
    join
    wait_ready();
    ring_cycles(3);
    read_reg(16'h0006, 32'h13);

    $display("-- ring reset during a key-table write");
    for (int i = 0; i < 4; i++) write_reg(16'h0010 + 16'(i), 32'hFACE_0000 + 32'(i));
    key_latency = 100;
    send(head(1, 0, 16'h0014), 32'h8000_0155);
    wait (key_cfg_valid);
    ring_rst_n = 0;
    ring_cycles(2);
    check(!ring_out_valid, "ring_out_valid low in reset");
    both_cycles(4);
    ring_rst_n = 1;
    wait (!ring_reset);
    responses.delete();
    // the ring takes a new packet while the old access runs, and waits for it
    send(head(0, 0, 16'h0014), 0);
    wait_response(h, d);
    check(h == head(2, 0, 16'h0014) && d == 32'h155, "read after the cut transfer");
    check(keys[9'h155] == 128'hFACE0003_FACE0002_FACE0001_FACE0000 && key_writes == 5, "cut key write applied whole");
    key_latency = 3;

    $display("-- ring reset just after a register write reaches the core");
    send(head(1, 0, 16'h0002), 32'h0BAD_CAFE);
    wait (ring_req);
    ring_rst_n = 0;
    both_cycles(6);
    ring_rst_n = 1;
    wait (!ring_reset);
    responses.delete();
    both_cycles(4);
    check(!cfg_ack, "core side dropped its acknowledge");
    read_reg(16'h0002, 32'h0BAD_CAFE);

    $display("-- ring reset in the middle of a packet");
    port.get();
    @(negedge ring_clk); ring_in_valid = 1; ring_in_data = head(1, 0, 16'h0003);
    ring_rst_n = 0;
    @(negedge ring_clk); ring_in_data = 32'h77;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    @(posedge ring_clk); @(posedge ring_clk);
    // second word of a cut packet, shaped like a header
    @(negedge ring_clk); ring_in_data = head(1, 0, 16'h0002);
    @(negedge ring_clk); ring_in_data = 32'h1234_5678;
    @(negedge ring_clk); ring_in_valid = 0;
    port.put();
    ring_cycles(30);
    check(responses.size() == 0 && !ring_req, "cut packet dropped");
    read_reg(16'h0002, 32'h0BAD_CAFE);
    read_reg(16'h0003, 32'h5A);

    $display("-- header for this node with no data word");
    port.get();
    @(negedge ring_clk); ring_in_valid = 1; ring_in_data = head(1, 0, 16'h0002);
    @(negedge ring_clk); ring_in_valid = 0; ring_in_data = 32'h0;
    port.put();
    ring_cycles(30);
    check(responses.size() == 0 && !ring_req, "lone header dropped");
    read_reg(16'h0002, 32'h0BAD_CAFE);

    $display("-- full reset");
    core_rst_n = 0; ring_rst_n = 0;
    both_cycles(6);
    core_rst_n = 1; ring_rst_n = 1;
    wait_ready();
    ring_cycles(3);
    read_reg(16'h0002, 0);
    read_reg(16'h0003, 4);
    read_reg(16'h0007, 0);

    if (errors == 0) $display("PASS mtt_config_tb");
    else $display("FAIL mtt_config_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL mtt_config_tb: watchdog");
    $finish;
  end

endmodule
