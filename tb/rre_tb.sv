module rre_tb;

  import rre_pkg::*;
  import rre_tb_pkg::*;

  logic clk;
  logic rst_n;

  logic req_valid;
  logic req_ready;
  logic [63:0] req_data;
  logic prq_valid;
  logic prq_ready;
  logic [63:0] prq_data;
  logic evt_valid;
  logic evt_ready;
  logic [15:0] evt_data;
  logic rdc_valid;
  logic rdc_ready;
  logic [15:0] rdc_data;
  logic cst_valid;
  logic cst_ready;
  logic [31:0] cst_data;

  logic rbd_tvalid [2];
  logic rbd_tready [2];
  logic [127:0] rbd_tdata [2];
  logic rbd_tlast [2];
  logic [8:0] rbd_tid [2];
  logic rbd_tuser [2];

  logic ch_valid [8];
  logic [127:0] ch_data [8];
  logic [15:0] ch_tag [8];
  logic ch_credit [8];

  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .prq_valid(prq_valid),
    .prq_ready(prq_ready),
    .prq_data(prq_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .rdc_valid(rdc_valid),
    .rdc_ready(rdc_ready),
    .rdc_data(rdc_data),
    .cst_valid(cst_valid),
    .cst_ready(cst_ready),
    .cst_data(cst_data),
    .rbd0_tvalid(rbd_tvalid[0]),
    .rbd0_tready(rbd_tready[0]),
    .rbd0_tdata(rbd_tdata[0]),
    .rbd0_tlast(rbd_tlast[0]),
    .rbd0_tid(rbd_tid[0]),
    .rbd0_tuser(rbd_tuser[0]),
    .rbd1_tvalid(rbd_tvalid[1]),
    .rbd1_tready(rbd_tready[1]),
    .rbd1_tdata(rbd_tdata[1]),
    .rbd1_tlast(rbd_tlast[1]),
    .rbd1_tid(rbd_tid[1]),
    .rbd1_tuser(rbd_tuser[1]),
    .ch0_valid(ch_valid[0]),
    .ch0_data(ch_data[0]),
    .ch0_tag(ch_tag[0]),
    .ch0_credit(ch_credit[0]),
    .ch1_valid(ch_valid[1]),
    .ch1_data(ch_data[1]),
    .ch1_tag(ch_tag[1]),
    .ch1_credit(ch_credit[1]),
    .ch2_valid(ch_valid[2]),
    .ch2_data(ch_data[2]),
    .ch2_tag(ch_tag[2]),
    .ch2_credit(ch_credit[2]),
    .ch3_valid(ch_valid[3]),
    .ch3_data(ch_data[3]),
    .ch3_tag(ch_tag[3]),
    .ch3_credit(ch_credit[3]),
    .ch4_valid(ch_valid[4]),
    .ch4_data(ch_data[4]),
    .ch4_tag(ch_tag[4]),
    .ch4_credit(ch_credit[4]),
    .ch5_valid(ch_valid[5]),
    .ch5_data(ch_data[5]),
    .ch5_tag(ch_tag[5]),
    .ch5_credit(ch_credit[5]),
    .ch6_valid(ch_valid[6]),
    .ch6_data(ch_data[6]),
    .ch6_tag(ch_tag[6]),
    .ch6_credit(ch_credit[6]),
    .ch7_valid(ch_valid[7]),
    .ch7_data(ch_data[7]),
    .ch7_tag(ch_tag[7]),
    .ch7_credit(ch_credit[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock from +period_ns
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // run state
  string test_name;
  int seed;
  int part;
  int cycle;
  int cycle_limit;
  int errors;
  int first_error_cycle;
  bit reset_request;
  bit partners_reset;
  int reset_cycles;
  int reset_length;
  int cycles_since_reset;

  // knobs set by the tests
  int prq_ready_percent;
  int cst_ready_percent;
  int tready_percent;
  int gap_percent;
  int latency_min;
  int latency_max;
  int page_policy;
  bit hold_last;
  logic [8:0] hold_tid;

  // host, scheduler and channel queues
  logic [63:0] request_words [$];
  HostRead request_reads [$];
  ExpectedRecord request_records [$];
  logic [15:0] event_words [$];
  logic [15:0] rdc_words [$];
  int rdc_due [$];
  HostRead rdc_reads [$];
  HostRead rdc_read_now;
  PeerPage channel_pages [8][$];
  PeerPage channel_page [8];
  int channel_beat [8];
  int channel_credits [8];
  int channel_credits_total [8];

  // engine model at the ports
  HostRead reads_by_page [int];
  HostRead all_reads [$];
  HostRead open_read [256];
  HostRead last_use [512];
  HostRead decision_queue [$];
  HostRead undecided_reads [$];
  ExpectedRecord other_queue [$];
  HostRead context_read [8][3];
  int context_free_from [8][3];
  int context_free_by [8][3];
  HostRead lane_rebuilds [8][$];
  HostRead port_packet [2];
  logic [15:0] registers [32];
  real tick_model;
  int die_operation [32];
  int die_start_cycle [32];
  int die_start_shift [32];
  int die_suspends [32];
  int die_event_cycle [32];
  bit bist_running [8];
  bit bist_started [8];
  bit bist_finished [8];
  int bist_start_cycle [8];
  int stale_low;
  int stale_high;
  int decisions_expected;
  int decisions_seen;
  int last_request_cycle;
  int last_prq_low;
  int last_cst_low;
  int decision_cycles_max;
  int read_count;
  int next_page;
  int events_accepted;
  int rdc_accepted;

  // valid/ready history
  bit prq_waiting;
  logic [63:0] prq_held;
  bit cst_waiting;
  logic [31:0] cst_held;
  bit rbd_waiting [2];
  logic [138:0] rbd_held [2];

  // lockstep page plan
  bit lanes_placed;
  int lane_group [8];
  int lane_parity [8];
  int lane_next_round [8];
  int lane_plans [8];
  int lane_planned [8];
  int lane_finished [8];
  bit channel_taken [int];
  bit lane_taken [int];
  int rebuilds_per_lane;

  // host workload counts at the ports
  int busy_channel [4][2];
  bit measuring;
  int measured_cycles;
  int lane_beat_cycles [8];
  int lane_starved_cycles [8];
  int lane_drain_cycles [8];
  int lane_drain_beat_cycles [8];
  int channel_stall_cycles;
  int stall_idle_cycles;

  function automatic void fail(string message);
    if (errors == 0)
      first_error_cycle = cycle;
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic string read_name(HostRead read);
    return $sformatf("read %0d (tag %0d gen %0d)", read.number, read.tag, read.gen);
  endfunction

  function automatic int random_percent();
    return $urandom_range(99, 0);
  endfunction

  function automatic int latency();
    return $urandom_range(latency_max, latency_min);
  endfunction

  function automatic int register_mask(int address);
    case (address)
      REG_SUSPEND_LIMIT, REG_TICK_SHIFT: return 'hF;
      REG_LANE_ENABLE: return (1 << LANES) - 1;
      default: return 'hFFFF;
    endcase
  endfunction

  function automatic bit register_known(int address);
    if (address <= REG_TICK)
      return 1;
    if (address >= REG_BIST_STATUS && address < REG_BIST_STATUS + LANES)
      return 1;
    if (address >= REG_DROP_COUNT && address < REG_DROP_COUNT + LANES)
      return 1;
    return 0;
  endfunction

  function automatic bit register_writable(int address);
    return address <= REG_TICK_SHIFT;
  endfunction

  // reset of engine and partners
  function automatic void reset_models();
    foreach (all_reads[i])
      all_reads[i].forgotten = 1;
    reads_by_page.delete();
    request_words.delete();
    request_reads.delete();
    request_records.delete();
    event_words.delete();
    rdc_words.delete();
    rdc_due.delete();
    rdc_reads.delete();
    rdc_read_now = null;
    decision_queue.delete();
    undecided_reads.delete();
    other_queue.delete();
    for (int k = 0; k < 8; k++) begin
      channel_pages[k].delete();
      channel_page[k] = null;
      channel_beat[k] = 0;
      channel_credits[k] = 0;
      channel_credits_total[k] = 0;
    end
    for (int t = 0; t < 256; t++)
      open_read[t] = null;
    for (int t = 0; t < 512; t++)
      last_use[t] = null;
    for (int l = 0; l < 8; l++) begin
      for (int c = 0; c < 3; c++) begin
        context_read[l][c] = null;
        context_free_from[l][c] = 0;
        context_free_by[l][c] = 0;
      end
      lane_rebuilds[l].delete();
      lane_planned[l] = 0;
      lane_finished[l] = 0;
      lane_plans[l] = 0;
      lane_group[l] = -1;
      lane_parity[l] = 0;
      lane_next_round[l] = 0;
      bist_running[l] = 0;
      bist_started[l] = 0;
      bist_finished[l] = 0;
      bist_start_cycle[l] = -1;
    end
    port_packet[0] = null;
    port_packet[1] = null;
    for (int a = 0; a < 32; a++)
      registers[a] = 16'h0000;
    registers[REG_T_READ] = 16'h0036;
    registers[REG_T_PROGRAM] = 16'h02F0;
    registers[REG_T_ERASE] = 16'h0DDE;
    registers[REG_T_SUSPEND] = 16'h0014;
    registers[REG_WAIT_THRESHOLD] = 16'h0040;
    registers[REG_SUSPEND_LIMIT] = 16'h0004;
    registers[REG_LANE_ENABLE] = 16'((1 << LANES) - 1);
    registers[REG_TICK_SHIFT] = 16'h000A;
    tick_model = 0.0;
    for (int d = 0; d < 32; d++) begin
      die_operation[d] = OP_IDLE;
      die_start_cycle[d] = 0;
      die_start_shift[d] = 10;
      die_suspends[d] = 0;
      die_event_cycle[d] = -100;
    end
    stale_low = 0;
    stale_high = 0;
    last_prq_low = cycle;
    last_cst_low = cycle;
    decisions_expected = 0;
    decisions_seen = 0;
    last_request_cycle = -100;
    prq_waiting = 0;
    cst_waiting = 0;
    rbd_waiting[0] = 0;
    rbd_waiting[1] = 0;
    lanes_placed = 0;
    channel_taken.delete();
    lane_taken.delete();
  endfunction

  // the ports show a context as possibly free from free_from and surely free from free_by. a
  // drained context stays taken until its last beat is accepted on rbd, a held packet included.
  function automatic void update_context(HostRead read);
    int from;
    int by;
    if (read.decision != DECIDE_REBUILD || read.forgotten)
      return;
    if (context_read[read.lane][read.context_id] != read)
      return;
    from = NEVER;
    by = NEVER;
    if (read.packet_done_cycle >= 0) begin
      from = read.packet_done_cycle + 1;
      by = read.packet_done_cycle + SETTLE_CYCLES;
    end else if (read.packet_first_cycle < 0 && read.pages_done_cycle >= 0) begin
      if (read.peer_failed || read.packet_forbidden) begin
        from = read.pages_done_cycle;
        by = read.pages_done_cycle + SETTLE_CYCLES;
      end else if (read.cancelled && !read.packet_required) begin
        from = read.pages_done_cycle;
      end
    end
    context_free_from[read.lane][read.context_id] = from;
    context_free_by[read.lane][read.context_id] = by;
  endfunction

  function automatic bit context_surely_free(int lane, int context_id, int at_cycle);
    return context_free_by[lane][context_id] <= at_cycle;
  endfunction

  function automatic int free_contexts(int lane_mask, int at_cycle);
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < 3; c++)
        if (lane_mask[l] && context_surely_free(l, c, at_cycle))
          count++;
    return count;
  endfunction

  function automatic int eligible_mask();
    int mask;
    mask = 0;
    for (int l = 0; l < LANES; l++)
      if (registers[REG_LANE_ENABLE][l] && !bist_running[l])
        mask |= 1 << l;
    return mask;
  endfunction

  // 0 no, 1 yes, 2 not known from the ports
  function automatic int original_can_report(HostRead read);
    if (read.refused || read.malformed)
      return 0;
    if (read.original_cycle < 0)
      return 1;
    if (read.original_cycle > cycle - PIPELINE_CYCLES)
      return 2;
    return 0;
  endfunction

  function automatic int rebuild_can_report(HostRead read);
    if (read.refused || read.malformed)
      return 0;
    if (read.decision < 0)
      return read.allowed_with_context[DECIDE_REBUILD] ? 1 : 0;
    if (read.decision != DECIDE_REBUILD)
      return 0;
    if (read.packet_done_cycle >= 0)
      return read.packet_done_cycle > cycle - PIPELINE_CYCLES ? 2 : 0;
    if (read.packet_first_cycle >= 0)
      return 1;
    if (read.pages_done_cycle < 0)
      return 1;
    if (read.peer_failed || read.packet_forbidden) begin
      if (cycle > read.pages_done_cycle + SETTLE_CYCLES)
        return 0;
      return 2;
    end
    if (read.cancelled && !read.packet_required)
      return 2;
    return 1;
  endfunction

  // decision rules
  function automatic int decide(int operation, int remaining, int busy_count, int suspends,
                                bit context_free);
    if (operation != OP_PROGRAM && operation != OP_ERASE)
      return DECIDE_WAIT;
    if (remaining <= registers[REG_WAIT_THRESHOLD])
      return DECIDE_WAIT;
    if (busy_count <= 2 && context_free)
      return DECIDE_REBUILD;
    if (remaining > registers[REG_T_SUSPEND] && suspends < registers[REG_SUSPEND_LIMIT])
      return DECIDE_SUSPEND;
    return DECIDE_WAIT;
  endfunction

  function automatic int remaining_time(int operation, int elapsed);
    int total;
    total = operation == OP_PROGRAM ? registers[REG_T_PROGRAM] : registers[REG_T_ERASE];
    return total > elapsed ? total - elapsed : 0;
  endfunction

  // request acceptance
  function automatic void accept_read(HostRead read);
    read.accept_cycle = cycle;
    if (read.malformed) begin
      ExpectedRecord record;
      record = new();
      record.kind = CST_ERROR;
      record.reason = ERR_MALFORMED;
      record.tag = read.tag;
      record.gen = read.gen;
      record.accept_cycle = cycle;
      record.decisions_before = decisions_expected;
      other_queue.push_back(record);
      return;
    end

    if (open_read[read.tag] != null && read.loose_refusal) begin
      read.previous = open_read[read.tag];
      undecided_reads.push_back(read);
      read_outlook(read);
      return;
    end

    if (open_read[read.tag] != null) begin
      read.refused = 1;
    end else if (last_use[read.tid()] != null) begin
      HostRead previous;
      int original_state;
      int rebuild_state;
      previous = last_use[read.tid()];
      original_state = original_can_report(previous);
      rebuild_state = rebuild_can_report(previous);
      if (original_state == 1 || rebuild_state == 1)
        read.refused = 1;
      else if (original_state == 2 || rebuild_state == 2)
        fail($sformatf("bench: %s reuses a tag and gen whose results are in flight", read_name(read)));
    end
    if (read.refused) begin
      ExpectedRecord record;
      record = new();
      record.kind = CST_ERROR;
      record.reason = ERR_TAG_BUSY;
      record.tag = read.tag;
      record.gen = read.gen;
      record.accept_cycle = cycle;
      record.decisions_before = decisions_expected;
      other_queue.push_back(record);
      return;
    end

    open_read[read.tag] = read;
    last_use[read.tid()] = read;
    decision_queue.push_back(read);
    decisions_expected++;
    read_outlook(read);
  endfunction

  // decisions allowed for a read, and its peers
  function automatic void read_outlook(HostRead read);
    int die;
    int busy_count;
    int other_busy;
    int span;
    int elapsed [4];
    int shift;
    int count;

    die = read.die();
    busy_count = 0;
    other_busy = -1;
    for (int c = 0; c < 8; c++) begin
      int peer_die;
      peer_die = c * 4 + read.group;
      if (die_event_cycle[peer_die] >= cycle - 1)
        fail($sformatf("bench: %s accepted within a cycle of a die event", read_name(read)));
      if (die_operation[peer_die] == OP_PROGRAM || die_operation[peer_die] == OP_ERASE) begin
        busy_count++;
        if (c != read.channel)
          other_busy = c;
      end
    end

    span = cycle - die_start_cycle[die];
    shift = registers[REG_TICK_SHIFT];
    if (die_start_shift[die] != shift) begin
      elapsed[0] = 0;
      elapsed[1] = 65535;
    end else begin
      elapsed[0] = max_of(span - 16, 0) >> shift;
      elapsed[1] = (span + 16 + (1 << shift) - 1) >> shift;
    end
    elapsed[2] = elapsed[0];
    elapsed[3] = elapsed[1];
    if ((elapsed[0] >> 16) != (elapsed[1] >> 16)) begin
      elapsed[2] = 65535;
      elapsed[3] = 0;
    end
    count = die_suspends[die];
    read.allowed_with_context = 0;
    read.allowed_without_context = 0;
    for (int e = 0; e < 4; e++) begin
      int remaining;
      remaining = remaining_time(die_operation[die], elapsed[e] & 'hFFFF);
      read.allowed_with_context |= 1 << decide(die_operation[die], remaining, busy_count, count, 1);
      read.allowed_without_context |= 1 << decide(die_operation[die], remaining, busy_count, count, 0);
    end
    read.eligible_lanes = eligible_mask();

    read.excluded_channel = other_busy >= 0 ? other_busy : read.syndrome_channel;
    count = 0;
    for (int c = 0; c < 8; c++) begin
      if (c == read.channel || c == read.excluded_channel)
        continue;
      if (count < 6)
        read.peer_channel[count] = c;
      count++;
    end
  endfunction

  function automatic void accept_write(logic [63:0] word);
    int address;
    int data;
    address = word[61:54];
    data = word[15:0];
    if (!register_known(address)) begin
      ExpectedRecord record;
      record = new();
      record.kind = CST_ERROR;
      record.reason = ERR_REGISTER;
      record.address = address;
      record.accept_cycle = cycle;
      record.decisions_before = decisions_expected;
      other_queue.push_back(record);
      return;
    end
    if (address == REG_BIST_START) begin
      int lane;
      bit refuse;
      lane = data & 7;
      refuse = 0;
      if (lane >= LANES || registers[REG_LANE_ENABLE][lane] || bist_running[lane])
        refuse = 1;
      else begin
        for (int c = 0; c < 3; c++) begin
          if (context_free_by[lane][c] > cycle && context_free_from[lane][c] <= cycle)
            fail($sformatf("bench: BIST start on lane %0d while a context may be releasing", lane));
          if (context_free_by[lane][c] > cycle)
            refuse = 1;
        end
      end
      if (refuse) begin
        ExpectedRecord record;
        record = new();
        record.kind = CST_ERROR;
        record.reason = ERR_BIST_REFUSED;
        record.address = address;
        record.accept_cycle = cycle;
        record.decisions_before = decisions_expected;
        other_queue.push_back(record);
      end else begin
        bist_running[lane] = 1;
        bist_started[lane] = 1;
        bist_finished[lane] = 0;
        bist_start_cycle[lane] = cycle;
      end
      return;
    end
    if (register_writable(address)) begin
      registers[address] = 16'(data & register_mask(address));
    end
  endfunction

  function automatic void accept_register_read(logic [63:0] word, ExpectedRecord record);
    int address;
    address = word[61:54];
    record.accept_cycle = cycle;
    record.decisions_before = decisions_expected;
    record.address = address;
    if (!register_known(address)) begin
      record.kind = CST_ERROR;
      record.reason = ERR_REGISTER;
    end else begin
      record.kind = CST_REGISTER;
      record.mode = VALUE_EXACT;
      if (address == REG_STALE_COUNT) begin
        record.mode = VALUE_RANGE;
        record.low = min_of(stale_low, 'hFFFF);
        record.high = min_of(stale_high, 'hFFFF);
      end else if (address == REG_TICK) begin
        record.mode = VALUE_TICK;
        record.value = int'(tick_model);
      end else if (address >= REG_BIST_STATUS && address < REG_BIST_STATUS + LANES) begin
        record.mode = VALUE_BIST;
        record.lane = address - REG_BIST_STATUS;
      end else if (address >= REG_DROP_COUNT) begin
        record.value = 0;
      end else if (address == REG_BIST_START) begin
        record.value = 0;
      end else begin
        record.value = registers[address];
      end
    end
    other_queue.push_back(record);
  endfunction

  function automatic void accept_request(logic [63:0] word, HostRead read, ExpectedRecord record);
    if (cycle - last_request_cycle <= 5)
      fail("req_ready was high within five cycles of the previous request");
    last_request_cycle = cycle;
    case (word[63:62])
      REQ_READ: accept_read(read);
      REQ_WRITE: accept_write(word);
      REQ_REGREAD: accept_register_read(word, record);
      default: begin
        ExpectedRecord error;
        error = new();
        error.kind = CST_ERROR;
        error.reason = ERR_KIND;
        error.accept_cycle = cycle;
        error.decisions_before = decisions_expected;
        other_queue.push_back(error);
      end
    endcase
  endfunction

  function automatic void accept_event(logic [15:0] word);
    int die;
    int operation;
    die = word[4:0];
    operation = word[7:5];
    die_event_cycle[die] = cycle;
    if (operation <= OP_ERASE) begin
      die_operation[die] = operation;
      die_start_cycle[die] = cycle;
      die_start_shift[die] = registers[REG_TICK_SHIFT];
      die_suspends[die] = 0;
    end else if (operation == OP_SUSPENDED) begin
      die_suspends[die] = min_of(die_suspends[die] + 1, 15);
    end
  endfunction

  function automatic bit expects_bad_packet(HostRead read);
    for (int s = 0; s < 8; s++)
      if (read.bad_sector[s])
        return 1;
    return 0;
  endfunction

  // a lane with one packet to send selects it, and then ignores a cancel, before drain_request
  function automatic bit lane_packet_pending(HostRead read);
    foreach (lane_rebuilds[read.lane][i]) begin
      HostRead other;
      other = lane_rebuilds[read.lane][i];
      if (other == read || other.forgotten || other.peer_failed || other.packet_forbidden)
        continue;
      if (other.pages_done_cycle >= 0 && other.packet_done_cycle < 0)
        return 1;
    end
    return 0;
  endfunction

  // race table outcome
  function automatic void close_entry(HostRead read, int winner);
    int sure;
    int maybe;
    read.winner = winner;
    read.closing_cycle = cycle;
    sure = 0;
    maybe = 0;
    if (winner == DONE_ORIGINAL && read.decision == DECIDE_REBUILD) begin
      if (read.packet_done_cycle >= 0 && read.packet_done_cycle < cycle) begin
        sure = 0;
      end else if (read.packet_done_cycle == cycle) begin
        sure = 1;
      end else if (read.packet_first_cycle >= 0) begin
        read.cancelled = 1;
        sure = 1;
      end else if (read.peer_failed) begin
        if (read.pages_done_cycle < 0)
          sure = 1;
        else if (read.pages_done_cycle + SETTLE_CYCLES >= cycle)
          maybe = 1;
      end else begin
        sure = 1;
        read.cancelled = 1;
        if (1536 - read.beats_sent >= SETTLE_CYCLES)
          read.packet_forbidden = 1;
        else if (read.pages_done_cycle >= 0 && cycle > read.pages_done_cycle + SETTLE_CYCLES
                 && !lane_packet_pending(read))
          read.packet_required = 1;
      end
    end
    if (winner == DONE_REBUILD && read.original_cycle < 0)
      sure = 1;
    stale_low += sure;
    stale_high += sure + maybe;
    update_context(read);
  endfunction

  function automatic void original_reported(HostRead read, int kind);
    read.original_cycle = cycle;
    read.original_result = kind;
    if (read.winner >= 0)
      return;
    if (read.forgotten || open_read[read.tag] != read) begin
      stale_low++;
      stale_high++;
      return;
    end
    if (kind == RDC_GOOD)
      close_entry(read, DONE_ORIGINAL);
  endfunction

  function automatic void page_accounted(HostRead read);
    read.pages_accounted++;
    if (read.pages_accounted == 6) begin
      read.pages_done_cycle = cycle;
      update_context(read);
      if (read.peer_failed && read.original_mode == ORIGINAL_AFTER_REBUILD)
        queue_original(read, read.original_kind, read.original_delay);
    end
  endfunction

  function automatic void accept_rdc(logic [15:0] word, HostRead read);
    if (read == null) begin
      stale_low++;
      stale_high++;
      return;
    end
    if (word[15:14] == RDC_PEER_FAILED) begin
      read.peer_failed = 1;
      page_accounted(read);
      return;
    end
    original_reported(read, word[15:14]);
  endfunction

  // peer requests
  function automatic void accept_prq(logic [63:0] word);
    HostRead read;
    int page;
    int peer;
    logic [15:0] route;
    int lane;
    int context_id;
    page = word[23:0];
    route = word[63:48];
    lane = route[15:13];
    context_id = route[12:11];
    if (!reads_by_page.exists(page)) begin
      fail($sformatf("peer request %016h for no read", word));
      return;
    end
    read = reads_by_page[page];
    peer = read.prq_count;
    if (peer >= 6) begin
      fail($sformatf("%s: a seventh peer request", read_name(read)));
      return;
    end
    if (read.decision >= 0 && read.decision != DECIDE_REBUILD)
      fail($sformatf("%s: peer request after decision %0d", read_name(read), read.decision));
    if (route[10:8] != peer || route[7:0] != 0)
      fail($sformatf("%s: peer request %0d carries return tag %04h", read_name(read), peer, route));
    if (word[47:43] != read.peer_channel[peer] * 4 + read.group)
      fail($sformatf("%s: peer %0d asks die %0d, expected %0d", read_name(read), peer, word[47:43],
                     read.peer_channel[peer] * 4 + read.group));
    if (word[42:24] != 0)
      fail($sformatf("%s: peer request reserved bits %05h", read_name(read), word[42:24]));
    if (lane >= LANES || context_id > 2)
      fail($sformatf("%s: peer request names lane %0d context %0d", read_name(read), lane, context_id));
    if (read.decision == DECIDE_REBUILD && (lane != read.lane || context_id != read.context_id))
      fail($sformatf("%s: peer request lane %0d context %0d, decision said %0d %0d", read_name(read),
                     lane, context_id, read.lane, read.context_id));
    if (peer > 0 && read.prq_route[peer - 1][7:3] != route[15:11])
      fail($sformatf("%s: peer requests name two contexts", read_name(read)));
    read.prq_route[peer] = route[15:8];
    read.prq_count++;
    if (peer == 0)
      read.prq_first_cycle = cycle;
    read.prq_last_cycle = cycle;
    if (peer == 5)
      check_read_timing(read);

    if (read.failing_peers[peer]) begin
      rdc_words.push_back({RDC_PEER_FAILED, 6'd0, route[15:8]});
      rdc_due.push_back(cycle + latency());
      rdc_reads.push_back(read);
    end else begin
      PeerPage item;
      int channel;
      item = new();
      channel = read.peer_channel[peer];
      item.read = read;
      item.channel = channel;
      item.route = route[15:8];
      item.ready_cycle = cycle + latency();
      item.round = -1;
      item.lane_position = -1;
      read.pages[peer] = item;
      channel_pages[channel].push_back(item);
    end
  endfunction

  // decision and peer timing
  function automatic void check_read_timing(HostRead read);
    bit clean;
    if (read.timing_checked || read.decision_cycle < 0)
      return;
    if (read.decision == DECIDE_REBUILD && read.prq_count < 6)
      return;
    read.timing_checked = 1;
    clean = last_prq_low < read.accept_cycle - 16 && last_cst_low < read.accept_cycle - 16;
    if (!clean)
      return;
    if (read.decision_cycle - read.accept_cycle > 6)
      fail($sformatf("%s: decision record %0d cycles after acceptance", read_name(read),
                     read.decision_cycle - read.accept_cycle));
    if (read.decision == DECIDE_REBUILD) begin
      if (read.prq_last_cycle - read.accept_cycle > 12)
        fail($sformatf("%s: last peer request %0d cycles after acceptance", read_name(read),
                       read.prq_last_cycle - read.accept_cycle));
      if (read.prq_last_cycle - read.prq_first_cycle != 5)
        fail($sformatf("%s: peer requests spread over %0d cycles", read_name(read),
                       read.prq_last_cycle - read.prq_first_cycle + 1));
      decision_cycles_max = max_of(decision_cycles_max, read.prq_last_cycle - read.accept_cycle);
    end
  endfunction

  // completion status records
  function automatic void accept_decision(logic [31:0] word);
    HostRead read;
    int decision;
    int lane;
    int context_id;
    bit surely;
    bit maybe;
    int allowed;

    if (decision_queue.size() == 0) begin
      fail($sformatf("decision record %08h with no read waiting", word));
      return;
    end
    read = decision_queue.pop_front();
    decisions_seen++;
    decision = word[28:27];
    lane = word[26:24];
    context_id = word[23:22];
    if (word[7:0] != read.tag || word[8] != read.gen)
      fail($sformatf("decision record %08h, expected one for %s", word, read_name(read)));
    if (word[21:9] != 0)
      fail($sformatf("decision record %08h has reserved bits set", word));

    surely = 0;
    maybe = 0;
    for (int l = 0; l < LANES; l++) begin
      if (!read.eligible_lanes[l])
        continue;
      for (int c = 0; c < 3; c++) begin
        if (context_free_by[l][c] <= read.accept_cycle)
          surely = 1;
        if (context_free_from[l][c] <= cycle)
          maybe = 1;
      end
    end
    if (surely)
      allowed = read.allowed_with_context;
    else if (maybe)
      allowed = read.allowed_with_context | read.allowed_without_context;
    else
      allowed = read.allowed_without_context;
    if (decision > 2 || !allowed[decision])
      fail($sformatf("%s: decision %0d, allowed set %b", read_name(read), decision, allowed[2:0]));

    read.decision = decision;
    read.decision_cycle = cycle;
    if (decision == DECIDE_REBUILD) begin
      if (lane >= LANES || context_id > 2 || !read.eligible_lanes[lane]) begin
        fail($sformatf("%s: rebuild in lane %0d context %0d", read_name(read), lane, context_id));
        return;
      end
      if (context_free_from[lane][context_id] > cycle)
        fail($sformatf("%s: lane %0d context %0d is still held", read_name(read), lane, context_id));
      read.lane = lane;
      read.context_id = context_id;
      context_read[lane][context_id] = read;
      context_free_from[lane][context_id] = NEVER;
      context_free_by[lane][context_id] = NEVER;
      lane_rebuilds[lane].push_back(read);
      for (int p = 0; p < read.prq_count; p++)
        if (read.prq_route[p][7:3] != {3'(lane), 2'(context_id)})
          fail($sformatf("%s: peer request before the decision named another context", read_name(read)));
    end else begin
      if (lane != 0 || context_id != 0)
        fail($sformatf("decision record %08h names a lane", word));
      if (read.prq_count != 0)
        fail($sformatf("%s: peer requests for a read that is not rebuilt", read_name(read)));
    end
    check_read_timing(read);

    case (read.original_mode)
      ORIGINAL_HOLD:
        if (decision != DECIDE_REBUILD)
          queue_original(read, RDC_GOOD, 30);
      ORIGINAL_DELAY:
        queue_original(read, read.original_kind, read.original_delay);
      ORIGINAL_AFTER_REBUILD:
        if (decision != DECIDE_REBUILD)
          queue_original(read, read.original_kind, read.original_delay);
      default: ;
    endcase
  endfunction

  function automatic void accept_completion(logic [31:0] word);
    HostRead read;
    int outcome;
    outcome = word[28:27];
    read = open_read[word[7:0]];
    if (read == null) begin
      fail($sformatf("completion record %08h for a tag that is not open", word));
      return;
    end
    if (read.gen != word[8]) begin
      fail($sformatf("completion record %08h for a tag that is not open", word));
      return;
    end
    if (word[23:9] != 0 || (outcome != DONE_REBUILD && word[26:24] != 0))
      fail($sformatf("completion record %08h has reserved bits set", word));
    if (read.decision_cycle < 0)
      fail($sformatf("%s: completion before its decision", read_name(read)));
    if (read.winner >= 0) begin
      if (outcome != read.winner)
        fail($sformatf("%s: completion outcome %0d, expected %0d", read_name(read), outcome, read.winner));
      if (outcome == DONE_REBUILD) begin
        if (word[26:24] != read.lane)
          fail($sformatf("%s: completion names lane %0d, rebuilt in %0d", read_name(read), word[26:24],
                         read.lane));
        if (read.packet_done_cycle < 0 || read.packet_done_cycle >= cycle)
          fail($sformatf("%s: completion by rebuild before its packet ended", read_name(read)));
      end
    end else begin
      bit rebuild_failed;
      rebuild_failed = 1;
      if (read.decision == DECIDE_REBUILD) begin
        if (read.packet_bad && read.packet_done_cycle >= 0 && read.packet_done_cycle < cycle)
          rebuild_failed = 1;
        else if (read.peer_failed && read.pages_done_cycle >= 0 && read.pages_done_cycle < cycle)
          rebuild_failed = 1;
        else
          rebuild_failed = 0;
      end
      if (outcome != DONE_ERROR || read.original_result != RDC_FAILED || !rebuild_failed)
        fail($sformatf("%s: completion %08h before its results decide it", read_name(read), word));
    end
    open_read[read.tag] = read.successor;
    read.completion_cycle = cycle;
    read.completion_outcome = outcome;

    if (outcome == DONE_REBUILD && read.original_cycle < 0 && !read.original_queued
        && read.original_mode != ORIGINAL_MANUAL)
      queue_original(read, RDC_DROPPED, $urandom_range(20, 1));
  endfunction

  function automatic void accept_other_record(logic [31:0] word);
    ExpectedRecord record;
    int kind;
    kind = word[31:29];
    if (other_queue.size() == 0) begin
      fail($sformatf("record %08h with no request waiting for it", word));
      return;
    end
    record = other_queue.pop_front();
    if (decisions_seen < record.decisions_before)
      fail($sformatf("record %08h overtook a decision record", word));
    if (kind != record.kind) begin
      fail($sformatf("record %08h, expected kind %0d reason %0d address %02h", word, record.kind,
                     record.reason, record.address));
      return;
    end
    record.seen = 1;
    if (kind == CST_ERROR) begin
      logic [31:0] expected;
      expected = {CST_ERROR, 3'(record.reason), 2'd0, 8'd0, 7'd0, 1'b0, 8'd0};
      if (record.reason == ERR_BIST_REFUSED || record.reason == ERR_REGISTER)
        expected[23:16] = 8'(record.address);
      if (record.reason == ERR_TAG_BUSY || record.reason == ERR_MALFORMED) begin
        expected[8] = record.gen;
        expected[7:0] = record.tag;
      end
      if (word != expected)
        fail($sformatf("error record %08h, expected %08h", word, expected));
      return;
    end
    record.observed = word[15:0];
    if (word[28:24] != 0 || word[23:16] != record.address) begin
      fail($sformatf("register record %08h, expected address %02h", word, record.address));
      return;
    end
    case (record.mode)
      VALUE_EXACT:
        if (word[15:0] != record.value)
          fail($sformatf("register %02h reads %04h, expected %04h", record.address, word[15:0], record.value));
      VALUE_RANGE:
        if (word[15:0] < record.low || word[15:0] > record.high)
          fail($sformatf("register %02h reads %0d, expected %0d to %0d", record.address, word[15:0],
                         record.low, record.high));
      VALUE_TICK: begin
        int slack;
        int difference;
        slack = 2 + (16 >> registers[REG_TICK_SHIFT]);
        difference = (int'(word[15:0]) - (record.value & 'hFFFF)) & 'hFFFF;
        if (difference > slack && difference < 'h10000 - slack)
          fail($sformatf("TICK reads %04h, expected about %04h", word[15:0], record.value & 'hFFFF));
      end
      VALUE_BIST: begin
        int lane;
        lane = record.lane;
        if (!bist_started[lane]) begin
          if (word[15:0] != 0)
            fail($sformatf("BIST_STATUS of lane %0d reads %04h before any BIST", lane, word[15:0]));
        end else if (word[15:0] == 16'h6000) begin
          bist_running[lane] = 0;
          bist_finished[lane] = 1;
        end else if (bist_finished[lane] || word[15:14] != 2'b10 || word[12:0] != 0) begin
          fail($sformatf("BIST_STATUS of lane %0d reads %04h", lane, word[15:0]));
        end
      end
      default: ;
    endcase
  endfunction

  // a read offered around the completion of its tag's open read may be refused or taken
  function automatic bit resolve_undecided(logic [31:0] word);
    foreach (undecided_reads[i]) begin
      HostRead read;
      HostRead previous;
      read = undecided_reads[i];
      if (word[8:0] != read.tid())
        continue;
      previous = read.previous;
      if (word[31:29] == CST_ERROR && word[28:26] == ERR_TAG_BUSY) begin
        if (previous.closing_cycle >= 0 && previous.closing_cycle < read.accept_cycle - PIPELINE_CYCLES)
          fail($sformatf("%s refused %0d cycles after its tag's read was completed", read_name(read),
                         read.accept_cycle - previous.closing_cycle));
        if (word != {CST_ERROR, ERR_TAG_BUSY, 2'd0, 8'd0, 7'd0, read.tid()})
          fail($sformatf("error record %08h for %s", word, read_name(read)));
        read.refused = 1;
        undecided_reads.delete(i);
        return 1;
      end
      if (word[31:29] == CST_DECISION) begin
        if (decision_queue.size() > 0)
          if (decision_queue[0].tid() == read.tid())
            return 0;
        if (previous.closing_cycle < 0 || previous.closing_cycle > read.accept_cycle + PIPELINE_CYCLES)
          fail($sformatf("%s was taken while its tag was still open", read_name(read)));
        undecided_reads.delete(i);
        last_use[read.tid()] = read;
        if (open_read[read.tag] == previous)
          previous.successor = read;
        else
          open_read[read.tag] = read;
        decisions_expected++;
        decision_queue.push_front(read);
        accept_decision(word);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void accept_cst(logic [31:0] word);
    if (undecided_reads.size() > 0)
      if (resolve_undecided(word))
        return;
    case (word[31:29])
      CST_DECISION: accept_decision(word);
      CST_COMPLETION: accept_completion(word);
      CST_REGISTER, CST_ERROR: accept_other_record(word);
      default: fail($sformatf("record %08h of unknown kind", word));
    endcase
  endfunction

  function automatic void queue_original(HostRead read, int kind, int delay);
    if (read.original_queued || read.forgotten)
      return;
    read.original_queued = 1;
    rdc_words.push_back({2'(kind), 5'd0, read.gen, read.tag});
    rdc_due.push_back(cycle + delay);
    rdc_reads.push_back(read);
  endfunction

  // rebuilt data
  function automatic void accept_beat(int port);
    HostRead read;
    int b;
    logic expected_user;
    read = port_packet[port];
    if (read == null) begin
      logic [8:0] tid;
      tid = rbd_tid[port];
      read = last_use[tid];
      if (read == null) begin
        fail($sformatf("rbd%0d packet with tid %03h for no read", port, tid));
        return;
      end
      if (read.forgotten) begin
        fail($sformatf("rbd%0d packet with tid %03h for a read dropped at reset", port, tid));
        return;
      end
      if (read.decision != DECIDE_REBUILD || read.packet_first_cycle >= 0)
        fail($sformatf("rbd%0d: unexpected packet for %s", port, read_name(read)));
      if (read.packet_forbidden)
        fail($sformatf("rbd%0d: packet for %s after it was cancelled", port, read_name(read)));
      if (read.peer_failed)
        fail($sformatf("rbd%0d: packet for %s after a failed peer read", port, read_name(read)));
      if (read.pages_accounted < 6)
        fail($sformatf("rbd%0d: packet for %s before its peer pages were sent", port, read_name(read)));
      port_packet[port] = read;
      read.packet_first_cycle = cycle;
      read.packet_beats = 0;
      update_context(read);
    end
    b = read.packet_beats;
    if (b > 255) begin
      fail($sformatf("rbd%0d: packet for %s runs past 256 beats", port, read_name(read)));
      port_packet[port] = null;
      return;
    end
    expected_user = b % 32 == 31 && read.bad_sector[b / 32];
    if (rbd_tid[port] != read.tid())
      fail($sformatf("rbd%0d beat %0d: tid %03h within a packet of %03h", port, b, rbd_tid[port], read.tid()));
    if (rbd_tdata[port] != read.chunk[read.channel][b])
      fail($sformatf("rbd%0d: %s beat %0d is %032h, expected %032h", port, read_name(read), b,
                     rbd_tdata[port], read.chunk[read.channel][b]));
    if (rbd_tuser[port] != expected_user)
      fail($sformatf("rbd%0d: %s beat %0d tuser %0d", port, read_name(read), b, rbd_tuser[port]));
    if (rbd_tlast[port] != (b == 255))
      fail($sformatf("rbd%0d: %s beat %0d tlast %0d", port, read_name(read), b, rbd_tlast[port]));
    read.packet_beats++;
    if (rbd_tlast[port] || b == 255) begin
      if (read.packet_ready_cycles > PACKET_READY_CYCLES)
        fail($sformatf("rbd%0d: packet for %s took %0d cycles of tready", port, read_name(read),
                       read.packet_ready_cycles));
      port_packet[port] = null;
      read.packet_done_cycle = cycle;
      read.packet_bad = expects_bad_packet(read);
      if (read.packet_bad && read.original_mode == ORIGINAL_AFTER_REBUILD)
        queue_original(read, read.original_kind, read.original_delay);
      if (read.packet_last_seen_cycle < 0)
        read.packet_last_seen_cycle = cycle;
      update_context(read);
      if (read.winner < 0 && open_read[read.tag] == read && !read.packet_bad)
        close_entry(read, DONE_REBUILD);
    end
  endfunction

  // output valid/ready rules
  function automatic void check_stable();
    if (prq_waiting && (!prq_valid || prq_data != prq_held))
      fail("prq dropped or changed a request before it was taken");
    prq_waiting = prq_valid && !prq_ready;
    prq_held = prq_data;
    if (cst_waiting && (!cst_valid || cst_data != cst_held))
      fail("cst dropped or changed a record before it was taken");
    cst_waiting = cst_valid && !cst_ready;
    cst_held = cst_data;
    for (int p = 0; p < 2; p++) begin
      logic [138:0] beat;
      beat = {rbd_tdata[p], rbd_tid[p], rbd_tlast[p], rbd_tuser[p]};
      if (rbd_waiting[p] && (!rbd_tvalid[p] || beat != rbd_held[p]))
        fail($sformatf("rbd%0d dropped or changed a beat before it was taken", p));
      rbd_waiting[p] = rbd_tvalid[p] && !rbd_tready[p];
      rbd_held[p] = beat;
    end
  endfunction

  function automatic void check_quiet(bit outputs_too);
    if (req_ready || evt_ready || rdc_ready)
      fail("a ready is high in reset");
    for (int k = 0; k < 8; k++)
      if (ch_credit[k])
        fail($sformatf("ch%0d_credit is high in reset", k));
    if (outputs_too && (prq_valid || cst_valid || rbd_tvalid[0] || rbd_tvalid[1]))
      fail("an output valid is high in reset");
  endfunction

  // sample every port, then drive
  task automatic step();
    bit settling;
    cycle++;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL cycle %0d: watchdog, the run did not finish", cycle);
      $finish;
    end
    if (errors > 25 || (errors > 0 && cycle > first_error_cycle + 5000)) begin
      $display("BENCH FAIL after %0d mismatches", errors);
      $finish;
    end

    settling = 0;
    if (!rst_n) begin
      reset_cycles++;
      reset_length = reset_cycles;
      cycles_since_reset = 0;
      if (!partners_reset) begin
        reset_models();
        partners_reset = 1;
      end
      // the internal reset follows the port by three cycles, then the port registers clear
      if (reset_cycles >= 5)
        check_quiet(1);
    end else begin
      cycles_since_reset++;
      partners_reset = 0;
      reset_cycles = 0;

      // After a pulse shorter than the internal reset's delay the engine runs on for a few
      // cycles before its reset, while the partners are already reset, so they wait idle.
      settling = reset_length + cycles_since_reset < 5;
      if (cycles_since_reset <= 4 && !settling)
        check_quiet(1);
      if (!settling)
        sample();
    end

    if (reset_request) begin
      rst_n <= 1'b0;
      drive_idle();
    end else if (settling) begin
      rst_n <= 1'b1;
      drive_idle();
    end else begin
      rst_n <= 1'b1;
      drive();
    end
  endtask

  task automatic sample();
    tick_model += 1.0 / real'(1 << registers[REG_TICK_SHIFT]);
    if (tick_model >= 65536.0)
      tick_model -= 65536.0;
    if (!prq_ready)
      last_prq_low = cycle;
    if (!cst_ready)
      last_cst_low = cycle;
    check_stable();

    if (req_valid && req_ready) begin
      accept_request(request_words[0], request_reads[0], request_records[0]);
      void'(request_words.pop_front());
      void'(request_reads.pop_front());
      void'(request_records.pop_front());
    end
    if (evt_valid && evt_ready) begin
      events_accepted++;
      accept_event(event_words[0]);
      void'(event_words.pop_front());
    end
    if (rdc_valid && rdc_ready) begin
      rdc_accepted++;
      accept_rdc(rdc_data, rdc_read_now);
      rdc_read_now = null;
    end
    for (int p = 0; p < 2; p++) begin
      if (rbd_tvalid[p] && rbd_tlast[p] && port_packet[p] != null) begin
        if (port_packet[p].packet_last_seen_cycle < 0) begin
          port_packet[p].packet_last_seen_cycle = cycle;
          update_context(port_packet[p]);
        end
      end
      if (rbd_tready[p] && port_packet[p] != null)
        port_packet[p].packet_ready_cycles++;
      if (rbd_tvalid[p] && rbd_tready[p])
        accept_beat(p);
    end
    if (prq_valid && prq_ready)
      accept_prq(prq_data);
    if (cst_valid && cst_ready)
      accept_cst(cst_data);
    for (int k = 0; k < 8; k++) begin
      if (ch_credit[k]) begin
        channel_credits[k]++;
        channel_credits_total[k]++;
        if (channel_credits[k] > CHANNEL_CREDITS)
          fail($sformatf("ch%0d holds %0d credits", k, channel_credits[k]));
      end
    end
    if (page_policy == POLICY_LOCKSTEP && lanes_placed)
      plan_pages();
    if (measuring)
      count_ports();
  endtask

  function automatic void clear_counts();
    measured_cycles = 0;
    channel_stall_cycles = 0;
    stall_idle_cycles = 0;
    for (int l = 0; l < 8; l++) begin
      lane_beat_cycles[l] = 0;
      lane_starved_cycles[l] = 0;
      lane_drain_cycles[l] = 0;
      lane_drain_beat_cycles[l] = 0;
    end
  endfunction

  // A lane takes a beat in a cycle in which a channel port carries one for it. A channel stalls
  // when it has a page to send but no credit, and a lane starves when it takes nothing while a
  // page of its own waits at some channel.
  function automatic void count_ports();
    logic [7:0] taking;
    logic [7:0] queued;
    logic [7:0] draining;
    int stalled;
    taking = '0;
    queued = '0;
    draining = '0;
    stalled = 0;
    for (int k = 0; k < 8; k++) begin
      if (ch_valid[k])
        taking[ch_tag[k][15:13]] = 1'b1;
      if (channel_page[k] != null)
        queued[channel_page[k].route[7:5]] = 1'b1;
      foreach (channel_pages[k][i])
        queued[channel_pages[k][i].route[7:5]] = 1'b1;
      if (!ch_valid[k] && (channel_page[k] != null || channel_pages[k].size() > 0))
        stalled++;
    end
    for (int p = 0; p < 2; p++)
      if (port_packet[p] != null)
        draining[port_packet[p].lane] = 1'b1;

    measured_cycles++;
    channel_stall_cycles += stalled;
    if (taking[LANES-1:0] != '1)
      stall_idle_cycles += stalled;
    for (int l = 0; l < LANES; l++) begin
      lane_beat_cycles[l] += int'(taking[l]);
      lane_starved_cycles[l] += int'(queued[l] && !taking[l]);
      lane_drain_cycles[l] += int'(draining[l]);
      lane_drain_beat_cycles[l] += int'(draining[l] && taking[l]);
    end
  endfunction

  task automatic drive_idle();
    req_valid <= 1'b0;
    evt_valid <= 1'b0;
    rdc_valid <= 1'b0;
    prq_ready <= 1'b0;
    cst_ready <= 1'b0;
    for (int p = 0; p < 2; p++)
      rbd_tready[p] <= 1'b0;
    for (int k = 0; k < 8; k++)
      ch_valid[k] <= 1'b0;
  endtask

  task automatic drive();
    if (!(req_valid && !req_ready)) begin
      if (request_words.size() > 0) begin
        req_valid <= 1'b1;
        req_data <= request_words[0];
      end else begin
        req_valid <= 1'b0;
      end
    end
    if (!(evt_valid && !evt_ready)) begin
      if (event_words.size() > 0) begin
        evt_valid <= 1'b1;
        evt_data <= event_words[0];
      end else begin
        evt_valid <= 1'b0;
      end
    end
    if (!(rdc_valid && !rdc_ready))
      drive_rdc();

    prq_ready <= random_percent() < prq_ready_percent;
    cst_ready <= random_percent() < cst_ready_percent;
    for (int p = 0; p < 2; p++) begin
      rbd_tready[p] <= random_percent() < tready_percent;
      if (hold_last && port_packet[p] != null)
        if (port_packet[p].tid() == hold_tid && port_packet[p].packet_beats == 255)
          rbd_tready[p] <= 1'b0;
    end

    for (int k = 0; k < 8; k++)
      drive_channel(k);
  endtask

  task automatic drive_rdc();
    int pick;
    pick = -1;
    foreach (rdc_words[i]) begin
      if (rdc_due[i] <= cycle) begin
        pick = i;
        break;
      end
    end
    if (pick < 0) begin
      rdc_valid <= 1'b0;
      return;
    end
    rdc_read_now = rdc_reads[pick];
    if (rdc_words[pick][15:14] != RDC_PEER_FAILED && rdc_read_now != null)
      if (rdc_read_now.completion_outcome == DONE_REBUILD)
        rdc_words[pick][15:14] = RDC_DROPPED;
    rdc_valid <= 1'b1;
    rdc_data <= rdc_words[pick];
    rdc_words.delete(pick);
    rdc_due.delete(pick);
    rdc_reads.delete(pick);
  endtask

  // channel models
  function automatic int choose_page(int k);
    int pick;
    int count;
    pick = -1;
    if (page_policy == POLICY_IN_ORDER) begin
      if (channel_pages[k].size() > 0)
        if (channel_pages[k][0].ready_cycle <= cycle && !channel_pages[k][0].read.pages_held)
          pick = 0;
    end else if (page_policy == POLICY_LOCKSTEP) begin
      int best;
      best = NEVER;
      foreach (channel_pages[k][i]) begin
        PeerPage item;
        item = channel_pages[k][i];
        if (item.round >= 0 && item.round < best) begin
          best = item.round;
          pick = i;
        end
      end
      if (pick >= 0) begin
        PeerPage item;
        item = channel_pages[k][pick];
        if (item.ready_cycle > cycle || item.lane_position != lane_finished[item.read.lane])
          pick = -1;
      end
    end else begin
      count = 0;
      foreach (channel_pages[k][i]) begin
        if (channel_pages[k][i].ready_cycle <= cycle && !channel_pages[k][i].read.pages_held) begin
          count++;
          if ($urandom_range(count - 1, 0) == 0)
            pick = i;
        end
      end
    end
    return pick;
  endfunction

  task automatic drive_channel(int k);
    PeerPage item;
    HostRead read;
    if (channel_page[k] == null) begin
      int pick;
      pick = -1;
      pick = choose_page(k);
      if (pick >= 0) begin
        channel_page[k] = channel_pages[k][pick];
        channel_pages[k].delete(pick);
        channel_beat[k] = 0;
      end
    end
    item = channel_page[k];
    if (item == null || channel_credits[k] == 0 || random_percent() < gap_percent) begin
      ch_valid[k] <= 1'b0;
      return;
    end
    read = item.read;
    ch_valid[k] <= 1'b1;
    ch_data[k] <= read.chunk[k][channel_beat[k]];
    ch_tag[k] <= {item.route, 8'(channel_beat[k])};
    channel_credits[k]--;
    if (read.first_beat_cycle < 0)
      read.first_beat_cycle = cycle + 1;
    read.last_beat_cycle = cycle + 1;
    read.beats_sent++;
    channel_beat[k]++;
    if (channel_beat[k] == 256) begin
      channel_page[k] = null;
      if (page_policy == POLICY_LOCKSTEP)
        lane_finished[read.lane]++;
      page_accounted(read);
    end
  endtask

  // every grid lane reads the six channels outside its group's busy pair, so a fixed cycle of
  // six page rounds feeds each lane from a different channel every round, whatever round its
  // rebuild starts in.
  function automatic int periodic_channel(int lane, int round);
    int offset;
    int half;
    if (lane_group[lane] < 0)
      return -1;
    offset = 1 + (round % 6) / 2;
    half = round % 2;
    return 2 * ((lane_group[lane] + offset) % 4) + (lane_parity[lane] ^ half);
  endfunction

  function automatic void plan_read(int lane, HostRead read);
    int order [$];
    int start;
    int last;
    start = lane_next_round[lane];
    last = start;
    for (int j = 0; j < 6; j++) begin
      int round;
      int channel;
      round = start + j;
      channel = periodic_channel(lane, round);
      for (int p = 0; p < 6; p++) begin
        if (read.pages[p] == null || read.pages[p].round >= 0 || read.pages[p].channel != channel)
          continue;
        if (channel_taken.exists(round * 8 + channel))
          continue;
        read.pages[p].round = round;
        channel_taken[round * 8 + channel] = 1;
        lane_taken[round * 8 + lane] = 1;
      end
    end

    // leftovers take the first free round
    for (int p = 0; p < 6; p++) begin
      int round;
      if (read.pages[p] == null || read.pages[p].round >= 0)
        continue;
      round = start;
      while (channel_taken.exists(round * 8 + read.pages[p].channel) || lane_taken.exists(round * 8 + lane))
        round++;
      read.pages[p].round = round;
      channel_taken[round * 8 + read.pages[p].channel] = 1;
      lane_taken[round * 8 + lane] = 1;
    end

    for (int p = 0; p < 6; p++)
      if (read.pages[p] != null)
        order.push_back(p);
    order.sort() with (read.pages[item].round);
    foreach (order[i]) begin
      read.pages[order[i]].lane_position = lane_planned[lane]++;
      last = max_of(last, read.pages[order[i]].round);
    end
    lane_next_round[lane] = last + 1;
  endfunction

  function automatic void plan_pages();
    for (int l = 0; l < LANES; l++) begin
      while (lane_plans[l] < lane_rebuilds[l].size()) begin
        HostRead read;
        read = lane_rebuilds[l][lane_plans[l]];
        if (read.prq_count < 6)
          break;
        plan_read(l, read);
        lane_plans[l]++;
      end
    end
  endfunction

  // test tasks act between clock edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // a read that is never rebuilt needs no stripe data
  function automatic HostRead plain_read(logic [7:0] tag, logic gen, int channel, int group, int parity_channel,
                                         int syndrome_channel);
    HostRead read;
    read = new(read_count++);
    read.tag = tag;
    read.gen = gen;
    read.channel = channel;
    read.group = group;
    read.parity_channel = parity_channel;
    read.syndrome_channel = syndrome_channel;
    read.page = 24'(next_page++);
    read.malformed = parity_channel == syndrome_channel || channel == parity_channel || channel == syndrome_channel;
    reads_by_page[int'(read.page)] = read;
    all_reads.push_back(read);
    return read;
  endfunction

  function automatic HostRead new_read(logic [7:0] tag, logic gen, int channel, int group, int parity_channel,
                                       int syndrome_channel, int corrupt_sectors);
    HostRead read;
    read = plain_read(tag, gen, channel, group, parity_channel, syndrome_channel);
    if (!read.malformed)
      read.build_stripe(corrupt_sectors);
    return read;
  endfunction

  task automatic issue(HostRead read);
    request_words.push_back(read.word());
    request_reads.push_back(read);
    request_records.push_back(null);
  endtask

  // next after the offered request
  task automatic issue_next(HostRead read);
    int position;
    position = req_valid ? 1 : 0;
    if (position > request_words.size())
      position = request_words.size();
    request_words.insert(position, read.word());
    request_reads.insert(position, read);
    request_records.insert(position, null);
  endtask

  task automatic issue_word(logic [63:0] word);
    request_words.push_back(word);
    request_reads.push_back(null);
    request_records.push_back(null);
  endtask

  task automatic write_register(int address, int data);
    issue_word(write_word(8'(address), 16'(data)));
  endtask

  task automatic read_register(int address, output ExpectedRecord record);
    record = new();
    request_words.push_back(register_read_word(8'(address)));
    request_reads.push_back(null);
    request_records.push_back(record);
  endtask

  task automatic register_value(int address, output int value);
    ExpectedRecord record;
    read_register(address, record);
    while (!record.seen)
      @(negedge clk);
    value = record.observed;
  endtask

  task automatic set_die(int channel, int group, int operation);
    event_words.push_back(16'({operation[2:0], 5'(channel * 4 + group)}));
  endtask

  task automatic wait_events();
    while (event_words.size() > 0 || evt_valid)
      @(negedge clk);
    wait_cycles(3);
  endtask

  task automatic wait_accepted(HostRead read);
    while (read.accept_cycle < 0)
      @(negedge clk);
  endtask

  task automatic wait_decision(HostRead read);
    wait_accepted(read);
    while (read.decision_cycle < 0 && !read.refused && !read.malformed)
      @(negedge clk);
  endtask

  task automatic wait_completion(HostRead read);
    int waited;
    wait_accepted(read);
    waited = 0;
    while (read.completion_cycle < 0 && !read.refused && !read.malformed) begin
      @(negedge clk);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("%s did not complete, decision %0d, %0d pages, %0d packet beats", read_name(read),
                       read.decision, read.pages_accounted, read.packet_beats));
        return;
      end
    end
  endtask

  task automatic wait_requests();
    while (request_words.size() > 0 || req_valid)
      @(negedge clk);
  endtask

  // wait for a surely free context
  task automatic wait_free_context(int lane_mask);
    while (free_contexts(lane_mask, cycle) <= decision_queue.size() + request_words.size())
      @(negedge clk);
  endtask

  task automatic send_original(HostRead read, int kind);
    read.original_queued = 1;
    rdc_words.push_back({2'(kind), 5'd0, read.gen, read.tag});
    rdc_due.push_back(cycle);
    rdc_reads.push_back(read);
  endtask

  function automatic bit all_settled();
    if (request_words.size() > 0 || req_valid || event_words.size() > 0 || evt_valid)
      return 0;
    if (rdc_words.size() > 0 || rdc_valid || decision_queue.size() > 0 || other_queue.size() > 0)
      return 0;
    if (undecided_reads.size() > 0)
      return 0;
    if (port_packet[0] != null || port_packet[1] != null)
      return 0;
    for (int k = 0; k < 8; k++)
      if (channel_page[k] != null || channel_pages[k].size() > 0)
        return 0;
    foreach (all_reads[i]) begin
      HostRead read;
      read = all_reads[i];
      if (read.forgotten || read.refused || read.malformed || read.accept_cycle < 0)
        continue;
      if (read.completion_cycle < 0 || read.original_cycle < 0)
        return 0;
      if (read.decision == DECIDE_REBUILD && read.pages_accounted < 6)
        return 0;
    end
    return 1;
  endfunction

  task automatic wait_settled();
    int waited;
    waited = 0;
    while (!all_settled() && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 20000) begin
      foreach (all_reads[i])
        if (!all_reads[i].forgotten && !all_reads[i].refused && !all_reads[i].malformed
            && all_reads[i].accept_cycle >= 0 && all_reads[i].completion_cycle < 0)
          fail($sformatf("%s is still open, decision %0d, %0d pages, %0d packet beats", read_name(all_reads[i]),
                         all_reads[i].decision, all_reads[i].pages_accounted, all_reads[i].packet_beats));
      fail("the engine did not settle");
      $display("BENCH FAIL after %0d mismatches", errors);
      $finish;
    end
    wait_cycles(200);
    if (!all_settled())
      fail("traffic after the engine had settled");
  endtask

  // end-of-run checks
  task automatic final_checks();
    ExpectedRecord record;
    wait_settled();
    read_register(REG_STALE_COUNT, record);
    for (int l = 0; l < LANES; l++)
      read_register(REG_DROP_COUNT + l, record);
    wait_requests();
    wait_settled();
    foreach (all_reads[i]) begin
      HostRead read;
      read = all_reads[i];
      if (read.forgotten || read.refused || read.malformed || read.accept_cycle < 0)
        continue;
      if (read.completion_cycle < 0)
        fail($sformatf("%s never completed", read_name(read)));
      if (read.packet_first_cycle >= 0 && read.packet_done_cycle < 0)
        fail($sformatf("%s: packet never ended", read_name(read)));
      if (read.decision == DECIDE_REBUILD && read.winner == DONE_REBUILD && read.packet_done_cycle < 0)
        fail($sformatf("%s: rebuilt without a packet", read_name(read)));
      if (read.decision == DECIDE_REBUILD && !read.peer_failed && !read.cancelled && read.packet_done_cycle < 0)
        fail($sformatf("%s: rebuild sent no packet", read_name(read)));
      if (read.cancelled && !read.packet_forbidden && read.packet_first_cycle >= 0 && read.packet_done_cycle < 0)
        fail($sformatf("%s: cancelled packet cut short", read_name(read)));
      if (read.packet_required && read.packet_done_cycle < 0)
        fail($sformatf("%s: cancelled after its drain started, but sent no packet", read_name(read)));
    end
  endtask

  task automatic set_traffic(int prq_percent, int cst_percent, int tready, int gaps, int low, int high,
                             int policy);
    prq_ready_percent = prq_percent;
    cst_ready_percent = cst_percent;
    tready_percent = tready;
    gap_percent = gaps;
    latency_min = low;
    latency_max = high;
    page_policy = policy;
  endtask

  task automatic apply_reset(int cycles);
    reset_request = 1;
    wait_cycles(cycles);
    reset_request = 0;
  endtask

  function automatic HostRead stripe_read(logic [7:0] tag, logic gen, int channel, int group,
                                          int parity_channel, int syndrome_channel, int corrupt_sectors,
                                          int mode);
    HostRead read;
    read = new_read(tag, gen, channel, group, parity_channel, syndrome_channel, corrupt_sectors);
    read.original_mode = mode;
    return read;
  endfunction

  `include "rre_tb_tests.svh"

  function automatic void report_summary();
    int outcomes [4];
    int decisions [3];
    int refused;
    int packets;
    for (int i = 0; i < 4; i++)
      outcomes[i] = 0;
    for (int i = 0; i < 3; i++)
      decisions[i] = 0;
    refused = 0;
    packets = 0;
    foreach (all_reads[i]) begin
      if (all_reads[i].forgotten || all_reads[i].accept_cycle < 0)
        continue;
      if (all_reads[i].refused || all_reads[i].malformed)
        refused++;
      if (all_reads[i].decision >= 0)
        decisions[all_reads[i].decision]++;
      if (all_reads[i].completion_outcome >= 0)
        outcomes[all_reads[i].completion_outcome]++;
      if (all_reads[i].packet_done_cycle >= 0)
        packets++;
    end
    $display("%s: %0d cycles, decisions %0d wait %0d suspend %0d rebuild, %0d refused", test_name, cycle,
             decisions[0], decisions[1], decisions[2], refused);
    $display("%s: completions %0d by original %0d by rebuild %0d error, %0d packets, stale %0d to %0d",
             test_name, outcomes[0], outcomes[1], outcomes[2], packets, stale_low, stale_high);
  endfunction

  // self-test and run
  task automatic self_test();
    HostRead read;
    if (crc_of_string("123456789") != 32'hCBF43926)
      fail("bench: CRC-32 check value");
    for (int i = 0; i < 200; i++) begin
      logic [7:0] a;
      logic [7:0] b;
      a = 8'($urandom);
      b = 8'($urandom);
      if (gf_product(a, b) != gf_slow_product(a, b))
        fail("bench: GF product tables");
    end
    if (gf_product(gf_power(3), gf_inverse(gf_power(1) ^ gf_power(3))) != 8'hA6
        || gf_inverse(gf_power(1) ^ gf_power(3)) != 8'hDD)
      fail("bench: two-erasure coefficients for x = 1, y = 3");
    read = new(-1);
    read.channel = 1;
    read.group = 0;
    read.parity_channel = 3;
    read.syndrome_channel = 6;
    read.build_stripe(0);
    for (int other = -1; other < 8; other++) begin
      if (other == read.channel)
        continue;
      for (int b = 0; b < 4; b++)
        if (read.rebuilt_beat(other, b) != read.chunk[read.channel][b])
          fail($sformatf("bench: rebuild with die %0d also busy", other));
    end
  endtask

  // Gate-level runs start from random state, and the design's assertions
  // would judge it before the first reset has reached every register.
  initial begin
    $assertoff;
    repeat (6)
      @(posedge clk);
    $asserton;
  end

  initial begin
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    evt_valid = 1'b0;
    evt_data = '0;
    rdc_valid = 1'b0;
    rdc_data = '0;
    prq_ready = 1'b0;
    cst_ready = 1'b0;
    for (int p = 0; p < 2; p++)
      rbd_tready[p] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      ch_valid[k] = 1'b0;
      ch_data[k] = '0;
      ch_tag[k] = '0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    first_error_cycle = 0;
    reset_request = 1;
    partners_reset = 0;
    reset_cycles = 0;
    reset_length = 0;
    cycles_since_reset = 0;
    hold_last = 0;
    hold_tid = '0;
    read_count = 0;
    next_page = 1;
    events_accepted = 0;
    rdc_accepted = 0;
    last_prq_low = 0;
    last_cst_low = 0;
    decision_cycles_max = -1;
    rebuilds_per_lane = 0;
    measuring = 0;
    set_traffic(100, 100, 100, 0, 0, 0, POLICY_RANDOM);
    reset_models();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("part=%d", part))
      part = 1;
    void'($urandom(seed));
    case (test_name)
      "positions": cycle_limit = 60000;
      "random": cycle_limit = 60000;
      "workload": cycle_limit = 500000;
      default: cycle_limit = 40000;
    endcase
    build_tables();
    self_test();

    wait_cycles(2);
    apply_reset(10);
    case (test_name)
      "workload": test_workload();
      "grid": test_grid();
      "positions": test_positions();
      "races": test_races(part);
      "burst": test_burst();
      "random": test_random();
      "interleave": test_interleave();
      "reset": test_reset();
      "config": test_config();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    final_checks();

    report_summary();
    // the grid run steers its reads, so it gives no figure of the engine's own
    if (decision_cycles_max >= 0 && test_name == "grid")
      $display("grid: last peer request at most %0d cycles after acceptance", decision_cycles_max);
    else if (decision_cycles_max >= 0)
      $display("FIGURE decision_cycles %0d", decision_cycles_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d mismatches", errors);
    $finish;
  end

  always @(posedge clk)
    step();

endmodule
