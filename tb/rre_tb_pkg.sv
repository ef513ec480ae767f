package rre_tb_pkg;

  import rre_pkg::*;

  parameter int NEVER = 1 << 30;

  // allowance for a result, release or cancel to pass through the engine
  parameter int SETTLE_CYCLES = 64;

  // allowance for an event to reach the race table
  parameter int PIPELINE_CYCLES = 16;

  // march c- makes 10 operations on each of the 256 words
  parameter int BIST_CYCLES = 2560;

  // A drain read that meets an accumulation read in its bank waits for one read slot at most, since
  // the two alternate. A row of two beats then takes four cycles, so a packet needs at most 512
  // cycles of tready.
  parameter int PACKET_READY_CYCLES = 512;

  // host workload, rebuilds of each load and those left out of its throughput while it fills
  parameter int LOAD_REBUILDS = 84;
  parameter int WARMUP_REBUILDS = 13;

  // workload watchdog per seed in runs of more than four seeds, where one seed takes about 90,000 cycles
  parameter int WORKLOAD_SEED_CYCLES = 125000;

  // original read plans
  parameter int ORIGINAL_HOLD = 0;
  parameter int ORIGINAL_DELAY = 1;
  parameter int ORIGINAL_MANUAL = 2;
  parameter int ORIGINAL_AFTER_REBUILD = 3;

  // channel page order
  parameter int POLICY_RANDOM = 0;
  parameter int POLICY_IN_ORDER = 1;
  parameter int POLICY_LOCKSTEP = 2;

  // register record checks
  parameter int VALUE_EXACT = 0;
  parameter int VALUE_RANGE = 1;
  parameter int VALUE_BIST = 2;
  parameter int VALUE_TICK = 3;

  // gf and crc tables
  logic [7:0] gf_exp [512];
  int gf_log [256];
  logic [31:0] crc_table [256];

  function automatic void build_tables();
    logic [7:0] value;
    logic [31:0] remainder;

    value = 8'h01;
    gf_log[0] = 0;
    for (int i = 0; i < 512; i++) begin
      gf_exp[i] = value;
      if (i < 255)
        gf_log[value] = i;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end

    for (int i = 0; i < 256; i++) begin
      remainder = 32'(i);
      for (int k = 0; k < 8; k++)
        remainder = remainder[0] ? (remainder >> 1) ^ 32'hEDB88320 : remainder >> 1;
      crc_table[i] = remainder;
    end
  endfunction

  function automatic logic [7:0] gf_product(logic [7:0] a, logic [7:0] b);
    if (a == 8'h00 || b == 8'h00)
      return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // shift-and-add product, kept apart from the tables to check them
  function automatic logic [7:0] gf_slow_product(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] addend;
    product = 8'h00;
    addend = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= addend;
      addend = {addend[6:0], 1'b0} ^ (addend[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(int exponent);
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0)
      reduced += 255;
    return gf_exp[reduced];
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] a);
    return gf_exp[(255 - gf_log[a]) % 255];
  endfunction

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [7:0] data);
    return (crc >> 8) ^ crc_table[crc[7:0] ^ data];
  endfunction

  function automatic logic [31:0] crc_of_string(string text);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_update(crc, text[i]);
    return ~crc;
  endfunction

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_of(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic logic [63:0] read_word(logic [7:0] tag, logic gen, int die, int parity_channel,
                                            int syndrome_channel, logic [23:0] page);
    return {REQ_READ, tag, gen, 5'(die), 3'(parity_channel), 3'(syndrome_channel), 18'd0, page};
  endfunction

  function automatic logic [63:0] write_word(logic [7:0] address, logic [15:0] data);
    return {REQ_WRITE, address, 38'd0, data};
  endfunction

  function automatic logic [63:0] register_read_word(logic [7:0] address);
    return {REQ_REGREAD, address, 38'd0, 16'd0};
  endfunction

  typedef class HostRead;

  class PeerPage;
    HostRead read;
    int channel;
    logic [7:0] route;
    int ready_cycle;
    int round;
    int lane_position;
  endclass

  class HostRead;
    int number;
    logic [7:0] tag;
    logic gen;
    int channel;
    int group;
    int parity_channel;
    int syndrome_channel;
    logic [23:0] page;
    logic [127:0] chunk [8][256];
    bit bad_sector [8];
    bit malformed;

    int original_mode;
    int original_kind;
    int original_delay;
    bit [5:0] failing_peers;
    bit pages_held;

    int accept_cycle;
    bit refused;
    int allowed_with_context;
    int allowed_without_context;
    int eligible_lanes;
    int excluded_channel;
    int peer_channel [6];

    int decision;
    int lane;
    int context_id;
    int decision_cycle;
    int prq_count;
    int prq_first_cycle;
    int prq_last_cycle;
    logic [7:0] prq_route [6];
    PeerPage pages [6];
    bit timing_checked;

    int beats_sent;
    int first_beat_cycle;
    int pages_accounted;
    int pages_done_cycle;
    bit peer_failed;
    bit original_queued;
    int original_cycle;
    int original_result;

    int packet_beats;
    int packet_ready_cycles;
    int packet_first_cycle;
    int packet_last_seen_cycle;
    int packet_done_cycle;
    bit packet_bad;
    bit packet_forbidden;
    bit packet_required;
    int last_beat_cycle;

    int winner;
    bit cancelled;
    int completion_cycle;
    int completion_outcome;
    bit forgotten;

    bit loose_refusal;
    HostRead previous;
    HostRead successor;
    int closing_cycle;

    function new(int number);
      this.number = number;
      malformed = 0;
      original_mode = ORIGINAL_HOLD;
      original_kind = RDC_GOOD;
      original_delay = 0;
      failing_peers = '0;
      pages_held = 0;
      accept_cycle = -1;
      refused = 0;
      excluded_channel = -1;
      decision = -1;
      lane = -1;
      context_id = -1;
      decision_cycle = -1;
      prq_count = 0;
      prq_first_cycle = -1;
      prq_last_cycle = -1;
      timing_checked = 0;
      beats_sent = 0;
      first_beat_cycle = -1;
      pages_accounted = 0;
      pages_done_cycle = -1;
      peer_failed = 0;
      original_queued = 0;
      original_cycle = -1;
      original_result = -1;
      packet_beats = 0;
      packet_ready_cycles = 0;
      packet_first_cycle = -1;
      packet_last_seen_cycle = -1;
      packet_done_cycle = -1;
      packet_bad = 0;
      packet_forbidden = 0;
      packet_required = 0;
      last_beat_cycle = -1;
      winner = -1;
      cancelled = 0;
      completion_cycle = -1;
      completion_outcome = -1;
      forgotten = 0;
      loose_refusal = 0;
      previous = null;
      successor = null;
      closing_cycle = -1;
      foreach (bad_sector[s])
        bad_sector[s] = 0;
    endfunction

    function int die();
      return channel * 4 + group;
    endfunction

    function logic [8:0] tid();
      return {gen, tag};
    endfunction

    function bit is_data_channel(int c);
      return c != parity_channel && c != syndrome_channel;
    endfunction

    function int data_index(int c);
      int index;
      index = 0;
      for (int k = 0; k < c; k++)
        if (is_data_channel(k))
          index++;
      return index;
    endfunction

    function int data_channel(int index);
      for (int c = 0; c < 8; c++)
        if (is_data_channel(c) && data_index(c) == index)
          return c;
      return -1;
    endfunction

    function logic [63:0] word();
      return read_word(tag, gen, die(), parity_channel, syndrome_channel, page);
    endfunction

    // data chunks, sector crcs, then p and q
    function void build_stripe(int corrupt_sectors);
      logic [31:0] crc;
      logic [7:0] data_byte;
      logic [7:0] parity_byte;
      logic [7:0] syndrome_byte;

      for (int c = 0; c < 8; c++) begin
        if (!is_data_channel(c))
          continue;
        for (int b = 0; b < 256; b++)
          chunk[c][b] = {$urandom, $urandom, $urandom, $urandom};
        for (int s = 0; s < 8; s++) begin
          crc = 32'hFFFF_FFFF;
          for (int i = 0; i < 508; i++)
            crc = crc_update(crc, chunk[c][32 * s + i / 16][8 * (i % 16) +: 8]);
          chunk[c][32 * s + 31][127:96] = ~crc;
        end
      end

      for (int n = 0; n < corrupt_sectors; n++) begin
        int sector;
        sector = $urandom_range(7, 0);
        bad_sector[sector] = 1;
        chunk[channel][32 * sector + 31][127:96] ^= 32'h0000_0100 << (n % 3);
      end

      for (int b = 0; b < 256; b++) begin
        for (int i = 0; i < 16; i++) begin
          parity_byte = 8'h00;
          syndrome_byte = 8'h00;
          for (int c = 0; c < 8; c++) begin
            if (!is_data_channel(c))
              continue;
            data_byte = chunk[c][b][8 * i +: 8];
            parity_byte ^= data_byte;
            syndrome_byte ^= gf_product(gf_power(data_index(c)), data_byte);
          end
          chunk[parity_channel][b][8 * i +: 8] = parity_byte;
          chunk[syndrome_channel][b][8 * i +: 8] = syndrome_byte;
        end
      end
    endfunction

    // rebuild by the table's coefficients, for the self-test
    function logic [127:0] rebuilt_beat(int other_busy, int b);
      logic [7:0] partial_parity;
      logic [7:0] partial_syndrome;
      logic [7:0] first;
      logic [7:0] second;
      logic [7:0] result;
      logic [127:0] beat;
      int x;
      int y;
      x = data_index(channel);
      for (int i = 0; i < 16; i++) begin
        partial_parity = 8'h00;
        partial_syndrome = 8'h00;
        for (int c = 0; c < 8; c++) begin
          if (c == channel || c == other_busy)
            continue;
          if (c == parity_channel)
            partial_parity ^= chunk[c][b][8 * i +: 8];
          else if (c == syndrome_channel)
            partial_syndrome ^= chunk[c][b][8 * i +: 8];
          else begin
            partial_parity ^= chunk[c][b][8 * i +: 8];
            partial_syndrome ^= gf_product(gf_power(data_index(c)), chunk[c][b][8 * i +: 8]);
          end
        end
        if (other_busy < 0 || other_busy == syndrome_channel) begin
          first = 8'h01;
          second = 8'h00;
        end else if (other_busy == parity_channel) begin
          first = 8'h00;
          second = gf_power(-x);
        end else begin
          y = data_index(other_busy);
          first = gf_product(gf_power(y), gf_inverse(gf_power(x) ^ gf_power(y)));
          second = gf_inverse(gf_power(x) ^ gf_power(y));
        end
        result = gf_product(first, partial_parity) ^ gf_product(second, partial_syndrome);
        beat[8 * i +: 8] = result;
      end
      return beat;
    endfunction
  endclass

  class ExpectedRecord;
    int kind;
    int reason;
    int address;
    logic [7:0] tag;
    logic gen;
    int mode;
    int value;
    int low;
    int high;
    int lane;
    int accept_cycle;
    int decisions_before;
    int observed;
    bit seen;

    function new();
      kind = CST_REGISTER;
      reason = 0;
      address = 0;
      tag = '0;
      gen = 0;
      mode = VALUE_EXACT;
      value = 0;
      low = 0;
      high = 0;
      lane = 0;
      accept_cycle = -1;
      decisions_before = 0;
      observed = -1;
      seen = 0;
    endfunction
  endclass

endpackage
