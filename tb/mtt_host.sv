// Host memory and AXI4 slave of the testbench
module mtt_host
  import mtt_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [63:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [63:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp
);

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d host: %s", cycle, message);
  endfunction

  // knobs
  int unsigned read_latency_min = 4;
  int unsigned read_latency_max = 12;
  int unsigned ar_ready_percent = 100;
  int unsigned aw_ready_percent = 100;
  int unsigned w_ready_percent = 100;
  int unsigned r_gap_percent = 0;
  int unsigned b_latency_min = 2;
  int unsigned b_latency_max = 6;
  int unsigned b_error_percent = 0;
  bit hold_ar = 0;
  bit hold_aw = 0;
  bit hold_w = 0;
  bit hold_r = 0;
  bit hold_b = 0;
  bit reorder = 1;
  longint slow_address [longint unsigned];
  // beats that a read of this address may return for now (0 holds it whole, 1 holds its second beat)
  int beat_gate [longint unsigned];

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40:9];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_word() % 100 < percent;
  endfunction

  function automatic void seed(longint value);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (value * 64'h2545_f491_4f6c_dd1d);
    if (random_state == 0)
      random_state = 1;
  endfunction

  // memory, with the history of every word
  typedef struct {
    longint      stamp;
    logic [63:0] value;
  } change_t;

  typedef struct {
    longint unsigned word;
    logic [63:0]     value;
  } poke_t;

  logic [63:0] words [longint unsigned];
  change_t history [longint unsigned][$];
  poke_t pokes [$];
  bit error_beats [longint unsigned];

  function automatic void store(longint unsigned word, logic [63:0] value, longint stamp);
    change_t change;
    change.stamp = stamp;
    change.value = value;
    words[word] = value;
    history[word].push_back(change);
  endfunction

  // Writes from the bench take effect at the next edge, so the slave and the model see them at one time.
  function automatic void poke(logic [63:0] address, logic [63:0] value);
    poke_t item;
    item.word = address >> 3;
    item.value = value;
    pokes.push_back(item);
  endfunction

  function automatic logic [63:0] peek(logic [63:0] address);
    longint unsigned word = address >> 3;
    for (int i = pokes.size() - 1; i >= 0; i--)
      if (pokes[i].word == word)
        return pokes[i].value;
    return words.exists(word) ? words[word] : 64'd0;
  endfunction

  function automatic logic [63:0] word_at(logic [63:0] address, longint stamp);
    longint unsigned word = address >> 3;
    logic [63:0] value = 64'd0;
    if (!history.exists(word))
      return 64'd0;
    for (int i = 0; i < history[word].size(); i++)
      if (history[word][i].stamp <= stamp)
        value = history[word][i].value;
    return value;
  endfunction

  function automatic void changes_between(logic [63:0] address, longint low, longint high, ref longint stamps[$]);
    longint unsigned word = address >> 3;
    if (!history.exists(word))
      return;
    for (int i = 0; i < history[word].size(); i++)
      if (history[word][i].stamp > low && history[word][i].stamp <= high)
        stamps.push_back(history[word][i].stamp);
  endfunction

  function automatic void values_until(logic [63:0] address, longint stamp, ref logic [63:0] values[$]);
    longint unsigned word = address >> 3;
    if (!history.exists(word))
      return;
    for (int i = 0; i < history[word].size(); i++)
      if (history[word][i].stamp <= stamp)
        values.push_back(history[word][i].value);
  endfunction

  function automatic longint last_change(logic [63:0] address);
    longint unsigned word = address >> 3;
    if (!history.exists(word) || history[word].size() == 0)
      return -1;
    return history[word][history[word].size() - 1].stamp;
  endfunction

  function automatic void mark_error(logic [63:0] address);
    error_beats[address >> 5] = 1'b1;
  endfunction

  function automatic void clear_error(logic [63:0] address);
    error_beats.delete(address >> 5);
  endfunction

  function automatic bit is_error(logic [63:0] address);
    return error_beats.exists(address >> 5);
  endfunction

  // tables that reads may address
  logic [39:0] top_tables [$];
  logic [39:0] leaf_tables [$];

  function automatic void allow_top(logic [39:0] base);
    foreach (top_tables[i])
      if (top_tables[i] == base)
        return;
    top_tables.push_back(base);
  endfunction

  function automatic void allow_leaf(logic [39:0] base);
    foreach (leaf_tables[i])
      if (leaf_tables[i] == base)
        return;
    leaf_tables.push_back(base);
  endfunction

  function automatic bit inside_table(logic [63:0] address, ref logic [39:0] bases[$]);
    foreach (bases[i]) begin
      logic [63:0] start = {12'd0, bases[i], 12'd0};
      if (address >= start && address < start + 64'(TABLE_BYTES))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // read log, by address, for the latency classification
  typedef struct {
    longint      accepted;
    longint      finished;
    logic [63:0] address;
    logic [7:0]  len;
    logic [5:0]  id;
  } read_record_t;

  read_record_t read_log [$];
  int reads_by_address [longint unsigned][$];

  function automatic int reads_of(logic [63:0] address, longint low, longint high);
    int count = 0;
    if (!reads_by_address.exists(address))
      return 0;
    for (int i = 0; i < reads_by_address[address].size(); i++) begin
      read_record_t record = read_log[reads_by_address[address][i]];
      if (record.accepted >= low && record.accepted <= high)
        count++;
    end
    return count;
  endfunction

  // A read counts against a request when it was on the bus, or had just returned, while the request waited.
  function automatic bit read_overlaps(logic [63:0] address, longint accepted, longint answered, int settle);
    if (!reads_by_address.exists(address))
      return 1'b0;
    for (int i = 0; i < reads_by_address[address].size(); i++) begin
      read_record_t record = read_log[reads_by_address[address][i]];
      if (record.accepted <= answered && (record.finished < 0 || record.finished + settle >= accepted))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // outstanding reads
  typedef struct {
    logic [5:0]   id;
    logic [63:0]  address;
    int           beats;
    int           sent;
    logic [255:0] data0;
    logic [255:0] data1;
    logic [1:0]   resp0;
    logic [1:0]   resp1;
    longint       ready_at;
    bit           early;
    int           record;
  } read_t;

  read_t reads [$];
  int burst = -1;

  // writes
  typedef struct {
    logic [63:0] address;
    longint      accepted;
    longint      offered;
    bit          early;
  } address_beat_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    longint       accepted;
    longint       offered;
  } data_beat_t;

  typedef struct {
    longint ready_at;
    bit     early;
  } response_t;

  address_beat_t aw_queue [$];
  data_beat_t w_queue [$];
  response_t b_queue [$];
  host_write_t writes [$];
  int writes_total = 0;
  int zero_strobe_writes = 0;

  // core reset alone
  longint reset_fall = -1;
  longint last_full_reset = 0;
  bit core_was_low = 1'b0;
  int early_reads = 0;
  int early_writes = 0;
  bit ar_offer_early = 1'b0;
  bit aw_offer_early = 1'b0;
  int reads_accepted = 0;
  int new_offers_checked = 0;

  // previous edge, for the stable-payload checks
  logic        last_arvalid = 1'b0;
  logic        last_arready = 1'b0;
  logic [5:0]  last_arid = '0;
  logic [63:0] last_araddr = '0;
  logic [7:0]  last_arlen = '0;
  logic        last_awvalid = 1'b0;
  logic        last_awready = 1'b0;
  logic [63:0] last_awaddr = '0;
  logic        last_wvalid = 1'b0;
  logic        last_wready = 1'b0;
  logic [255:0] last_wdata = '0;
  logic [31:0] last_wstrb = '0;
  logic        last_wlast = 1'b0;
  longint      ar_offered_at = 0;
  longint      aw_offered_at = 0;
  longint      w_offered_at = 0;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = '0;
  end

  function automatic logic [255:0] beat_data(logic [63:0] address);
    logic [255:0] data;
    for (int j = 0; j < 4; j++)
      data[64*j +: 64] = words.exists((address >> 3) + j) ? words[(address >> 3) + j] : 64'd0;
    return data;
  endfunction

  function automatic void accept_read();
    read_t read;
    read_record_t record;
    longint extra = 0;
    record.accepted = cycle;
    record.finished = -1;
    record.address = axi_araddr;
    record.len = axi_arlen;
    record.id = axi_arid;
    read_log.push_back(record);
    reads_by_address[axi_araddr].push_back(read_log.size() - 1);
    reads_accepted++;

    if (axi_arlen > 8'd1)
      fail($sformatf("arlen %0d at %h", axi_arlen, axi_araddr));
    if (axi_arlen == 8'd0 && axi_araddr[4:0] != 5'd0)
      fail($sformatf("slot read %h not aligned to 32 bytes", axi_araddr));
    if (axi_arlen == 8'd1 && axi_araddr[5:0] != 6'd0)
      fail($sformatf("PTE group read %h not aligned to 64 bytes", axi_araddr));
    if (axi_araddr[63:52] != 12'd0)
      fail($sformatf("read address %h beyond 52 bits", axi_araddr));
    if (axi_arlen == 8'd0 && !inside_table(axi_araddr, top_tables))
      fail($sformatf("slot read %h outside every top-level table", axi_araddr));
    if (axi_arlen == 8'd1 && !inside_table(axi_araddr, leaf_tables))
      fail($sformatf("PTE group read %h outside every leaf table", axi_araddr));
    foreach (reads[i])
      if (reads[i].id == axi_arid)
        fail($sformatf("read %h with ID %0d while the read %h of that ID is outstanding", axi_araddr, axi_arid,
                       reads[i].address));

    read.id = axi_arid;
    read.address = axi_araddr;
    read.beats = axi_arlen == 8'd1 ? 2 : 1;
    read.sent = 0;
    read.data0 = beat_data(axi_araddr);
    read.data1 = beat_data(axi_araddr + 64'd32);
    read.resp0 = is_error(axi_araddr) ? 2'b10 : 2'b00;
    read.resp1 = is_error(axi_araddr + 64'd32) ? 2'b10 : 2'b00;
    if (slow_address.exists(axi_araddr))
      extra = slow_address[axi_araddr];
    read.ready_at = cycle + longint'(random_range(read_latency_min, read_latency_max)) + extra;
    read.early = ar_offer_early;
    read.record = read_log.size() - 1;
    if (ar_offer_early) begin
      early_reads++;
      ar_offer_early = 1'b0;
    end
    reads.push_back(read);
  endfunction

  function automatic bit gated(int index);
    return beat_gate.exists(reads[index].address) && reads[index].sent >= beat_gate[reads[index].address];
  endfunction

  function automatic bit eligible(int index);
    if (reads[index].ready_at > cycle || gated(index))
      return 1'b0;
    for (int i = 0; i < index; i++)
      if (reads[i].id == reads[index].id)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void pair_writes();
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      address_beat_t address_beat = aw_queue.pop_front();
      data_beat_t data_beat = w_queue.pop_front();
      host_write_t write;
      response_t response;

      write.stamp = address_beat.accepted > data_beat.accepted ? address_beat.accepted : data_beat.accepted;
      write.address = address_beat.address[51:0];
      write.data = data_beat.data;
      write.strobe = data_beat.strobe;
      write.offered = address_beat.offered;
      writes.push_back(write);
      writes_total++;

      if (data_beat.strobe == 32'd0) begin
        zero_strobe_writes++;
        if (!address_beat.early || reset_fall < 0 || data_beat.offered < reset_fall)
          fail($sformatf("write to %h with wstrb zero, not the data of an address accepted before a core reset", address_beat.address));
      end
      for (int j = 0; j < 4; j++) begin
        logic [63:0] value = words.exists((address_beat.address >> 3) + j) ? words[(address_beat.address >> 3) + j] : 64'd0;
        bit touched = 1'b0;
        for (int b = 0; b < 8; b++)
          if (data_beat.strobe[8*j + b]) begin
            value[8*b +: 8] = data_beat.data[64*j + 8*b +: 8];
            touched = 1'b1;
          end
        if (touched)
          store((address_beat.address >> 3) + j, value, 2 * cycle);
      end

      response.ready_at = cycle + longint'(random_range(b_latency_min, b_latency_max));
      response.early = address_beat.early;
      b_queue.push_back(response);
    end
  endfunction

  always @(posedge clk) begin
    bit full_reset;
    bit ar_new_offer;
    bit aw_new_offer;

    // bench writes
    foreach (pokes[i])
      store(pokes[i].word, pokes[i].value, 2 * cycle - 1);
    pokes.delete();

    // resets
    if (!core_rst_n && !ring_rst_n)
      last_full_reset = cycle;
    full_reset = cycle < last_full_reset + 8;
    if (!core_rst_n && !core_was_low) begin
      reset_fall = ring_rst_n ? cycle : -1;
      core_was_low = 1'b1;
    end
    if (core_rst_n)
      core_was_low = 1'b0;

    // Nothing is judged or accepted until both resets have acted and been released.
    if (full_reset) begin
      reads.delete();
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      burst = -1;
      early_reads = 0;
      early_writes = 0;
      ar_offer_early = 1'b0;
      aw_offer_early = 1'b0;
      last_arvalid <= 1'b0;
      last_awvalid <= 1'b0;
      last_wvalid <= 1'b0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin

      // The reset reaches the master's logic two edges after it falls; all open or offered before then is early.
      if (reset_fall >= 0 && cycle == reset_fall + 2) begin
        early_reads = reads.size();
        foreach (reads[i])
          reads[i].early = 1'b1;
        early_writes = aw_queue.size() + b_queue.size();
        foreach (aw_queue[i])
          aw_queue[i].early = 1'b1;
        foreach (b_queue[i])
          b_queue[i].early = 1'b1;
        ar_offer_early = axi_arvalid;
        aw_offer_early = axi_awvalid;
      end

      // ready outputs that stay high outside a full reset
      if (!(axi_rready && axi_bready))
        fail($sformatf("rready %0d bready %0d low outside a full reset", axi_rready, axi_bready));

      // stable payloads
      if (last_arvalid && !last_arready && (!axi_arvalid || axi_arid != last_arid || axi_araddr != last_araddr || axi_arlen != last_arlen))
        fail($sformatf("AR changed before its transfer: was id %0d addr %h len %0d, now valid %0d id %0d addr %h len %0d",
                       last_arid, last_araddr, last_arlen, axi_arvalid, axi_arid, axi_araddr, axi_arlen));
      if (last_awvalid && !last_awready && (!axi_awvalid || axi_awaddr != last_awaddr))
        fail($sformatf("AW changed before its transfer: was %h, now valid %0d addr %h", last_awaddr, axi_awvalid, axi_awaddr));
      if (last_wvalid && !last_wready && (!axi_wvalid || axi_wdata != last_wdata || axi_wstrb != last_wstrb || axi_wlast != last_wlast))
        fail($sformatf("W changed before its transfer: strobe %h to %h, valid %0d", last_wstrb, axi_wstrb, axi_wvalid));

      ar_new_offer = axi_arvalid && !(last_arvalid && !last_arready);
      aw_new_offer = axi_awvalid && !(last_awvalid && !last_awready);
      if (ar_new_offer)
        ar_offered_at = cycle;
      if (aw_new_offer)
        aw_offered_at = cycle;
      if (axi_wvalid && !(last_wvalid && !last_wready))
        w_offered_at = cycle;

      // no new transfer before the earlier ones finish
      if (reset_fall >= 0 && cycle > reset_fall + 2 && (ar_new_offer || aw_new_offer)) begin
        new_offers_checked++;
        if (early_reads > 0 || early_writes > 0 || ar_offer_early || aw_offer_early)
          fail($sformatf("new %s offered with %0d reads and %0d writes from before the core reset still open",
                         ar_new_offer ? "AR" : "AW", early_reads, early_writes));
      end

      // read address
      if (axi_arvalid && axi_arready)
        accept_read();

      // read data
      if (axi_rvalid && axi_rready && burst >= 0) begin
        reads[burst].sent++;
        if (reads[burst].sent == reads[burst].beats) begin
          read_log[reads[burst].record].finished = cycle;
          if (reads[burst].early && early_reads > 0)
            early_reads--;
          reads.delete(burst);
          burst = -1;
        end
      end

      // write address and data
      if (axi_awvalid && axi_awready) begin
        address_beat_t address_beat;
        address_beat.address = axi_awaddr;
        address_beat.accepted = cycle;
        address_beat.offered = aw_offered_at;
        address_beat.early = aw_offer_early;
        if (aw_offer_early) begin
          early_writes++;
          aw_offer_early = 1'b0;
        end
        if (axi_awaddr[4:0] != 5'd0 || axi_awaddr[63:52] != 12'd0)
          fail($sformatf("write address %h not a 32-byte slot", axi_awaddr));
        aw_queue.push_back(address_beat);
      end
      if (axi_wvalid && axi_wready) begin
        data_beat_t data_beat;
        data_beat.data = axi_wdata;
        data_beat.strobe = axi_wstrb;
        data_beat.accepted = cycle;
        data_beat.offered = w_offered_at;
        if (!axi_wlast)
          fail("W beat without wlast");
        if (axi_wstrb != 32'hffff_ffff && axi_wstrb != 32'd0)
          fail($sformatf("wstrb %h neither all ones nor zero", axi_wstrb));
        w_queue.push_back(data_beat);
      end
      pair_writes();

      // write response
      if (axi_bvalid && axi_bready) begin
        response_t response;
        response = b_queue.pop_front();
        if (response.early && early_writes > 0)
          early_writes--;
      end

      last_arvalid <= axi_arvalid;
      last_arready <= axi_arready;
      last_arid <= axi_arid;
      last_araddr <= axi_araddr;
      last_arlen <= axi_arlen;
      last_awvalid <= axi_awvalid;
      last_awready <= axi_awready;
      last_awaddr <= axi_awaddr;
      last_wvalid <= axi_wvalid;
      last_wready <= axi_wready;
      last_wdata <= axi_wdata;
      last_wstrb <= axi_wstrb;
      last_wlast <= axi_wlast;

      // next outputs
      axi_arready <= !hold_ar && chance(ar_ready_percent);
      axi_awready <= !hold_aw && chance(aw_ready_percent);
      axi_wready <= !hold_w && chance(w_ready_percent);

      if (!(axi_rvalid && !axi_rready)) begin
        if (burst < 0 && !hold_r && !chance(r_gap_percent)) begin
          int candidates [$];
          candidates.delete();
          for (int i = 0; i < reads.size(); i++)
            if (eligible(i))
              candidates.push_back(i);
          if (candidates.size() > 0)
            burst = reorder ? candidates[random_word() % candidates.size()] : candidates[0];
        end
        // A gated read gives up the bus, so that other reads may return between its beats.
        if (burst >= 0 && gated(burst))
          burst = -1;
        if (burst >= 0 && !(reads[burst].sent > 0 && chance(r_gap_percent))) begin
          axi_rvalid <= 1'b1;
          axi_rid <= reads[burst].id;
          axi_rdata <= reads[burst].sent == 0 ? reads[burst].data0 : reads[burst].data1;
          axi_rresp <= reads[burst].sent == 0 ? reads[burst].resp0 : reads[burst].resp1;
          axi_rlast <= reads[burst].sent == reads[burst].beats - 1;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end

      if (!(axi_bvalid && !axi_bready)) begin
        if (b_queue.size() > 0 && b_queue[0].ready_at <= cycle && !hold_b) begin
          axi_bvalid <= 1'b1;
          axi_bresp <= chance(b_error_percent) ? 2'b10 : 2'b00;
        end else
          axi_bvalid <= 1'b0;
      end
    end
  end

  function automatic int open_reads();
    return reads.size();
  endfunction

  function automatic int open_writes();
    return aw_queue.size() + b_queue.size();
  endfunction

endmodule
