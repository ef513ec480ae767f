  function automatic int data_channel_of(int parity_channel, int syndrome_channel, int index);
    int count;
    count = 0;
    for (int c = 0; c < 8; c++) begin
      if (c == parity_channel || c == syndrome_channel)
        continue;
      if (count == index)
        return c;
      count++;
    end
    return -1;
  endfunction

  task automatic set_group(int group, int busy_mask, int operation);
    for (int c = 0; c < 8; c++)
      set_die(c, group, busy_mask[c] ? operation : OP_IDLE);
  endtask

  // every channel busy in exactly one group, two busy dies a group
  task automatic draw_busy_pairs();
    int order [8];
    for (int c = 0; c < 8; c++)
      order[c] = c;
    for (int c = 7; c > 0; c--) begin
      int pick;
      int held;
      pick = $urandom_range(c, 0);
      held = order[c];
      order[c] = order[pick];
      order[pick] = held;
    end
    for (int g = 0; g < 4; g++) begin
      busy_channel[g][0] = order[2 * g];
      busy_channel[g][1] = order[2 * g + 1];
      set_group(g, (1 << order[2 * g]) | (1 << order[2 * g + 1]), g % 2 ? OP_PROGRAM : OP_ERASE);
    end
    wait_events();
  endtask

  // a read to either busy die of a random group, with p and q where the stripe was written
  function automatic HostRead host_read(int number);
    int group;
    int target;
    int parity_channel;
    int syndrome_channel;
    bit clash;
    group = $urandom_range(3, 0);
    target = busy_channel[group][$urandom_range(1, 0)];
    do begin
      parity_channel = $urandom_range(7, 0);
      syndrome_channel = $urandom_range(7, 0);
      clash = parity_channel == syndrome_channel;
      for (int i = 0; i < 2; i++)
        if (parity_channel == busy_channel[group][i] || syndrome_channel == busy_channel[group][i])
          clash = 1;
    end while (clash);
    return stripe_read(8'(number), 1'(number / 256), target, group, parity_channel, syndrome_channel, 0,
                       ORIGINAL_HOLD);
  endfunction

  function automatic int percent(int part, int whole);
    return whole > 0 ? part * 100 / whole : 0;
  endfunction

  // A new read goes out whenever fewer than load rebuilds are live (decided rebuild and not yet ended,
  // or not yet decided), until the LOAD_REBUILDS-th rebuild has ended, so the load is held over every
  // measured rebuild; the engine places each read. Throughput counts the rebuilds after the first
  // WARMUP_REBUILDS to end, from the end of the last of those to the end of the LOAD_REBUILDS-th. The
  // reads still live then run to their end and count in the rebuild times.
  task automatic run_load(int seed, int load, inout int number, output int lane_cycles, output int longest);
    HostRead reads [$];
    int ends [$];
    int done;
    int finished;
    int progress_cycle;
    int declined;
    int shared;
    int alone_longest;
    int drain_longest;
    int rebuild_total;
    int drain_total;
    int over;
    int beats;
    int drain_cycles;
    int drain_beats;
    int starved;
    string shares;

    clear_counts();
    done = 0;
    finished = 0;
    progress_cycle = cycle;
    while (done < LOAD_REBUILDS) begin
      int live;
      int now_done;
      int now_finished;
      live = 0;
      now_done = 0;
      now_finished = 0;
      foreach (reads[i]) begin
        if (!reads[i].refused && (reads[i].decision < 0 ||
            (reads[i].decision == DECIDE_REBUILD && reads[i].packet_done_cycle < 0)))
          live++;
        if (reads[i].completion_cycle >= 0 || reads[i].refused)
          now_finished++;
        if (reads[i].decision == DECIDE_REBUILD && reads[i].packet_done_cycle >= 0)
          now_done++;
      end
      if (now_finished != finished || now_done != done)
        progress_cycle = cycle;
      finished = now_finished;
      done = now_done;
      measuring = done >= WARMUP_REBUILDS && done < LOAD_REBUILDS;
      if (cycle - progress_cycle > 20000) begin
        fail($sformatf("workload seed %0d, %0d live: no read completed in 20000 cycles, %0d of %0d rebuilt",
                       seed, load, done, LOAD_REBUILDS));
        break;
      end

      if (live < load) begin
        reads.push_back(host_read(number++));
        issue(reads[$]);
      end
      @(negedge clk);
    end
    measuring = 0;
    foreach (reads[i])
      wait_completion(reads[i]);
    wait_settled();

    // rebuild times, lanes shared, drains
    longest = 0;
    alone_longest = 0;
    drain_longest = 0;
    rebuild_total = 0;
    drain_total = 0;
    over = 0;
    declined = 0;
    shared = 0;
    foreach (reads[i]) begin
      HostRead read;
      bit alone;
      read = reads[i];
      if (read.decision != DECIDE_REBUILD) begin
        declined++;
        continue;
      end
      ends.push_back(read.packet_done_cycle);
      longest = max_of(longest, read.packet_done_cycle - read.first_beat_cycle);
      drain_longest = max_of(drain_longest, read.packet_done_cycle - read.packet_first_cycle + 1);
      rebuild_total += read.packet_done_cycle - read.first_beat_cycle;
      drain_total += read.packet_done_cycle - read.packet_first_cycle + 1;
      over += int'(read.packet_done_cycle - read.first_beat_cycle > 1849);
      alone = 1;
      foreach (reads[j])
        if (j != i && reads[j].decision == DECIDE_REBUILD && reads[j].lane == read.lane)
          if (reads[j].decision_cycle < read.packet_done_cycle && reads[j].packet_done_cycle > read.decision_cycle)
            alone = 0;
      if (alone)
        alone_longest = max_of(alone_longest, read.packet_done_cycle - read.first_beat_cycle);
      else
        shared++;
    end
    if (ends.size() < LOAD_REBUILDS) begin
      fail($sformatf("workload seed %0d, %0d live: %0d rebuilds of %0d", seed, load, ends.size(), LOAD_REBUILDS));
      lane_cycles = 0;
      return;
    end
    ends.sort();
    lane_cycles = (ends[LOAD_REBUILDS - 1] - ends[WARMUP_REBUILDS - 1]) * LANES / (LOAD_REBUILDS - WARMUP_REBUILDS);

    // port counts over the measured rebuilds
    beats = 0;
    drain_cycles = 0;
    drain_beats = 0;
    starved = 0;
    shares = "";
    for (int l = 0; l < LANES; l++) begin
      beats += lane_beat_cycles[l];
      drain_cycles += lane_drain_cycles[l];
      drain_beats += lane_drain_beat_cycles[l];
      starved += lane_starved_cycles[l];
      if (l > 0)
        shares = {shares, " "};
      shares = $sformatf("%s%0d", shares, percent(lane_beat_cycles[l], measured_cycles));
    end
    $display("workload seed %0d, %0d live: %0d lane cycles per rebuild over %0d rebuilds after the first %0d; rebuilds take %0d cycles on average and %0d at most (%0d alone in a lane, %0d of %0d shared one), %0d over 1849; %0d reads not rebuilt",
             seed, load, lane_cycles, LOAD_REBUILDS - WARMUP_REBUILDS, WARMUP_REBUILDS,
             rebuild_total / ends.size(), longest, alone_longest, shared, ends.size(), over, declined);
    $display("workload seed %0d, %0d live: lanes take a beat in %0d%% of %0d cycles (%s), %0d%% in the %0d%% of cycles with their packet on rbd and %0d%% otherwise, and none in %0d%% while a page of theirs is queued; channels stall with a page queued in %0d%% of channel-cycles, %0d%% of them while some lane takes none; drains take %0d cycles on average and %0d at most",
             seed, load, percent(beats, measured_cycles * LANES), measured_cycles, shares,
             percent(drain_beats, drain_cycles), percent(drain_cycles, measured_cycles * LANES),
             percent(beats - drain_beats, measured_cycles * LANES - drain_cycles),
             percent(starved, measured_cycles * LANES),
             percent(channel_stall_cycles, measured_cycles * 8), percent(stall_idle_cycles, channel_stall_cycles),
             drain_total / ends.size(), drain_longest);
    $display("WORKLOAD seed %0d load %0d lane_cycles %0d longest %0d mean %0d over_1849 %0d",
             seed, load, lane_cycles, longest, rebuild_total / ends.size(), over);
  endtask

  // Host traffic over +seed_count seeds from +first_seed (seeds 1 to 4 unless given), with every
  // context, two per lane and one per lane outstanding. The seeds run one after another on the same
  // engine, so a seed's figures depend on the seeds run before it.
  task automatic test_workload();
    int first_seed;
    int seed_count;
    int seeds [$];
    int loads [3];
    int number;
    int lane_cycles;
    int longest;
    int lane_worst;
    int lane_best;
    int rebuild_worst;
    int rebuild_best;

    // seeds and watchdog
    if (!$value$plusargs("first_seed=%d", first_seed))
      first_seed = 1;
    if (!$value$plusargs("seed_count=%d", seed_count))
      seed_count = 4;
    if (seed_count < 1) begin
      fail($sformatf("workload: +seed_count=%0d, at least one seed is needed", seed_count));
      return;
    end
    for (int s = 0; s < seed_count; s++)
      seeds.push_back(first_seed + s);
    cycle_limit = max_of(cycle_limit, WORKLOAD_SEED_CYCLES * seed_count);

    set_traffic(100, 100, 100, 0, 0, 0, POLICY_IN_ORDER);
    write_register(REG_T_PROGRAM, 16'hFFFF);
    write_register(REG_T_ERASE, 16'hFFFF);
    write_register(REG_WAIT_THRESHOLD, 0);
    wait_requests();
    loads[0] = 3 * LANES;
    loads[1] = 2 * LANES;
    loads[2] = LANES;

    number = 0;
    lane_worst = 0;
    lane_best = NEVER;
    rebuild_worst = 0;
    rebuild_best = NEVER;
    foreach (seeds[s]) begin
      void'($urandom(seeds[s]));
      draw_busy_pairs();
      $display("workload seed %0d: busy pairs %0d %0d, %0d %0d, %0d %0d, %0d %0d in groups 0 to 3", seeds[s],
               busy_channel[0][0], busy_channel[0][1], busy_channel[1][0], busy_channel[1][1], busy_channel[2][0],
               busy_channel[2][1], busy_channel[3][0], busy_channel[3][1]);
      foreach (loads[i]) begin
        run_load(seeds[s], loads[i], number, lane_cycles, longest);
        if (loads[i] > LANES) begin
          lane_worst = max_of(lane_worst, lane_cycles);
          lane_best = min_of(lane_best, lane_cycles);
        end else begin
          rebuild_worst = max_of(rebuild_worst, longest);
          rebuild_best = min_of(rebuild_best, longest);
        end
      end
    end

    // one rebuild per lane gives the rebuild time, and the loads above it the throughput
    $display("workload: %0d to %0d lane cycles per rebuild with two or three rebuilds per lane, longest rebuild %0d to %0d with one per lane",
             lane_best, lane_worst, rebuild_best, rebuild_worst);
    $display("FIGURE lane_cycles_per_rebuild %0d", lane_worst);
    $display("FIGURE rebuild_cycles %0d", rebuild_worst);
  endtask

  // two data dies busy, so both slots are kept
  function automatic HostRead grid_read(int group, int number);
    int target;
    int rotation;
    int parity_channel;
    int syndrome_channel;
    target = 2 * group + (number & 1);
    rotation = (number / 2) % 6;
    parity_channel = (2 * group + 2 + rotation) % 8;
    syndrome_channel = (2 * group + 2 + (rotation + 1) % 6) % 8;
    return stripe_read(8'(number), 1'b0, target, group, parity_channel, syndrome_channel, 0, ORIGINAL_HOLD);
  endfunction

  // the next rebuild of a placed lane. its second page is the parity page whose slot shares no bank
  // with the context still draining, so the drain and the first two pages never contend for a bank.
  function automatic HostRead placed_read(int lane, int number);
    int group;
    int target;
    int first;
    int second;
    int last;
    int draining;
    int armed;
    int parity_channel;
    int syndrome_channel;

    group = lane_group[lane];
    target = 2 * group + (number & 1);
    if (lane_rebuilds[lane].size() == 0)
      return grid_read(group, number);
    draining = lane_rebuilds[lane][$].context_id;
    armed = -1;
    for (int c = 2; c >= 0; c--)
      if (context_surely_free(lane, c, cycle))
        armed = c;
    if (armed < 0 || armed == draining)
      return grid_read(group, number);

    first = periodic_channel(lane, lane_next_round[lane]);
    second = periodic_channel(lane, lane_next_round[lane] + 1);
    last = periodic_channel(lane, lane_next_round[lane] + 5);
    if (armed == (draining + 1) % 3) begin
      syndrome_channel = second;
      parity_channel = last;
    end else begin
      parity_channel = second;
      syndrome_channel = last;
    end
    if (first == second || first == last)
      return grid_read(group, number);
    return stripe_read(8'(number), 1'b0, target, group, parity_channel, syndrome_channel, 0, ORIGINAL_HOLD);
  endfunction

  // each read steered to a lane by LANE_ENABLE and its pages sent on a grid of 256-cycle rounds, so
  // that no two lanes want one channel at once
  task automatic test_grid();
    HostRead read;
    HostRead pending [8];
    int group_of_lane [8];
    int lanes_in_group [4];
    int number;
    int first_beat;
    int last_beat;
    int longest;
    int completed;
    int over;
    int longest_wait;
    int longest_packet;
    HostRead slowest;
    bit more;

    // eight rebuilds a lane, so that the staggered start weighs little in the figure
    rebuilds_per_lane = 8;
    set_traffic(100, 100, 100, 0, 0, 16, POLICY_LOCKSTEP);
    for (int g = 0; g < 4; g++)
      set_group(g, 3 << (2 * g), OP_ERASE);
    wait_events();

    // opening burst, placed by the engine
    number = 0;
    for (int l = 0; l < LANES; l++) begin
      read = grid_read((l >> 1) % 4, number++);
      issue(read);
    end
    foreach (all_reads[i])
      wait_decision(all_reads[i]);

    for (int g = 0; g < 4; g++)
      lanes_in_group[g] = 0;
    for (int l = 0; l < LANES; l++) begin
      pending[l] = null;
      group_of_lane[l] = -1;
      if (lane_rebuilds[l].size() > 0) begin
        group_of_lane[l] = lane_rebuilds[l][0].group;
        lanes_in_group[group_of_lane[l]]++;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (group_of_lane[l] < 0) begin
        int fewest;
        fewest = 0;
        for (int g = 1; g < 4; g++)
          if (lanes_in_group[g] < lanes_in_group[fewest])
            fewest = g;
        group_of_lane[l] = fewest;
        lanes_in_group[fewest]++;
      end
    end

    // pair lanes, spread their starts over the six rounds of a rebuild. channels stream without
    // gaps only while every lane changes page on one 256-cycle grid, so a lane finishes only at a
    // round boundary, and with more than six lanes two of them share a boundary now and then.
    for (int g = 0; g < 4; g++)
      lanes_in_group[g] = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_group[l] = group_of_lane[l];
      lane_parity[l] = lanes_in_group[group_of_lane[l]]++ % 2;
      lane_next_round[l] = l * 6 / LANES;
    end
    foreach (all_reads[i])
      while (all_reads[i].prq_count < 6)
        @(negedge clk);
    foreach (all_reads[i])
      for (int p = 0; p < 6; p++)
        all_reads[i].pages[p].ready_cycle = cycle + 256 * (all_reads[i].lane * 6 / LANES);
    lanes_placed = 1;

    // keep three rebuilds per lane
    more = 1;
    while (more) begin
      more = 0;
      for (int l = 0; l < LANES; l++) begin
        if (pending[l] != null)
          if (pending[l].decision_cycle >= 0)
            pending[l] = null;
        if (lane_rebuilds[l].size() + (pending[l] != null) < rebuilds_per_lane)
          more = 1;
        if (pending[l] != null || lane_rebuilds[l].size() >= rebuilds_per_lane)
          continue;
        if (free_contexts(1 << l, cycle) == 0 || request_words.size() > 0 || lane_plans[l] < lane_rebuilds[l].size())
          continue;
        write_register(REG_LANE_ENABLE, 1 << l);
        read = placed_read(l, number++);
        issue(read);
        pending[l] = read;
      end
      @(negedge clk);
    end
    write_register(REG_LANE_ENABLE, (1 << LANES) - 1);
    wait_settled();

    first_beat = NEVER;
    last_beat = 0;
    longest = 0;
    slowest = null;
    completed = 0;
    over = 0;
    longest_wait = 0;
    longest_packet = 0;
    foreach (all_reads[i]) begin
      read = all_reads[i];
      if (read.winner != DONE_REBUILD)
        continue;
      completed++;
      first_beat = min_of(first_beat, read.first_beat_cycle);
      last_beat = max_of(last_beat, read.packet_done_cycle);
      if (read.packet_done_cycle - read.first_beat_cycle > 1849)
        over++;
      if (read.packet_done_cycle - read.first_beat_cycle > longest) begin
        longest = read.packet_done_cycle - read.first_beat_cycle;
        slowest = read;
      end
      longest_wait = max_of(longest_wait, read.packet_first_cycle - read.last_beat_cycle);
      longest_packet = max_of(longest_packet, read.packet_done_cycle - read.packet_first_cycle + 1);
    end
    if (completed != LANES * rebuilds_per_lane)
      fail($sformatf("grid completed %0d rebuilds of %0d", completed, LANES * rebuilds_per_lane));
    if (completed > 0) begin
      int sending;
      sending = 0;
      foreach (all_reads[i])
        if (all_reads[i] != slowest && all_reads[i].packet_first_cycle >= 0)
          if (all_reads[i].packet_first_cycle < slowest.packet_first_cycle
              && all_reads[i].packet_done_cycle >= slowest.last_beat_cycle)
            sending++;
      $display("grid: %0d rebuilds in %0d cycles from the first peer beat, %0d over 1849 cycles", completed,
               last_beat - first_beat, over);
      $display("grid: longest rebuild %s in lane %0d: %0d cycles of peer beats, %0d to the first rbd beat, %0d of packet, %0d other packets on rbd meanwhile",
               read_name(slowest), slowest.lane, slowest.last_beat_cycle - slowest.first_beat_cycle + 1,
               slowest.packet_first_cycle - slowest.last_beat_cycle,
               slowest.packet_done_cycle - slowest.packet_first_cycle + 1, sending);
      $display("grid: at most %0d cycles from the last peer beat to the first rbd beat, %0d of packet",
               longest_wait, longest_packet);
      $display("grid: longest rebuild %0d cycles, %0d lane cycles per rebuild", longest,
               (last_beat - first_beat) * LANES / completed);
    end
  endtask

  // every target and second busy die
  task automatic test_positions();
    HostRead read;
    int number;
    int parity_channel;
    int syndrome_channel;
    int target;
    int other;
    int corrupt;

    set_traffic(100, 100, 100, 0, 0, 40, POLICY_RANDOM);
    number = 0;
    for (int x = 0; x < 6; x++) begin
      for (int kind = 0; kind < 8; kind++) begin
        int group;
        group = number % 4;
        parity_channel = $urandom_range(7, 0);
        syndrome_channel = (parity_channel + $urandom_range(7, 1)) % 8;
        target = data_channel_of(parity_channel, syndrome_channel, x);
        case (kind)
          0: other = -1;
          1: other = parity_channel;
          2: other = syndrome_channel;
          default: other = data_channel_of(parity_channel, syndrome_channel, (x + kind - 2) % 6);
        endcase
        corrupt = number % 4 == 3 ? 1 + number % 3 : 0;
        read = stripe_read(8'(number), 1'b0, target, group, parity_channel, syndrome_channel, corrupt,
                           corrupt > 0 ? ORIGINAL_AFTER_REBUILD : ORIGINAL_HOLD);
        read.original_kind = number % 8 == 7 ? RDC_FAILED : RDC_GOOD;
        read.original_delay = 50;
        set_group(group, (1 << target) | (other >= 0 ? 1 << other : 0), number % 2 ? OP_PROGRAM : OP_ERASE);
        wait_events();
        wait_free_context((1 << LANES) - 1);
        issue(read);
        wait_accepted(read);
        number++;
      end
    end
  endtask

  function automatic HostRead race_read(int tag, int gen, int mode);
    return stripe_read(8'(tag), 1'(gen), 2, 1, 6, 7, 0, mode);
  endfunction

  task automatic wait_packet_beats(HostRead read, int beats);
    while (read.packet_beats < beats || read.packet_first_cycle < 0)
      @(negedge clk);
  endtask

  task automatic wait_pages(HostRead read);
    while (read.pages_done_cycle < 0)
      @(negedge clk);
  endtask

  // hold a packet before its last beat
  task automatic hold_packet(HostRead read);
    hold_tid = read.tid();
    hold_last = 1;
    while (read.packet_last_seen_cycle < 0)
      @(negedge clk);
  endtask

  // rdc idle and ready, so that the next word is taken in the cycle after it is offered
  task automatic rdc_quiet();
    int ready_cycles;
    ready_cycles = 0;
    while (ready_cycles < 4 || rdc_valid || rdc_words.size() > 0) begin
      @(negedge clk);
      ready_cycles = rdc_ready ? ready_cycles + 1 : 0;
    end
  endtask

  task automatic read_stale();
    ExpectedRecord record;
    while (rdc_words.size() > 0 || rdc_valid)
      @(negedge clk);
    wait_cycles(PIPELINE_CYCLES);
    read_register(REG_STALE_COUNT, record);
    wait_requests();
  endtask

  // the original completes good while the drain waits for an rbd port, after the lane has selected it
  task automatic race_cancel_waiting_drain();
    HostRead blocking [2];
    HostRead waiting;

    tready_percent = 0;
    for (int l = 0; l < 2; l++) begin
      write_register(REG_LANE_ENABLE, 1 << l);
      blocking[l] = race_read(25 + l, 0, ORIGINAL_HOLD);
      issue(blocking[l]);
    end
    write_register(REG_LANE_ENABLE, 1 << 2);
    waiting = race_read(27, 0, ORIGINAL_MANUAL);
    waiting.pages_held = 1;
    issue(waiting);
    write_register(REG_LANE_ENABLE, (1 << LANES) - 1);
    wait_decision(waiting);
    while (!rbd_tvalid[0] || !rbd_tvalid[1])
      @(negedge clk);

    waiting.pages_held = 0;
    wait_pages(waiting);
    wait_cycles(200);
    send_original(waiting, RDC_GOOD);
    wait_completion(waiting);
    if (!waiting.packet_required)
      fail("bench: the waiting drain was not taken as started");
    tready_percent = 100;
    while (waiting.packet_done_cycle < 0)
      @(negedge clk);
    wait_completion(blocking[0]);
    wait_completion(blocking[1]);
    read_stale();
  endtask

  // a packet held at rbd holds its context, and a cancel that crosses a release spares the rebuild
  // that takes the context next. one lane, with two contexts held by pages.
  task automatic race_held_context();
    HostRead first;
    HostRead second;
    HostRead held;
    HostRead blocked;
    HostRead crossing;
    HostRead taker;
    HostRead late;
    HostRead failing;
    HostRead again;
    HostRead followers [$];
    int lane;

    lane = LANES - 1;
    write_register(REG_LANE_ENABLE, 1 << lane);
    first = race_read(1, 0, ORIGINAL_HOLD);
    first.pages_held = 1;
    held = race_read(3, 0, ORIGINAL_MANUAL);
    issue(first);
    issue(held);
    wait_decision(held);
    hold_packet(held);
    wait_cycles(100);

    // the third context is taken, then none is left
    second = race_read(2, 0, ORIGINAL_HOLD);
    second.pages_held = 1;
    blocked = race_read(4, 0, ORIGINAL_HOLD);
    issue(second);
    issue(blocked);
    wait_decision(blocked);
    if (second.decision != DECIDE_REBUILD || blocked.decision == DECIDE_REBUILD)
      fail("a read took the context of a packet held at rbd");

    // the held packet's original completes good, and the whole packet follows
    send_original(held, RDC_GOOD);
    wait_completion(held);
    wait_cycles(50);
    hold_last = 0;
    while (held.packet_done_cycle < 0)
      @(negedge clk);
    read_stale();
    wait_cycles(SETTLE_CYCLES);

    // the original and the last beat in one cycle, then reads until one takes the context
    crossing = race_read(5, 0, ORIGINAL_MANUAL);
    issue(crossing);
    wait_decision(crossing);
    hold_packet(crossing);
    rdc_quiet();
    send_original(crossing, RDC_GOOD);
    hold_last = 0;
    for (int i = 0; i < 12; i++) begin
      followers.push_back(race_read(40 + i, 0, ORIGINAL_HOLD));
      issue(followers[i]);
    end
    wait_completion(crossing);
    if (crossing.original_cycle != crossing.packet_done_cycle)
      fail("the original and the last rebuilt beat were not taken in the same cycle");
    taker = null;
    foreach (followers[i]) begin
      wait_decision(followers[i]);
      if (taker == null && followers[i].decision == DECIDE_REBUILD)
        taker = followers[i];
    end
    if (taker == null) begin
      fail("no read took the released context");
    end else begin
      $display("races: a read accepted %0d cycles after the crossing took its context",
               taker.accept_cycle - crossing.packet_done_cycle);
      if (taker.context_id != crossing.context_id)
        fail("the read after the crossing took another context");
      wait_completion(taker);
      if (taker.completion_outcome != DONE_REBUILD)
        fail("the rebuild after the crossing did not complete");
    end
    read_stale();
    wait_cycles(SETTLE_CYCLES);

    // the last beat in the cycle after the original
    late = race_read(6, 0, ORIGINAL_MANUAL);
    issue(late);
    wait_decision(late);
    hold_packet(late);
    rdc_quiet();
    send_original(late, RDC_GOOD);
    wait_cycles(1);
    hold_last = 0;
    wait_completion(late);
    while (late.packet_done_cycle < 0)
      @(negedge clk);
    if (late.packet_done_cycle != late.original_cycle + 1 || late.completion_outcome != DONE_ORIGINAL)
      fail("the last rebuilt beat one cycle after the original");
    read_stale();
    wait_cycles(SETTLE_CYCLES);

    // the original completes as a peer read fails, then the tag and gen return to the context
    failing = race_read(7, 0, ORIGINAL_MANUAL);
    failing.failing_peers = 6'b000100;
    issue(failing);
    wait_decision(failing);
    send_original(failing, RDC_GOOD);
    wait_completion(failing);
    wait_pages(failing);
    wait_cycles(SETTLE_CYCLES + 1);
    again = race_read(7, 0, ORIGINAL_HOLD);
    issue(again);
    wait_decision(again);
    if (again.decision != DECIDE_REBUILD || again.context_id != failing.context_id)
      fail("the read after the failed rebuild did not take its context");
    wait_completion(again);
    if (again.completion_outcome != DONE_REBUILD)
      fail("the rebuild after the failed one did not complete");

    first.pages_held = 0;
    second.pages_held = 0;
    wait_completion(first);
    wait_completion(second);
    write_register(REG_LANE_ENABLE, (1 << LANES) - 1);
    read_stale();
  endtask

  task automatic race_original_first_reuse();
    HostRead read;
    HostRead next;
    read = race_read(10, 0, ORIGINAL_MANUAL);
    read.pages_held = 1;
    issue(read);
    wait_decision(read);
    send_original(read, RDC_GOOD);
    wait_completion(read);
    next = race_read(10, 1, ORIGINAL_HOLD);
    issue_next(next);
    read.pages_held = 0;
    wait_completion(next);
  endtask

  task automatic race_original_first_same_gen();
    HostRead read;
    HostRead again;
    HostRead later;
    read = race_read(11, 0, ORIGINAL_MANUAL);
    read.pages_held = 1;
    issue(read);
    wait_decision(read);
    send_original(read, RDC_GOOD);
    wait_completion(read);
    again = race_read(11, 0, ORIGINAL_HOLD);
    issue_next(again);
    wait_accepted(again);
    if (!again.refused)
      fail("bench: a reuse of tag 11 was expected to be refused");
    read.pages_held = 0;
    wait_pages(read);
    wait_cycles(100);
    later = race_read(11, 0, ORIGINAL_HOLD);
    issue(later);
    wait_completion(later);
  endtask

  task automatic race_rebuild_first_reuse();
    HostRead read;
    HostRead next;
    read = race_read(12, 0, ORIGINAL_MANUAL);
    issue(read);
    wait_completion(read);
    next = race_read(12, 1, ORIGINAL_HOLD);
    issue_next(next);
    wait_cycles(20);
    send_original(read, RDC_DROPPED);
    wait_completion(next);
  endtask

  task automatic race_rebuild_first_same_gen();
    HostRead read;
    HostRead middle;
    HostRead again;
    HostRead later;
    read = race_read(13, 0, ORIGINAL_MANUAL);
    issue(read);
    wait_completion(read);
    middle = race_read(13, 1, ORIGINAL_DELAY);
    middle.original_delay = 10;
    issue_next(middle);
    wait_completion(middle);
    again = race_read(13, 0, ORIGINAL_HOLD);
    issue_next(again);
    wait_accepted(again);
    send_original(read, RDC_DROPPED);
    while (read.original_cycle < 0)
      @(negedge clk);
    wait_cycles(20);
    later = race_read(13, 0, ORIGINAL_HOLD);
    issue(later);
    wait_completion(later);
  endtask

  task automatic race_tag_open();
    HostRead read;
    HostRead again;
    read = race_read(14, 0, ORIGINAL_HOLD);
    read.pages_held = 1;
    issue(read);
    wait_decision(read);
    again = race_read(14, 1, ORIGINAL_HOLD);
    issue(again);
    wait_accepted(again);
    read.pages_held = 0;
    wait_completion(read);
  endtask

  task automatic race_both_fail_original_first();
    HostRead read;
    HostRead next;
    read = stripe_read(15, 0, 2, 1, 6, 7, 1, ORIGINAL_MANUAL);
    issue(read);
    wait_decision(read);
    send_original(read, RDC_FAILED);
    wait_completion(read);
    next = race_read(15, 1, ORIGINAL_HOLD);
    issue_next(next);
    wait_completion(next);
  endtask

  task automatic race_both_fail_rebuild_first();
    HostRead read;
    read = stripe_read(16, 0, 2, 1, 6, 7, 2, ORIGINAL_MANUAL);
    issue(read);
    while (read.packet_done_cycle < 0)
      @(negedge clk);
    wait_cycles(20);
    send_original(read, RDC_FAILED);
    wait_completion(read);
  endtask

  task automatic race_both_fail_held();
    HostRead read;
    HostRead again;
    read = stripe_read(23, 0, 2, 1, 6, 7, 1, ORIGINAL_MANUAL);
    issue(read);
    wait_decision(read);
    send_original(read, RDC_FAILED);
    hold_packet(read);
    wait_cycles(100);
    hold_last = 0;
    wait_completion(read);
    if (read.completion_outcome != DONE_ERROR)
      fail("both results failed, but the completion was not an error");
    wait_cycles(PIPELINE_CYCLES);
    again = race_read(23, 0, ORIGINAL_HOLD);
    issue(again);
    wait_completion(again);
    if (again.refused)
      fail("the read after the error completion was refused");
  endtask

  task automatic race_original_fails_first();
    HostRead read;
    read = race_read(24, 0, ORIGINAL_MANUAL);
    issue(read);
    wait_decision(read);
    send_original(read, RDC_FAILED);
    wait_completion(read);
    if (read.completion_outcome != DONE_REBUILD)
      fail("the original failed, but the rebuild did not complete the read");
  endtask

  task automatic race_cancel_during_drain();
    HostRead read;
    read = race_read(17, 0, ORIGINAL_MANUAL);
    issue(read);
    wait_packet_beats(read, 16);
    send_original(read, RDC_GOOD);
    wait_completion(read);
    while (read.packet_done_cycle < 0)
      @(negedge clk);
  endtask

  task automatic race_failed_peer(int tag, int peers, int kind, bit early);
    HostRead read;
    read = race_read(tag, 0, ORIGINAL_MANUAL);
    read.failing_peers = 6'(peers);
    issue(read);
    wait_decision(read);
    if (early) begin
      send_original(read, kind);
    end else begin
      wait_pages(read);
      wait_cycles(100);
      send_original(read, kind);
    end
    wait_completion(read);
  endtask

  // a die completion around the release of a context whose six peer reads failed
  task automatic sweep_failed_release();
    HostRead read;
    int due;
    int low;
    int high;
    int stale_before;
    int stale_after;
    string outcomes;

    set_traffic(100, 100, 100, 0, 30, 30, POLICY_RANDOM);
    low = NEVER;
    high = -NEVER;
    outcomes = "";
    for (int k = -3; k <= 36; k++) begin
      register_value(REG_STALE_COUNT, stale_before);
      read = race_read(100 + k + 3, 0, ORIGINAL_MANUAL);
      read.failing_peers = 6'b111111;
      issue(read);
      wait_decision(read);
      while (read.prq_count < 6)
        @(negedge clk);
      due = read.prq_last_cycle + 30 + k;
      read.original_queued = 1;
      if (k <= 0) begin
        rdc_words.push_front({RDC_GOOD, 5'd0, read.gen, read.tag});
        rdc_due.push_front(due);
        rdc_reads.push_front(read);
      end else begin
        rdc_words.push_back({RDC_GOOD, 5'd0, read.gen, read.tag});
        rdc_due.push_back(due);
        rdc_reads.push_back(read);
      end
      wait_completion(read);
      wait_pages(read);
      if (read.completion_outcome != DONE_ORIGINAL)
        fail($sformatf("%s: the original was good, but the read did not complete by it", read_name(read)));
      low = min_of(low, read.original_cycle - read.pages_done_cycle);
      high = max_of(high, read.original_cycle - read.pages_done_cycle);
      wait_cycles(SETTLE_CYCLES);
      register_value(REG_STALE_COUNT, stale_after);
      outcomes = {outcomes, stale_after == stale_before ? "0" : "1"};
    end

    // a stale result means that the original reached the table before the release
    $display("races: die completions from %0d to %0d cycles after the last failed peer read, stale results %s",
             low, high, outcomes);
    if (outcomes[0] != "1" || outcomes[outcomes.len() - 1] != "0")
      fail("the die completions did not cross the release of the failed context");
    set_traffic(100, 100, 100, 0, 0, 0, POLICY_RANDOM);
    read_stale();
  endtask

  // a second read on a tag, offered around the completion of the first
  task automatic sweep_tag_reuse();
    HostRead first;
    HostRead second;
    HostRead third;
    int low;
    int high;
    int refused;

    low = NEVER;
    high = -NEVER;
    refused = 0;
    for (int d = -10; d <= 10; d++) begin
      logic [7:0] tag;
      tag = 8'(160 + d);
      first = stripe_read(tag, 0, 2, 3, 6, 7, 0, ORIGINAL_MANUAL);
      issue(first);
      wait_decision(first);
      second = stripe_read(tag, 1, 2, 3, 6, 7, 0, ORIGINAL_DELAY);
      second.original_delay = 5;
      second.loose_refusal = 1;
      rdc_quiet();
      while (cycle - last_request_cycle < 8)
        @(negedge clk);
      if (d >= 0) begin
        send_original(first, RDC_GOOD);
        wait_cycles(d);
        issue(second);
      end else begin
        issue(second);
        wait_cycles(-d);
        send_original(first, RDC_GOOD);
      end
      wait_completion(first);
      wait_accepted(second);
      while (!second.refused && second.completion_cycle < 0)
        @(negedge clk);
      low = min_of(low, second.accept_cycle - first.original_cycle);
      high = max_of(high, second.accept_cycle - first.original_cycle);
      refused += second.refused;

      wait_cycles(PIPELINE_CYCLES);
      third = stripe_read(tag, second.refused ? 1 : 0, 2, 3, 6, 7, 0, ORIGINAL_DELAY);
      third.original_delay = 5;
      issue(third);
      wait_completion(third);
      if (third.refused)
        fail($sformatf("%s: refused after the race on its tag", read_name(third)));
    end
    $display("races: second reads from %0d to %0d cycles after the completing result, %0d refused", low, high,
             refused);
    if (refused == 0 || refused == 21)
      fail("the second reads did not cross the completion of the first");
    read_stale();
  endtask

  // every context of every lane loses all its peers, is released, and lets the failed original end the read
  task automatic sweep_failed_contexts();
    HostRead reads [3];
    for (int l = 0; l < LANES; l++) begin
      while (free_contexts(1 << l, cycle) < 3)
        @(negedge clk);
      write_register(REG_LANE_ENABLE, 1 << l);
      for (int i = 0; i < 3; i++) begin
        reads[i] = race_read(200 + 3 * l + i, 0, ORIGINAL_AFTER_REBUILD);
        reads[i].failing_peers = 6'b111111;
        reads[i].original_kind = RDC_FAILED;
        reads[i].original_delay = 10;
        issue(reads[i]);
      end
      foreach (reads[i]) begin
        wait_completion(reads[i]);
        if (reads[i].decision != DECIDE_REBUILD || reads[i].lane != l || reads[i].completion_outcome != DONE_ERROR)
          fail($sformatf("%s: decision %0d in lane %0d, completion %0d, expected an error after a rebuild in lane %0d",
                         read_name(reads[i]), reads[i].decision, reads[i].lane, reads[i].completion_outcome, l));
      end
      if (reads[0].context_id == reads[1].context_id || reads[0].context_id == reads[2].context_id
          || reads[1].context_id == reads[2].context_id)
        fail($sformatf("lane %0d: three live rebuilds in two contexts", l));
    end
    write_register(REG_LANE_ENABLE, (1 << LANES) - 1);
  endtask

  task automatic test_races(int part);
    HostRead read;
    set_traffic(100, 100, 100, 0, 0, 0, POLICY_RANDOM);
    set_group(1, 1 << 2, OP_ERASE);
    wait_events();

    if (part == 2) begin
      sweep_failed_release();
      sweep_tag_reuse();
      sweep_failed_contexts();
      return;
    end

    race_cancel_waiting_drain();
    race_held_context();

    fork
      race_original_first_reuse();
      race_original_first_same_gen();
      race_rebuild_first_reuse();
      race_rebuild_first_same_gen();
      race_tag_open();
      race_both_fail_original_first();
      race_both_fail_rebuild_first();
      race_both_fail_held();
      race_original_fails_first();
      race_cancel_during_drain();
      race_failed_peer(18, 6'b000100, RDC_GOOD, 0);
      race_failed_peer(19, 6'b010000, RDC_FAILED, 0);
      race_failed_peer(20, 6'b100001, RDC_FAILED, 1);
    join
    read_stale();

    // malformed reads
    read = stripe_read(21, 0, 2, 1, 6, 6, 0, ORIGINAL_HOLD);
    issue(read);
    read = stripe_read(22, 0, 2, 1, 2, 7, 0, ORIGINAL_HOLD);
    issue(read);
    wait_requests();
  endtask

  // back-to-back rebuild reads
  task automatic test_burst();
    HostRead burst [$];
    HostRead read;
    ExpectedRecord record;
    int contexts;

    set_traffic(100, 100, 100, 0, 0, 0, POLICY_RANDOM);
    set_group(0, 1 << 0, OP_ERASE);
    set_group(1, (1 << 3) | (1 << 5), OP_ERASE);
    set_group(2, (1 << 4) | (1 << 6), OP_PROGRAM);
    set_group(3, 0, OP_IDLE);
    wait_events();
    wait_cycles(20);

    contexts = 3 * LANES;
    for (int i = 0; i < contexts / 2; i++) begin
      case (i % 3)
        0: read = stripe_read(8'(i), 0, 0, 0, 6, 7, 0, ORIGINAL_HOLD);
        1: read = stripe_read(8'(i), 0, 3, 1, 0, 1, 0, ORIGINAL_HOLD);
        default: read = stripe_read(8'(i), 0, 4, 2, 6, 7, 0, ORIGINAL_HOLD);
      endcase
      burst.push_back(read);
      issue(read);
      if (i == 4)
        issue(stripe_read(8'(100 + i), 0, 1, 3, 6, 7, 0, ORIGINAL_HOLD));
      if (i == 7)
        read_register(REG_T_ERASE, record);
    end
    wait_requests();
    for (int i = contexts / 2; i < contexts; i++) begin
      read = stripe_read(8'(i), 0, i % 2 ? 5 : 3, 1, 0, 1, 0, ORIGINAL_HOLD);
      burst.push_back(read);
      issue(read);
    end
    wait_requests();
    foreach (burst[i]) begin
      wait_decision(burst[i]);
      while (burst[i].prq_count < 6)
        @(negedge clk);
      if (burst[i].decision != DECIDE_REBUILD || !burst[i].timing_checked)
        fail($sformatf("%s: burst read not rebuilt or not timed", read_name(burst[i])));
      if (burst[i].prq_last_cycle - burst[i].accept_cycle > 12 || burst[i].decision_cycle - burst[i].accept_cycle > 6)
        fail($sformatf("%s: burst read too slow", read_name(burst[i])));
    end
  endtask

  // random backpressure and results
  task automatic test_random();
    HostRead read;
    ExpectedRecord record;
    int busy [4];
    int last_gen [16];
    HostRead tag_read [16];
    int reads;

    set_traffic(70, 60, 60, 20, 0, 300, POLICY_RANDOM);
    busy[0] = 1 << 1;
    busy[1] = (1 << 2) | (1 << 5);
    busy[2] = (1 << 0) | (1 << 4);
    busy[3] = (1 << 3) | (1 << 6) | (1 << 7);
    for (int g = 0; g < 4; g++)
      set_group(g, busy[g], g % 2 ? OP_PROGRAM : OP_ERASE);
    wait_events();
    for (int t = 0; t < 16; t++) begin
      last_gen[t] = 1;
      tag_read[t] = null;
    end

    reads = 0;
    while (reads < 28) begin
      int tag;
      int group;
      int target;
      int parity_channel;
      int syndrome_channel;
      logic gen;
      bit usable;
      bit want_busy;

      // a tag with nothing left to report
      tag = $urandom_range(15, 0);
      gen = !last_gen[tag];
      usable = open_read[tag] == null;
      if (tag_read[tag] != null)
        if (tag_read[tag].accept_cycle < 0)
          usable = 0;
      if (usable && last_use[{gen, 8'(tag)}] != null)
        usable = original_can_report(last_use[{gen, 8'(tag)}]) == 0 && rebuild_can_report(last_use[{gen, 8'(tag)}]) == 0;
      if (!usable || decision_queue.size() + request_words.size() > 3) begin
        @(negedge clk);
        continue;
      end

      group = $urandom_range(3, 0);
      want_busy = $urandom_range(4, 0) != 0;
      do
        target = $urandom_range(7, 0);
      while (busy[group][target] != want_busy);
      do begin
        parity_channel = $urandom_range(7, 0);
        syndrome_channel = $urandom_range(7, 0);
      end while (parity_channel == syndrome_channel || parity_channel == target || syndrome_channel == target);

      read = stripe_read(8'(tag), gen, target, group, parity_channel, syndrome_channel,
                         $urandom_range(9, 0) == 0 ? 1 : 0, ORIGINAL_DELAY);
      read.original_delay = $urandom_range(12000, 1500);
      read.original_kind = $urandom_range(99, 0) < 15 ? RDC_FAILED : RDC_GOOD;
      if ($urandom_range(19, 0) == 0)
        read.failing_peers = 6'(1 << $urandom_range(5, 0));
      issue(read);
      tag_read[tag] = read;
      last_gen[tag] = gen;
      reads++;
      if ($urandom_range(6, 0) == 0)
        read_register($urandom_range(REG_WAIT_THRESHOLD, REG_T_READ), record);
      wait_cycles($urandom_range(150, 0));
    end
  endtask

  // interleaved contexts, second review case
  task automatic test_interleave();
    HostRead read;
    HostRead review [$];
    int first_beat;
    int last_beat;
    int bound;

    set_traffic(100, 100, 100, 0, 0, 0, POLICY_RANDOM);
    for (int g = 0; g < 3; g++)
      set_group(g, 3 << (2 * g), OP_ERASE);
    set_group(3, 3 << 6, OP_ERASE);
    wait_events();

    write_register(REG_LANE_ENABLE, 1);
    for (int g = 0; g < 3; g++) begin
      read = stripe_read(8'(g), 0, 2 * g, g, (2 * g + 2) % 8, (2 * g + 3) % 8, g, ORIGINAL_AFTER_REBUILD);
      read.original_delay = 20;
      read.pages_held = 1;
      issue(read);
    end
    wait_requests();
    foreach (all_reads[i]) begin
      wait_decision(all_reads[i]);
      while (all_reads[i].prq_count < 6)
        @(negedge clk);
    end
    foreach (all_reads[i])
      all_reads[i].pages_held = 0;
    wait_settled();

    // busy dies on channels 6 and 7, pages in request order
    set_traffic(100, 100, 100, 0, 0, 0, POLICY_IN_ORDER);
    for (int l = 0; l < LANES; l++) begin
      write_register(REG_LANE_ENABLE, 1 << l);
      read = stripe_read(8'(10 + l), 0, 6 + l % 2, 3, l % 6, (l + 1) % 6, 0, ORIGINAL_HOLD);
      review.push_back(read);
      issue(read);
    end
    write_register(REG_LANE_ENABLE, (1 << LANES) - 1);
    foreach (review[i])
      wait_completion(review[i]);
    first_beat = NEVER;
    last_beat = 0;
    foreach (review[i]) begin
      if (review[i].lane != i)
        fail($sformatf("%s: expected in lane %0d", read_name(review[i]), i));
      first_beat = min_of(first_beat, review[i].first_beat_cycle);
      last_beat = max_of(last_beat, review[i].packet_done_cycle);
    end

    // a lane takes one page at a time, so six channels serving pages in request order form a
    // wavefront of 6 + LANES - 1 page times. one drain of 256 beats follows, with 16 cycles for
    // each switch of a lane between channels and 200 cycles of request and pipeline latency.
    bound = (6 + LANES - 1) * (256 + 16) + 256 + 200;
    $display("second review case: %0d cycles from the first peer beat, bound %0d", last_beat - first_beat, bound);
    if (last_beat - first_beat > bound)
      fail($sformatf("second review case took %0d cycles, over %0d", last_beat - first_beat, bound));
  endtask

  // reset in mid-traffic
  task automatic test_reset();
    HostRead read;
    HostRead first;
    HostRead earlier [$];
    HostRead reopened [$];
    HostRead held [3];
    HostRead pair [2];
    bit streaming;
    int readies_seen;
    int events_before;
    int rdc_before;

    set_traffic(100, 100, 100, 0, 0, 0, POLICY_RANDOM);
    set_group(0, 3, OP_ERASE);
    wait_events();

    // every other tag is open when the reset comes, with its original read still queued
    for (int t = 0; t < 256; t++) begin
      if (t >= 30 && t < 42)
        continue;
      read = plain_read(8'(t), 0, 0, 2, 6, 7);
      read.original_mode = ORIGINAL_MANUAL;
      issue(read);
    end

    for (int i = 0; i < 12; i++) begin
      read = stripe_read(8'(30 + i), 1, i % 2, 0, 2 + i % 3, 5 + i % 3, 0, ORIGINAL_HOLD);
      earlier.push_back(read);
      issue(read);
    end

    streaming = 0;
    while (!streaming) begin
      @(negedge clk);
      for (int p = 0; p < 2; p++)
        if (port_packet[p] != null)
          if (port_packet[p].packet_beats >= 100 && port_packet[p].packet_beats < 200)
            for (int k = 0; k < 8; k++)
              if (channel_page[k] != null && channel_beat[k] > 0)
                streaming = 1;
    end
    reset_request = 1;
    wait_cycles(12);

    first = stripe_read(8'(30), 1, 0, 0, 2, 5, 0, ORIGINAL_HOLD);
    issue(first);
    set_die(5, 3, OP_PROGRAM);
    rdc_words.push_back({RDC_GOOD, 5'd0, 1'b0, 8'd200});
    rdc_due.push_back(0);
    rdc_reads.push_back(null);
    events_before = events_accepted;
    rdc_before = rdc_accepted;
    reset_request = 0;

    readies_seen = 0;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if (req_ready && evt_ready && rdc_ready)
        readies_seen = 1;
    end
    if (!readies_seen)
      fail("readies did not all rise after reset");
    if (first.accept_cycle < 0)
      fail("the read offered after reset was not taken");
    if (events_accepted == events_before)
      fail("the die event offered after reset was not taken");
    if (rdc_accepted == rdc_before)
      fail("the die read completion offered after reset was not taken");
    for (int k = 0; k < 8; k++)
      if (channel_credits_total[k] < CHANNEL_CREDITS)
        fail($sformatf("ch%0d got %0d credits after reset", k, channel_credits_total[k]));
    wait_completion(first);

    set_group(0, 3, OP_ERASE);
    wait_events();
    foreach (earlier[i]) begin
      HostRead again;
      again = stripe_read(earlier[i].tag, earlier[i].gen, earlier[i].channel, 0, earlier[i].parity_channel,
                          earlier[i].syndrome_channel, 0, ORIGINAL_HOLD);
      if (i == 0)
        again.gen = 0;
      issue(again);
    end

    // the reset closed every entry, so the same tags and generations are taken again
    for (int t = 0; t < 256; t++) begin
      if (t >= 30 && t < 42)
        continue;
      read = plain_read(8'(t), 0, 0, 2, 6, 7);
      reopened.push_back(read);
      issue(read);
    end
    foreach (reopened[i]) begin
      wait_decision(reopened[i]);
      if (reopened[i].decision != DECIDE_WAIT)
        fail($sformatf("%s after the reset: decision %0d, expected wait", read_name(reopened[i]),
                       reopened[i].decision));
    end

    // every lane rebuilds and drains alone, the lanes cut in mid-packet by the reset included
    foreach (reopened[i])
      wait_completion(reopened[i]);
    for (int l = 0; l < LANES; l++) begin
      write_register(REG_LANE_ENABLE, 1 << l);
      wait_free_context(1 << l);
      read = stripe_read(8'(42 + l), 1, l % 2, 0, 2, 5, 0, ORIGINAL_HOLD);
      issue(read);
      wait_completion(read);
      if (read.decision != DECIDE_REBUILD || read.lane != l || read.completion_outcome != DONE_REBUILD)
        fail($sformatf("%s after the reset: decision %0d in lane %0d, completion %0d, expected a rebuild in lane %0d",
                       read_name(read), read.decision, read.lane, read.completion_outcome, l));
    end
    write_register(REG_LANE_ENABLE, (1 << LANES) - 1);

    // a reset of two cycles while both ports carry packets and a third lane waits for one
    tready_percent = 0;
    for (int l = 0; l < 3; l++) begin
      write_register(REG_LANE_ENABLE, 1 << l);
      wait_free_context(1 << l);
      held[l] = stripe_read(8'(48 + l), 1, l % 2, 0, 2, 5, 0, ORIGINAL_MANUAL);
      issue(held[l]);
    end
    foreach (held[l])
      wait_pages(held[l]);
    while (!rbd_tvalid[0] || !rbd_tvalid[1])
      @(negedge clk);
    wait_cycles(SETTLE_CYCLES);
    apply_reset(2);
    wait_cycles(10);

    // two packets that wait at the same time take both ports
    set_group(0, 3, OP_ERASE);
    wait_events();
    for (int i = 0; i < 2; i++) begin
      write_register(REG_LANE_ENABLE, 1 << (3 + i));
      pair[i] = stripe_read(8'(51 + i), 0, i % 2, 0, 2, 5, 0, ORIGINAL_HOLD);
      issue(pair[i]);
    end
    foreach (pair[i])
      wait_pages(pair[i]);
    wait_cycles(SETTLE_CYCLES);
    if (!rbd_tvalid[0] || !rbd_tvalid[1])
      fail("after a reset of two cycles, a packet waits while an rbd port is free");
    write_register(REG_LANE_ENABLE, (1 << LANES) - 1);
    tready_percent = 100;
    foreach (pair[i])
      wait_completion(pair[i]);
  endtask

  task automatic read_every_die(int first_tag, int expected);
    HostRead reads [32];
    for (int d = 0; d < 32; d++) begin
      reads[d] = plain_read(8'(first_tag + d), 0, d / 4, d % 4, (d / 4 + 1) % 8, (d / 4 + 2) % 8);
      issue(reads[d]);
    end
    foreach (reads[d]) begin
      wait_decision(reads[d]);
      if (reads[d].decision != expected)
        fail($sformatf("%s to die %0d: decision %0d, expected %0d", read_name(reads[d]), d, reads[d].decision,
                       expected));
    end
  endtask

  // each lane's bist is still busy shortly before its 2,560 cycles from the start and has passed
  // shortly after them
  task automatic check_bist_time(int lanes);
    int value;
    for (int l = 0; l < LANES; l++) begin
      if (!lanes[l])
        continue;
      while (cycle < bist_start_cycle[l] + BIST_CYCLES - SETTLE_CYCLES)
        @(negedge clk);
      register_value(REG_BIST_STATUS + l, value);
      if (value != 16'h8000)
        fail($sformatf("BIST of lane %0d reads %04h %0d cycles after its start, expected busy", l, value,
                       cycle - bist_start_cycle[l]));
    end
    for (int l = 0; l < LANES; l++) begin
      if (!lanes[l])
        continue;
      while (cycle < bist_start_cycle[l] + BIST_CYCLES + SETTLE_CYCLES)
        @(negedge clk);
      register_value(REG_BIST_STATUS + l, value);
      if (value != 16'h6000)
        fail($sformatf("BIST of lane %0d reads %04h %0d cycles after its start, expected a pass", l, value,
                       cycle - bist_start_cycle[l]));
    end
  endtask

  // registers, decisions and bist
  task automatic test_config();
    HostRead read;
    ExpectedRecord record;
    int all_lanes;

    set_traffic(100, 100, 100, 0, 0, 0, POLICY_RANDOM);
    all_lanes = (1 << LANES) - 1;

    // reset values and unknown requests
    for (int a = 0; a <= REG_TICK; a++)
      read_register(a, record);
    for (int l = 0; l < LANES; l++) begin
      read_register(REG_BIST_STATUS + l, record);
      read_register(REG_DROP_COUNT + l, record);
    end
    read_register(8'h0B, record);
    read_register(8'h0F, record);
    read_register(8'h20, record);
    read_register(8'hFF, record);
    if (LANES < 8) begin
      read_register(REG_BIST_STATUS + LANES, record);
      read_register(REG_DROP_COUNT + LANES, record);
    end
    write_register(8'h0C, 16'h1234);
    issue_word({2'd3, 62'd0});
    read = stripe_read(40, 0, 2, 1, 6, 6, 0, ORIGINAL_HOLD);
    issue(read);

    // write and read back
    write_register(REG_T_READ, 16'hBEEF);
    write_register(REG_SUSPEND_LIMIT, 16'hFFF7);
    write_register(REG_LANE_ENABLE, 16'hFFFF);
    write_register(REG_TICK_SHIFT, 16'h001F);
    write_register(REG_BIST_START + 0, 16'h0000);
    write_register(REG_STALE_COUNT, 16'h1234);
    write_register(REG_TICK, 16'h5555);
    write_register(REG_BIST_STATUS, 16'hFFFF);
    write_register(REG_DROP_COUNT, 16'hFFFF);
    for (int a = 0; a <= REG_TICK; a++)
      read_register(a, record);
    read_register(REG_BIST_STATUS, record);
    read_register(REG_DROP_COUNT, record);
    write_register(REG_T_READ, 16'h0036);
    write_register(REG_SUSPEND_LIMIT, 2);
    write_register(REG_TICK_SHIFT, 0);
    write_register(REG_T_PROGRAM, 400);
    write_register(REG_T_ERASE, 3000);
    write_register(REG_WAIT_THRESHOLD, 100);
    write_register(REG_T_SUSPEND, 20);
    wait_requests();
    wait_cycles(20);
    read_register(REG_TICK, record);
    wait_cycles(100);
    read_register(REG_TICK, record);

    // idle and reading dies wait
    read = stripe_read(41, 0, 1, 0, 6, 7, 0, ORIGINAL_DELAY);
    read.original_delay = 30;
    issue(read);
    wait_decision(read);
    set_die(1, 0, OP_READ);
    wait_events();
    read = stripe_read(42, 0, 1, 0, 6, 7, 0, ORIGINAL_DELAY);
    read.original_delay = 30;
    issue(read);
    wait_decision(read);

    // fresh program rebuilds, late one waits
    set_die(2, 1, OP_PROGRAM);
    set_die(3, 2, OP_PROGRAM);
    wait_events();
    wait_cycles(50);
    read = stripe_read(43, 0, 2, 1, 6, 7, 0, ORIGINAL_DELAY);
    read.original_delay = 40;
    issue(read);
    wait_decision(read);
    wait_cycles(300);
    read = stripe_read(44, 0, 3, 2, 6, 7, 0, ORIGINAL_DELAY);
    read.original_delay = 30;
    issue(read);
    wait_decision(read);

    // three busy dies suspend up to the limit
    set_group(3, 7, OP_PROGRAM);
    wait_events();
    wait_cycles(50);
    read = stripe_read(45, 0, 0, 3, 6, 7, 0, ORIGINAL_DELAY);
    read.original_delay = 30;
    issue(read);
    wait_decision(read);
    set_die(0, 3, OP_SUSPENDED);
    set_die(0, 3, OP_SUSPENDED);
    set_die(0, 3, 5);
    wait_events();
    read = stripe_read(46, 0, 0, 3, 6, 7, 0, ORIGINAL_DELAY);
    read.original_delay = 30;
    issue(read);
    wait_decision(read);

    // no enabled lane suspends
    set_die(5, 1, OP_ERASE);
    wait_events();
    write_register(REG_LANE_ENABLE, 0);
    read = stripe_read(47, 0, 5, 1, 6, 7, 0, ORIGINAL_DELAY);
    read.original_delay = 30;
    issue(read);
    wait_decision(read);
    write_register(REG_LANE_ENABLE, all_lanes);

    // within the suspend latency waits
    write_register(REG_WAIT_THRESHOLD, 10);
    write_register(REG_T_SUSPEND, 200);
    set_die(1, 3, OP_PROGRAM);
    wait_events();
    wait_cycles(250);
    read = stripe_read(48, 0, 1, 3, 6, 7, 0, ORIGINAL_DELAY);
    read.original_delay = 30;
    issue(read);
    wait_decision(read);

    // erase uses its own time
    set_die(6, 2, OP_ERASE);
    wait_events();
    wait_cycles(50);
    read = stripe_read(49, 0, 6, 2, 0, 1, 0, ORIGINAL_DELAY);
    read.original_delay = 40;
    issue(read);
    wait_decision(read);

    write_register(REG_TICK_SHIFT, 10);
    write_register(REG_WAIT_THRESHOLD, 16'h0040);
    write_register(REG_T_SUSPEND, 16'h0014);
    write_register(REG_T_PROGRAM, 16'h02F0);
    write_register(REG_T_ERASE, 16'h0DDE);
    write_register(REG_SUSPEND_LIMIT, 4);
    wait_settled();

    // bist refused on enabled, busy and missing lanes
    set_die(2, 1, OP_ERASE);
    wait_events();
    write_register(REG_BIST_START, 0);
    if (LANES < 8)
      write_register(REG_BIST_START, LANES);
    write_register(REG_LANE_ENABLE, 1 << 1);
    read = stripe_read(50, 0, 2, 1, 6, 7, 0, ORIGINAL_HOLD);
    read.pages_held = 1;
    issue(read);
    wait_decision(read);
    write_register(REG_LANE_ENABLE, all_lanes & ~2);
    write_register(REG_BIST_START, 1);
    wait_requests();
    read.pages_held = 0;
    wait_completion(read);
    while (free_contexts(2, cycle) < 3)
      @(negedge clk);

    // bist on an idle disabled lane
    write_register(REG_BIST_START, 1);
    write_register(REG_BIST_START, 1);
    write_register(REG_LANE_ENABLE, 1 << 1);
    read = stripe_read(51, 0, 2, 1, 6, 7, 0, ORIGINAL_DELAY);
    read.original_delay = 30;
    issue(read);
    wait_decision(read);
    write_register(REG_LANE_ENABLE, all_lanes & ~2);
    read_register(REG_BIST_STATUS + 1, record);
    wait_requests();
    check_bist_time(2);
    read_register(REG_BIST_STATUS + 1, record);

    // a page for a lane that is not placed is dropped, and its channel carries on
    if (LANES < 8) begin
      PeerPage stray;
      read = stripe_read(54, 0, 2, 1, 6, 7, 0, ORIGINAL_HOLD);
      stray = new();
      stray.read = read;
      stray.channel = 0;
      stray.route = {3'(LANES), 5'd0};
      stray.ready_cycle = cycle;
      stray.round = -1;
      stray.lane_position = -1;
      channel_pages[0].push_back(stray);
      while (read.pages_accounted == 0)
        @(negedge clk);
    end

    // lane rebuilds after its bist
    write_register(REG_LANE_ENABLE, 1 << 1);
    read = stripe_read(52, 0, 2, 1, 6, 7, 1, ORIGINAL_AFTER_REBUILD);
    read.original_delay = 30;
    issue(read);
    read = stripe_read(53, 0, 2, 1, 6, 7, 0, ORIGINAL_HOLD);
    issue(read);
    wait_completion(read);
    write_register(REG_LANE_ENABLE, all_lanes);

    // suspend count of every die, with every die busy so that no read is rebuilt
    write_register(REG_SUSPEND_LIMIT, 1);
    for (int g = 0; g < 4; g++)
      set_group(g, 'hFF, OP_PROGRAM);
    wait_events();
    read_every_die(100, DECIDE_SUSPEND);
    for (int d = 0; d < 32; d++)
      set_die(d / 4, d % 4, OP_SUSPENDED);
    wait_events();
    read_every_die(132, DECIDE_WAIT);
    for (int g = 0; g < 4; g++)
      set_group(g, 'hFF, OP_ERASE);
    wait_events();
    read_every_die(164, DECIDE_SUSPEND);
    write_register(REG_SUSPEND_LIMIT, 4);

    // bist on every lane at once, each to pass with an empty fail mask
    write_register(REG_LANE_ENABLE, 0);
    while (free_contexts(all_lanes, cycle) < 3 * LANES)
      @(negedge clk);
    for (int l = 0; l < LANES; l++)
      write_register(REG_BIST_START, l);
    wait_requests();
    check_bist_time(all_lanes);
    write_register(REG_LANE_ENABLE, all_lanes);
  endtask
