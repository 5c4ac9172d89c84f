// Reference model and scoreboard of the testbench
module mtt_ref
  import mtt_tb_pkg::*;
(
  input logic   clk,
  input longint cycle
);

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d model: %s", cycle, message);
  endfunction

  // The tracker entry count is not visible at the ports; the bench assumes at least 16 entries.
  localparam int ENTRY_MINIMUM = 16;
  localparam int SLOT_WAYS = 4;
  localparam int RELEASE_MARGIN = 300;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // translations are judged only from this edge on, once the bench has built its tables
  longint epoch = 0;

  // key contexts, with the ring times of each write
  typedef struct {
    longint       sent;
    longint       acked;
    key_context_t setting;
  } context_change_t;

  context_change_t settings [512][$];

  function automatic void context_sent(int index, key_context_t setting, longint stamp);
    context_change_t change;
    change.sent = stamp;
    change.acked = NEVER;
    change.setting = setting;
    settings[index].push_back(change);
  endfunction

  function automatic void context_acked(int index, longint stamp);
    settings[index][settings[index].size() - 1].acked = stamp;
  endfunction

  function automatic void context_refused(int index);
    void'(settings[index].pop_back());
  endfunction

  function automatic key_context_t context_now(int index);
    if (settings[index].size() == 0)
      return '0;
    return settings[index][settings[index].size() - 1].setting;
  endfunction

  // every context a request accepted at one edge and answered at another may have used
  function automatic void context_candidates(int index, longint accepted, longint answered, ref key_context_t found[$]);
    int count = settings[index].size();
    if (count == 0 || settings[index][0].acked >= accepted)
      found.push_back('0);
    for (int i = 0; i < count; i++) begin
      bit superseded = i + 1 < count && settings[index][i + 1].acked < accepted;
      if (settings[index][i].sent <= answered && !superseded)
        found.push_back(settings[index][i].setting);
    end
  endfunction

  // registers as the bench last wrote them
  logic [51:0] event_base = '0;
  logic [4:0]  event_log2 = '0;
  logic [31:0] sweep_period = '0;
  logic [7:0]  idle_limit = 8'd4;

  typedef struct {
    longint      stamp;
    logic [31:0] value;
  } tail_change_t;

  tail_change_t tail_history [$];

  function automatic void tail_sent(logic [31:0] value);
    tail_change_t change;
    change.stamp = cycle;
    change.value = value;
    tail_history.push_back(change);
  endfunction

  function automatic logic [31:0] tail_at(longint stamp);
    logic [31:0] value = '0;
    foreach (tail_history[i])
      if (tail_history[i].stamp <= stamp)
        value = tail_history[i].value;
    return value;
  endfunction

  // commands
  typedef struct {
    logic [7:0]  tag;
    logic [3:0]  opcode;
    logic [8:0]  key_index;
    logic [35:0] first;
    logic [35:0] last;
    bit          region;
    longint      accepted;
    longint      done;
    bit          dropped;
    bit          during_invalidation;
  } command_t;

  command_t commands [$];
  int completions = 0;
  int invalidations_done = 0;
  int resumes_done = 0;

  typedef struct {
    logic [8:0]  key_index;
    logic [35:0] first;
    logic [35:0] last;
    longint      stamp;
  } release_t;

  release_t releases [$];

  function automatic bit invalidation_active(longint stamp);
    foreach (commands[i])
      if (commands[i].opcode == OP_INVALIDATE && !commands[i].dropped && commands[i].accepted <= stamp
          && (commands[i].done < 0 || commands[i].done >= stamp))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void command_accepted(logic [127:0] data);
    command_t command;
    release_t freed;
    command.tag = data[11:4];
    command.opcode = data[3:0];
    command.key_index = data[20:12];
    command.first = data[71:36];
    command.last = data[107:72];
    command.region = data[108];
    command.accepted = cycle;
    command.done = -1;
    command.dropped = 1'b0;
    command.during_invalidation = invalidation_active(cycle);
    if (command.opcode == OP_INVALIDATE) begin
      int waiting = 0;
      foreach (commands[i])
        if (commands[i].opcode == OP_INVALIDATE && commands[i].done < 0 && !commands[i].dropped)
          waiting++;
      if (waiting >= 2)
        fail($sformatf("invalidation tag %0d accepted while one is active and another waits", command.tag));
    end
    foreach (commands[i])
      if (commands[i].done < 0 && !commands[i].dropped && commands[i].tag == command.tag)
        fail($sformatf("bench reused command tag %0d", command.tag));
    if (command.opcode == OP_RESUME && command.region) begin
      command.first = {data[71:54], 18'd0};
      command.last = {data[71:54], 18'h3ffff};
    end else if (command.opcode == OP_RESUME)
      command.last = command.first;
    commands.push_back(command);
    if (command.opcode == OP_INVALIDATE || command.opcode == OP_RESUME) begin
      freed.key_index = command.key_index;
      freed.first = command.first;
      freed.last = command.last;
      freed.stamp = cycle;
      releases.push_back(freed);
    end
  endfunction

  function automatic void command_done(logic [7:0] tag);
    int found = -1;
    completions++;
    foreach (commands[i])
      if (found < 0 && commands[i].done < 0 && !commands[i].dropped && commands[i].tag == tag)
        found = i;
    if (found < 0) begin
      fail($sformatf("completion of tag %0d, which no outstanding command has", tag));
      return;
    end
    commands[found].done = cycle;
    case (commands[found].opcode)
      OP_INVALIDATE: begin
        invalidations_done++;
        for (int i = 0; i < found; i++)
          if (commands[i].opcode == OP_INVALIDATE && commands[i].done < 0 && !commands[i].dropped)
            fail($sformatf("invalidation tag %0d completed before the older invalidation tag %0d", tag, commands[i].tag));
      end
      OP_RESUME: begin
        resumes_done++;
        if (commands[found].during_invalidation && cycle - commands[found].accepted > 4)
          fail($sformatf("resume tag %0d took %0d cycles during an invalidation", tag, cycle - commands[found].accepted));
        release_holds(commands[found].key_index, commands[found].first, commands[found].last);
      end
      default:
        if (cycle - commands[found].accepted > 4)
          fail($sformatf("no-operation tag %0d took %0d cycles", tag, cycle - commands[found].accepted));
    endcase
    if (commands[found].opcode == OP_INVALIDATE)
      release_holds(commands[found].key_index, commands[found].first, commands[found].last);
  endfunction

  function automatic int commands_open();
    int count = 0;
    foreach (commands[i])
      if (commands[i].done < 0 && !commands[i].dropped)
        count++;
    return count;
  endfunction

  function automatic bit command_complete(logic [7:0] tag);
    for (int i = commands.size() - 1; i >= 0; i--)
      if (commands[i].tag == tag)
        return commands[i].done >= 0 || commands[i].dropped;
    return 1'b0;
  endfunction

  function automatic void check_commands_finished();
    foreach (commands[i])
      if (commands[i].done < 0 && !commands[i].dropped)
        fail($sformatf("command tag %0d opcode %0d accepted at %0d never completed", commands[i].tag, commands[i].opcode,
                       commands[i].accepted));
  endfunction

  // core resets
  longint resets [$];

  function automatic longint last_reset_before(longint stamp);
    longint found = 0;
    foreach (resets[i])
      if (resets[i] <= stamp)
        found = resets[i];
    return found;
  endfunction

  // request log, by key index and page, for the events
  typedef struct {
    logic [23:0] key;
    logic [35:0] page;
    bit          port;
    bit          writes;
    longint      accepted;
    longint      answered;
    logic [2:0]  status;
  } logged_t;

  logged_t request_log [$];
  int log_by_page [longint unsigned][$];
  int log_by_region [longint unsigned][$];

  function automatic longint unsigned page_key(logic [8:0] key_index, logic [35:0] page);
    return {19'd0, key_index, page};
  endfunction

  function automatic longint unsigned region_key(logic [8:0] key_index, logic [17:0] region);
    return {37'd0, key_index, region};
  endfunction

  // model of what the block may hold
  typedef struct {
    longint since;
  } hold_t;

  hold_t page_holds [longint unsigned];
  hold_t region_holds [longint unsigned];
  bit regions_in_play [longint unsigned];
  int open_pages [longint unsigned];

  typedef struct {
    longint          stamp;
    longint unsigned page;
  } recent_t;

  recent_t recent_misses [$];

  function automatic void release_holds(logic [8:0] key_index, logic [35:0] first, logic [35:0] last);
    longint unsigned keys [$];
    foreach (page_holds[k])
      if (k[44:36] == key_index && k[35:0] >= first && k[35:0] <= last)
        keys.push_back(k);
    foreach (keys[i])
      page_holds.delete(keys[i]);
    keys.delete();
    foreach (region_holds[k])
      if (k[26:18] == key_index && {k[17:0], 18'h3ffff} >= first && {k[17:0], 18'd0} <= last)
        keys.push_back(k);
    foreach (keys[i])
      region_holds.delete(keys[i]);
  endfunction

  function automatic void core_reset(longint stamp);
    release_t freed;
    resets.push_back(stamp);
    page_holds.delete();
    region_holds.delete();
    regions_in_play.delete();
    open_pages.delete();
    recent_misses.delete();
    foreach (commands[i])
      if (commands[i].done < 0)
        commands[i].dropped = 1'b1;
    freed.key_index = '0;
    freed.first = '0;
    freed.last = '1;
    freed.stamp = stamp;
    for (int k = 0; k < 512; k++) begin
      freed.key_index = 9'(k);
      releases.push_back(freed);
    end
  endfunction

  // pages that the block has never seen since they were last written, declared by the bench
  typedef struct {
    logic [8:0]  key_index;
    logic [35:0] first;
    logic [35:0] last;
    longint      stamp;
  } fresh_t;

  fresh_t fresh_marks [$];

  function automatic void mark_fresh(int key_index, logic [35:0] first, logic [35:0] last);
    fresh_t mark;
    mark.key_index = 9'(key_index);
    mark.first = first;
    mark.last = last;
    mark.stamp = cycle;
    fresh_marks.push_back(mark);
  endfunction

  // the latest edge before which a request's translation no longer counts
  function automatic longint lower_bound(logic [8:0] key_index, logic [35:0] page, longint accepted, longint answered);
    longint bound = epoch;
    longint reset = last_reset_before(accepted);
    if (reset > bound)
      bound = reset;
    foreach (fresh_marks[i])
      if (fresh_marks[i].key_index == key_index && page >= fresh_marks[i].first && page <= fresh_marks[i].last
          && fresh_marks[i].stamp < accepted && fresh_marks[i].stamp > bound)
        bound = fresh_marks[i].stamp;
    foreach (commands[i])
      if (commands[i].opcode == OP_INVALIDATE && commands[i].key_index == key_index && page >= commands[i].first
          && page <= commands[i].last && !commands[i].dropped
          && (commands[i].accepted < accepted || (commands[i].done >= 0 && commands[i].done < answered))
          && commands[i].accepted > bound)
        bound = commands[i].accepted;
    return bound;
  endfunction

  function automatic bit overlaps_invalidation(logic [8:0] key_index, logic [35:0] page, longint from, longint to);
    foreach (commands[i])
      if (commands[i].opcode == OP_INVALIDATE && commands[i].key_index == key_index && page >= commands[i].first
          && page <= commands[i].last && commands[i].accepted <= to
          && (commands[i].done < 0 || commands[i].done >= from))
        return 1'b1;
    return 1'b0;
  endfunction

  // a request accepted while an invalidation of its page is active must be fetched
  function automatic bit inside_invalidation(logic [8:0] key_index, logic [35:0] page, longint accepted);
    foreach (commands[i])
      if (commands[i].opcode == OP_INVALIDATE && commands[i].key_index == key_index && page >= commands[i].first
          && page <= commands[i].last && !commands[i].dropped && commands[i].accepted < accepted
          && (commands[i].done < 0 || commands[i].done > accepted))
        return 1'b1;
    return 1'b0;
  endfunction

  // translation from the host tables at one time (stamps count half cycles)
  typedef struct {
    logic [2:0]  status;
    logic [51:0] pa;
    bit          region;
  } outcome_t;

  function automatic outcome_t translate_at(key_context_t setting, logic [63:0] va, logic [2:0] access, longint stamp);
    outcome_t outcome;
    logic [63:0] slot_at;
    logic [63:0] slot;
    logic [63:0] entry_at;
    logic [63:0] group;
    logic [63:0] entry;
    outcome.pa = '0;
    outcome.region = 1'b0;
    slot_at = slot_address(setting.top_base, va);
    if (mtt_tb.host.is_error(slot_at)) begin
      outcome.status = STATUS_BUS;
      return outcome;
    end
    slot = mtt_tb.host.word_at(slot_at, stamp);
    if (!slot[0]) begin
      outcome.status = STATUS_FAULT;
      outcome.region = 1'b1;
      return outcome;
    end
    entry_at = pte_address(slot[51:12], va);
    group = {entry_at[63:6], 6'd0};
    if (mtt_tb.host.is_error(group) || mtt_tb.host.is_error(group + 64'd32)) begin
      outcome.status = STATUS_BUS;
      return outcome;
    end
    entry = mtt_tb.host.word_at(entry_at, stamp);
    if (!entry[0])
      outcome.status = STATUS_FAULT;
    else if (writes_page(access) && !entry[1])
      outcome.status = STATUS_ACCESS;
    else begin
      outcome.status = STATUS_OK;
      outcome.pa = {entry[51:12], va[11:0]};
    end
    return outcome;
  endfunction

  // the times at which the translation of one address may change between two stamps
  function automatic void change_stamps(key_context_t setting, logic [63:0] va, longint low, longint high, ref longint stamps[$]);
    logic [63:0] slot_at = slot_address(setting.top_base, va);
    longint slot_stamps [$];
    stamps.push_back(low);
    mtt_tb.host.changes_between(slot_at, low, high, slot_stamps);
    slot_stamps.push_back(low);
    foreach (slot_stamps[i]) begin
      logic [63:0] slot = mtt_tb.host.word_at(slot_at, slot_stamps[i]);
      if (slot[0])
        mtt_tb.host.changes_between(pte_address(slot[51:12], va), low, high, stamps);
    end
    foreach (slot_stamps[i])
      if (slot_stamps[i] != low)
        stamps.push_back(slot_stamps[i]);
    stamps.sort();
    stamps = stamps.unique();
  endfunction

  function automatic int regions_besides(logic [8:0] key_index, logic [17:0] region);
    int count = regions_in_play.size();
    if (regions_in_play.exists(region_key(key_index, region)))
      count--;
    return count;
  endfunction

  // how many tracker entries may be taken; RETRY is allowed only when they may all be
  function automatic int entries_possibly_busy();
    bit counted [longint unsigned];
    int busy = page_holds.size() + region_holds.size();
    foreach (open_pages[k])
      if (open_pages[k] > 0) begin
        counted[k] = 1'b1;
        busy++;
      end
    foreach (recent_misses[i])
      if (recent_misses[i].stamp + 64 >= cycle && !counted.exists(recent_misses[i].page)) begin
        counted[recent_misses[i].page] = 1'b1;
        busy++;
      end
    return busy;
  endfunction

  function automatic bit retry_allowed(logic [8:0] key_index, logic [17:0] region);
    return regions_besides(key_index, region) >= SLOT_WAYS || entries_possibly_busy() >= ENTRY_MINIMUM;
  endfunction

  function automatic bit check_failed(key_context_t setting, request_t request, output logic [2:0] status);
    logic [16:0] end_offset = 17'(request.va[11:0]) + 17'(request.len);
    if (!setting.valid || setting.key_tag != request.key[23:9])
      status = STATUS_KEY;
    else if (request.va[63:48] != 16'd0 || request.va[47:21] < setting.base || request.va[47:21] > setting.limit
             || end_offset > 17'd4096)
      status = STATUS_BOUNDS;
    else if (request.access > 3'd4 || !setting.rights[request.access])
      status = STATUS_ACCESS;
    else
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit resumed_between(logic [8:0] key_index, logic [35:0] page, bit region, longint from_stamp, longint accepted);
    foreach (commands[i])
      if (commands[i].opcode == OP_RESUME && commands[i].region == region && commands[i].key_index == key_index
          && page >= commands[i].first
          && page <= commands[i].last && 2 * commands[i].accepted >= from_stamp && commands[i].done >= 0
          && commands[i].done < accepted)
        return 1'b1;
    return 1'b0;
  endfunction

  typedef struct {
    logic [2:0]  status;
    logic [51:0] pa;
  } answer_t;

  function automatic void add_answer(ref answer_t answers[$], input logic [2:0] status, input logic [51:0] pa);
    answer_t answer;
    foreach (answers[i])
      if (answers[i].status == status && answers[i].pa == pa)
        return;
    answer.status = status;
    answer.pa = pa;
    answers.push_back(answer);
  endfunction

  function automatic void allowed_answers(request_t request, ref answer_t answers[$]);
    key_context_t candidates [$];
    logic [8:0] key_index = request.key[8:0];
    logic [35:0] page = page_of(request.va);
    context_candidates(key_index, request.accepted, request.answered, candidates);
    foreach (candidates[c]) begin
      logic [2:0] status;
      if (check_failed(candidates[c], request, status))
        add_answer(answers, status, '0);
      else begin
        longint low = 2 * lower_bound(key_index, page, request.accepted, request.answered);
        longint high = 2 * request.answered;
        longint stamps [$];
        change_stamps(candidates[c], request.va, low, high, stamps);
        foreach (stamps[s]) begin
          outcome_t outcome = translate_at(candidates[c], request.va, request.access, stamps[s]);
          // A fault stays held until a resume that follows the page becoming present; after that it is fetched again.
          if (outcome.status == STATUS_FAULT && s + 1 < stamps.size() && stamps[s + 1] <= 2 * request.accepted
              && resumed_between(key_index, page, outcome.region, stamps[s + 1], request.accepted))
            continue;
          add_answer(answers, outcome.status, outcome.pa);
        end
        if (request.status == STATUS_RETRY && retry_allowed(key_index, region_of(request.va)))
          add_answer(answers, STATUS_RETRY, '0);
      end
    end
  endfunction

  function automatic string answers_text(ref answer_t answers[$]);
    string text = "";
    foreach (answers[i])
      text = {text, (i > 0) ? " or " : "", status_name(answers[i].status),
              answers[i].status == STATUS_OK ? $sformatf(" %h", answers[i].pa) : ""};
    return text;
  endfunction

  // acceptance of a request at a port
  int accepted_count [2] = '{0, 0};

  function automatic void request_accepted(request_t request);
    key_context_t setting = context_now(request.key[8:0]);
    logic [2:0] status;
    longint unsigned key = page_key(request.key[8:0], page_of(request.va));
    accepted_count[request.port]++;
    if (!check_failed(setting, request, status)) begin
      regions_in_play[region_key(request.key[8:0], region_of(request.va))] = 1'b1;
      open_pages[key] = open_pages.exists(key) ? open_pages[key] + 1 : 1;
    end
  endfunction

  function automatic void request_dropped(request_t request);
    request.status = 3'd7;
    request.answered = cycle;
    log_request(request);
  endfunction

  function automatic void log_request(request_t request);
    logged_t entry;
    longint unsigned key = page_key(request.key[8:0], page_of(request.va));
    entry.key = request.key;
    entry.page = page_of(request.va);
    entry.port = request.port;
    entry.writes = writes_page(request.access);
    entry.accepted = request.accepted;
    entry.answered = request.answered;
    entry.status = request.status;
    request_log.push_back(entry);
    log_by_page[key].push_back(request_log.size() - 1);
    log_by_region[region_key(request.key[8:0], region_of(request.va))].push_back(request_log.size() - 1);
  endfunction

  // statistics
  int answered_by_status [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int checked = 0;

  // the checks may have refused the request under one of the contexts it may have used
  function automatic bit rights_refused(request_t request);
    key_context_t candidates [$];
    logic [2:0] status;
    context_candidates(request.key[8:0], request.accepted, request.answered, candidates);
    foreach (candidates[c])
      if (check_failed(candidates[c], request, status) && status == request.status)
        return 1'b1;
    return 1'b0;
  endfunction

  // A response is a translation miss when its status says so or a fetch of its slot or PTE group ran while it waited.
  function automatic bit was_miss(request_t request);
    key_context_t setting = context_now(request.key[8:0]);
    logic [63:0] slot_at = slot_address(setting.top_base, request.va);
    logic [63:0] slots [$];
    if (request.status == STATUS_RETRY || request.status == STATUS_FAULT || request.status == STATUS_BUS)
      return 1'b1;
    if (request.status != STATUS_OK && request.status != STATUS_ACCESS)
      return 1'b0;
    // An ACCESS_ERROR may come from the rights of a context being rewritten or from a PTE that is not writable,
    // so a fetch decides it and the rights do not.
    if (mtt_tb.host.read_overlaps({slot_at[63:5], 5'd0}, request.accepted, request.answered, 16))
      return 1'b1;
    // The block may still read through a leaf whose slot the driver has cleared or moved, until the invalidation
    // of the region, so every table that the slot named up to the answer counts.
    mtt_tb.host.values_until(slot_at, 2 * request.answered, slots);
    foreach (slots[i]) begin
      logic [63:0] entry_at = pte_address(slots[i][51:12], request.va);
      if (slots[i][0] && mtt_tb.host.read_overlaps({entry_at[63:6], 6'd0}, request.accepted, request.answered, 16))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void request_answered(ref request_t request);
    answer_t answers [$];
    bit matched = 1'b0;
    logic [8:0] key_index = request.key[8:0];
    logic [35:0] page = page_of(request.va);
    longint unsigned key = page_key(key_index, page);

    checked++;
    answered_by_status[request.status]++;
    if (request.status == 3'd7)
      fail("status 7 returned");
    if (request.status != STATUS_OK && request.pa != '0)
      fail($sformatf("%s response with PA %h, not zero", status_name(request.status), request.pa));

    allowed_answers(request, answers);
    foreach (answers[i])
      if (answers[i].status == request.status && (request.status != STATUS_OK || answers[i].pa == request.pa))
        matched = 1'b1;
    if (!matched) begin
      key_context_t candidates [$];
      fail($sformatf("%s tag %0d key %h va %h len %0d access %0d accepted %0d: got %s%s, expected %s",
                     request.port ? "tx" : "rx", request.tag, request.key, request.va, request.len, request.access,
                     request.accepted, status_name(request.status),
                     request.status == STATUS_OK ? $sformatf(" %h", request.pa) : "", answers_text(answers)));
      context_candidates(key_index, request.accepted, request.answered, candidates);
      foreach (candidates[c])
        $display("  context %0d: valid %0d rights %b top %h, translations counted from cycle %0d", c, candidates[c].valid,
                 candidates[c].rights, candidates[c].top_base, lower_bound(key_index, page, request.accepted, request.answered));
    end
    if (!request.allowed[request.status])
      fail($sformatf("%s tag %0d key %h va %h: %s, where the test allows only %b", request.port ? "tx" : "rx",
                     request.tag, request.key, request.va, status_name(request.status), request.allowed));

    request.miss = was_miss(request);
    if (!request.miss && (request.status == STATUS_OK || request.status == STATUS_ACCESS) && !rights_refused(request)
        && inside_invalidation(key_index, page, request.accepted))
      fail($sformatf("%s tag %0d key %h va %h accepted at %0d during an invalidation of its page answered %s with no fetch",
                     request.port ? "tx" : "rx", request.tag, request.key, request.va, request.accepted,
                     status_name(request.status)));

    if (open_pages.exists(key) && open_pages[key] > 1)
      open_pages[key]--;
    else if (open_pages.exists(key))
      open_pages.delete(key);
    if (request.miss) begin
      recent_t recent;
      recent.stamp = cycle;
      recent.page = key;
      recent_misses.push_back(recent);
      while (recent_misses.size() > 0 && recent_misses[0].stamp + 64 < cycle)
        void'(recent_misses.pop_front());
    end
    if (request.status == STATUS_FAULT) begin
      key_context_t setting = context_now(key_index);
      outcome_t outcome = translate_at(setting, request.va, request.access, 2 * cycle);
      hold_t hold;
      hold.since = cycle;
      if (outcome.region)
        region_holds[region_key(key_index, region_of(request.va))] = hold;
      else
        page_holds[key] = hold;
    end

    log_request(request);
  endfunction

  // fault events
  fault_event_t events [$];
  logic [31:0] expected_head = '0;
  int zero_strobe_pending = 0;
  longint last_event_of [longint unsigned];

  function automatic bit released_since(logic [8:0] key_index, logic [35:0] first, logic [35:0] last, longint stamp);
    foreach (releases[i])
      if (releases[i].stamp > stamp && releases[i].key_index == key_index && releases[i].first <= last
          && releases[i].last >= first)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fault_seen(logic [8:0] key_index, logic [63:0] va, bit region, longint stamp);
    key_context_t setting = context_now(key_index);
    longint low = 2 * last_reset_before(stamp);
    longint stamps [$];
    if (low < 2 * epoch)
      low = 2 * epoch;
    change_stamps(setting, va, low, 2 * stamp, stamps);
    foreach (stamps[s]) begin
      outcome_t outcome = translate_at(setting, va, 3'd0, stamps[s]);
      if (outcome.status == STATUS_FAULT && outcome.region == region)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void host_write(host_write_t write);
    fault_event_t event_record;
    logic [51:0] expected_address;
    logic [31:0] tail;
    logic [8:0] key_index;
    longint unsigned key;
    bit waited [3] = '{0, 0, 0};
    int indices [$];

    if (write.strobe == 32'd0) begin
      zero_strobe_pending++;
      return;
    end

    event_record.stamp = write.stamp;
    event_record.kind = write.data[7:0];
    event_record.flags = write.data[15:8];
    event_record.entry = write.data[31:16];
    event_record.key = write.data[55:32];
    event_record.va = write.data[111:64];
    event_record.pd = write.data[127:112];
    event_record.head = write.data[159:128];
    events.push_back(event_record);
    key_index = event_record.key[8:0];

    if (event_record.head != expected_head) begin
      if (event_record.head > expected_head && event_record.head - expected_head <= 32'(zero_strobe_pending))
        $display("NOTE cycle %0d: event head %0d follows %0d writes cut by a core reset", cycle, event_record.head,
                 zero_strobe_pending);
      else
        fail($sformatf("event head %0d, expected %0d", event_record.head, expected_head));
    end
    expected_head = event_record.head + 1;
    zero_strobe_pending = 0;

    expected_address = event_base + 52'((event_record.head & ((32'd1 << event_log2) - 1)) * 32);
    if (write.address != expected_address)
      fail($sformatf("event head %0d written at %h, expected %h", event_record.head, write.address, expected_address));
    tail = tail_at(write.offered);
    if (event_record.head - tail >= (32'd1 << event_log2))
      fail($sformatf("event head %0d posted with tail %0d and a queue of %0d", event_record.head, tail, 1 << event_log2));
    if (write.data[63:56] != 8'd0 || write.data[255:160] != '0 || event_record.flags[7:3] != 5'd0)
      fail($sformatf("event head %0d has bits set in zero fields: %h", event_record.head, write.data));
    if (event_record.flags[1:0] == 2'd0)
      fail($sformatf("event head %0d names neither port", event_record.head));
    if (event_record.entry > 16'd63)
      fail($sformatf("event head %0d names tracker entry %0d", event_record.head, event_record.entry));
    if (event_record.kind != 8'd1 && event_record.kind != 8'd2)
      fail($sformatf("event head %0d has type %0d", event_record.head, event_record.kind));
    if (event_record.va[11:0] != 12'd0 || (event_record.kind == 8'd2 && event_record.va[29:0] != 30'd0))
      fail($sformatf("event head %0d va %h not the base of its %s", event_record.head, event_record.va,
                     event_record.kind == 8'd2 ? "region" : "page"));
    if (event_record.pd != {4'd0, context_now(key_index).pd})
      fail($sformatf("event head %0d pd %h, key %h has pd %h", event_record.head, event_record.pd, event_record.key,
                     context_now(key_index).pd));

    // the requests that justify it
    if (event_record.kind == 8'd2) begin
      key = region_key(key_index, event_record.va[47:30]);
      if (log_by_region.exists(key))
        indices = log_by_region[key];
    end else begin
      key = page_key(key_index, event_record.va[47:12]);
      if (log_by_page.exists(key))
        indices = log_by_page[key];
    end
    foreach (indices[i]) begin
      logged_t entry = request_log[indices[i]];
      if (entry.key == event_record.key && entry.accepted <= write.stamp && (entry.status == STATUS_FAULT || entry.status == 3'd7)) begin
        waited[entry.port] = 1'b1;
        if (entry.writes)
          waited[2] = 1'b1;
      end
    end
    for (int b = 0; b < 3; b++)
      if (event_record.flags[b] && !waited[b] && !pending_fault_request(event_record, b)) begin
        fail($sformatf("event head %0d flag bit %0d set with no such waiting request (key %h va %h)", event_record.head, b,
                       event_record.key, event_record.va));
        foreach (indices[i])
          if (i >= indices.size() - 4)
            $display("  request %s key %h page %h access writes %0d accepted %0d answered %0d %s",
                     request_log[indices[i]].port ? "tx" : "rx", request_log[indices[i]].key, request_log[indices[i]].page,
                     request_log[indices[i]].writes, request_log[indices[i]].accepted, request_log[indices[i]].answered,
                     status_name(request_log[indices[i]].status));
      end
    if (!fault_seen(key_index, {16'd0, event_record.va}, event_record.kind == 8'd2, write.stamp))
      fail($sformatf("event head %0d for key %h va %h type %0d, which the tables never showed", event_record.head,
                     event_record.key, event_record.va, event_record.kind));

    // one event per hold of a page or region
    key = {event_record.kind == 8'd2, key_index, event_record.kind == 8'd2 ? {event_record.va[47:30], 18'd0} : event_record.va[47:12]};
    if (last_event_of.exists(key)
        && !released_since(key_index, event_record.va[47:12], event_record.kind == 8'd2 ? {event_record.va[47:30], 18'h3ffff}
                           : event_record.va[47:12], last_event_of[key] - RELEASE_MARGIN))
      fail($sformatf("second event for key %h va %h type %0d with no resume, invalidation or reset since the first at %0d",
                     event_record.key, event_record.va, event_record.kind, last_event_of[key]));
    last_event_of[key] = write.stamp;
  endfunction

  // a request still waiting, or dropped by a reset, may also have caused an event
  function automatic bit pending_fault_request(fault_event_t event_record, int bit_index);
    request_t waiting [$];
    if (bit_index < 2)
      waiting = bit_index == 0 ? mtt_tb.rx_port.outstanding : mtt_tb.tx_port.outstanding;
    else begin
      waiting = mtt_tb.rx_port.outstanding;
      foreach (mtt_tb.tx_port.outstanding[i])
        waiting.push_back(mtt_tb.tx_port.outstanding[i]);
    end
    foreach (waiting[i])
      if (waiting[i].key == event_record.key && (bit_index < 2 || writes_page(waiting[i].access))
          && (event_record.kind == 8'd2 ? waiting[i].va[47:30] == event_record.va[47:30] : waiting[i].va[47:12] == event_record.va[47:12]))
        return 1'b1;
    return 1'b0;
  endfunction

  // every fault answered has its event, unless a reset cut it off
  function automatic void check_fault_events();
    int missing = 0;
    foreach (request_log[i]) begin
      logged_t entry = request_log[i];
      bit found = 1'b0;
      longint since;
      if (entry.status != STATUS_FAULT)
        continue;
      since = last_reset_before(entry.accepted);
      foreach (events[e]) begin
        if (events[e].key[8:0] != entry.key[8:0] || events[e].stamp < since)
          continue;
        if ((events[e].kind == 8'd1 && events[e].va[47:12] == entry.page)
            || (events[e].kind == 8'd2 && events[e].va[47:30] == entry.page[35:18]))
          found = 1'b1;
      end
      if (!found && resets.size() > 0 && entry.accepted < resets[resets.size() - 1] + 1000)
        found = 1'b1;
      if (!found) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("FAULT to key %h page %h at %0d has no event", entry.key, entry.page, entry.accepted));
      end
    end
  endfunction

  always @(posedge clk) begin
    while (mtt_tb.host.writes.size() > 0)
      host_write(mtt_tb.host.writes.pop_front());
  end

endmodule
