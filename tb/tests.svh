  // run control
  task automatic finish_bench();
    $display("cycles %0d, drains %0d, lines %0d, ranges %0d, largest range %0d pages",
             cycle, drains_done, lines_accepted, records_logged, max_range_pages);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // one watchdog for the run, with a deadline that each test sets afresh
  real watchdog_deadline = 0.0;
  string watchdog_test = "";
  bit watchdog_started = 1'b0;

  task automatic start_watchdog(string test);
    real limit_us;

    if (test == "workload")
      limit_us = 120.0;
    else if (test == "windows" || test == "registers")
      limit_us = 150.0;
    else if (test == "window_edge")
      limit_us = 30.0;
    else if (test == "ring_reprogram" || test == "gap_groups" || test == "drain_reset" || test == "sweep_stall")
      limit_us = 60.0;
    else
      limit_us = 100.0;
    watchdog_test = test;
    watchdog_deadline = $realtime + limit_us * 1000.0 * ((clk_period > 1.0) ? clk_period : 1.0);
    if (watchdog_started)
      return;
    watchdog_started = 1'b1;
    fork
      forever begin
        #1000.0;
        if ($realtime > watchdog_deadline) begin
          fail($sformatf("watchdog: test %s still running at its deadline", watchdog_test));
          $display("BENCH FAIL");
          $finish;
        end
      end
    join_none
  endtask

  // power-on with the ring programmed while the core is still in reset, the host's consumer pointer included
  task automatic bring_up(logic [20:0] consumer = '0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    first_ready[0] = 0;
    first_ready[1] = 0;
    first_accept[0] = 0;
    first_accept[1] = 0;
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    withdraw_percent[0] = 0;
    withdraw_percent[1] = 0;
    consumer_enable = 1'b0;
    watch_ring_room = 1'b0;
    repeat (3) @(posedge ring_clk);
    #2.1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    queue_config();
    queue_write(REG_RING_CONS, {11'd0, consumer});
    ring_flush();
    adopt_config();
    release_core_reset();
    wait_ready();
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic assert_core_reset(real phase);
    @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b0;
  endtask

  task automatic set_scan_mode(bit value);
    @(posedge clk);
    #(clk_period * INPUT_DELAY);
    scan_mode = value;
  endtask

  // the full configuration copy takes at most 200 ring_clk cycles
  task automatic wait_ready();
    int limit;
    int waited;

    limit = int'(2000.0 / clk_period) + 10;
    waited = 0;
    while (port_ready != 2'b11) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("write ports not ready %0d cycles after core reset release", limit));
        finish_bench();
      end
    end
    $display("write ports ready %0d cycles after core reset release", core_edges);
  endtask

  // drain handshake
  task automatic drain_request();
    @(posedge clk);
    #(clk_period * INPUT_DELAY);
    hoff_req = 1'b1;
  endtask

  task automatic drain_wait_ack(int limit);
    int waited;

    waited = 0;
    while (hoff_ack !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no hoff_ack %0d cycles after hoff_req (%0d lines accepted, log_valid %b)",
                       limit, lines_accepted, log_valid));
        finish_bench();
      end
    end
  endtask

  task automatic drain_release(int limit);
    int waited;

    @(posedge clk);
    #(clk_period * INPUT_DELAY);
    hoff_req = 1'b0;
    waited = 0;
    while (hoff_ack !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("hoff_ack still high %0d cycles after hoff_req fell", limit));
        finish_bench();
      end
    end
    @(posedge clk);
  endtask

  task automatic drain_complete(longint started);
    drain_wait_ack(40000);
    #(clk_period * INPUT_DELAY);
    $display("drain %0d acknowledged after %0d cycles at %t, pointer %0d", drains_done - 1, cycle - started,
             $realtime, hoff_prod_ptr);
    drain_release(1000);
  endtask

  task automatic drain();
    longint started;

    started = cycle;
    drain_request();
    drain_complete(started);
  endtask

  // +test=workload
  task automatic test_workload();
    logic [36:0] group;
    real start_ns;
    real end_ns;
    longint figure;

    default_config();
    bring_up();
    log_mode = LOG_ALWAYS;

    // sequential 64-byte writes, one domain, each stream in its own bank
    for (int stream = 0; stream < 2; stream++) begin
      group = next_group_in_bank(37'h0_0001_FFFF, 1'(stream));
      for (int i = 0; i < 11000; i++) begin
        if (i > 0 && i % 512 == 0)
          group = next_group_in_bank(group, 1'(stream));
        stream_queue[stream].push_back(line_write(12'd5, group, (i / 64) % 8, i % 64));
      end
    end

    // then a new group on every record
    fresh_group[0] = 37'h0_0003_0000;
    fresh_group[1] = 37'h0_0003_8000;
    push_new_groups(11000, 4);

    @(posedge clk);
    window_records = 0;
    window_start = cycle + 1000;
    window_end = window_start + 20000;
    wait (cycle >= window_start);
    start_ns = $realtime;
    wait (cycle >= window_end);
    end_ns = $realtime;
    figure = window_records * 1000 / (window_end - window_start);
    $display("FIGURE records_per_kcycle %0d", figure);
    if (figure < 2000)
      fail($sformatf("%0d records accepted in %0d cycles, below two a cycle", window_records,
                     window_end - window_start));
    $display("FIGURE window_start_ns %0d", longint'(start_ns));
    $display("FIGURE window_end_ns %0d", longint'(end_ns));

    wait_streams_empty(20000);
    drain();
    check_counters(1'b0);
  endtask

  // +test=random
  task automatic test_random();
    default_config();
    case (random_below(5))
      0: config_coal_tick = 16'd0;
      1: config_coal_tick = 16'd1;
      2: config_coal_tick = 16'd5;
      3: config_coal_tick = 16'd40;
      default: config_coal_tick = 16'd256;
    endcase
    config_epoch_log2 = 5'(random_below(11));
    config_age_limit = 3'(random_below(8));
    case (random_below(4))
      0: config_run_idle = 16'd0;
      1: config_run_idle = 16'd3;
      2: config_run_idle = 16'd64;
      default: config_run_idle = 16'd700;
    endcase
    $display("coalescer tick %0d, epoch 2^%0d cycles, age limit %0d, run idle %0d", config_coal_tick,
             config_epoch_log2, config_age_limit, config_run_idle);
    bring_up();
    choose_hot_groups();

    for (int phase = 0; phase < 3; phase++) begin
      gap_percent[0] = random_below(60);
      gap_percent[1] = random_below(60);
      withdraw_percent[0] = random_below(30);
      withdraw_percent[1] = random_below(30);
      log_mode = chance(25) ? LOG_ALWAYS : LOG_RANDOM;
      log_ready_percent = 15 + random_below(86);
      push_random(800);
      repeat (300 + random_below(900)) @(posedge clk);
      drain();
    end

    wait_streams_empty(40000);
    drain();
    check_counters(1'b0);
  endtask

  // +test=ready_after_valid
  task automatic test_ready_after_valid();
    default_config();
    bring_up();
    choose_hot_groups();
    log_mode = LOG_AFTER_VALID;

    fresh_group[0] = 37'h0_0003_0000;
    fresh_group[1] = 37'h0_0003_8000;
    push_new_groups(1500, 4);
    push_random(1000);
    repeat (1200) @(posedge clk);
    drain();

    push_new_groups(600, 2);
    wait_streams_empty(40000);
    drain();
    check_counters(1'b0);
  endtask

  // +test=collide
  task automatic test_collide();
    logic [36:0] lru [2][$];
    logic [36:0] victim;
    logic [36:0] group;
    logic [36:0] same_set [2][10];
    logic [39:0] page;

    default_config();
    config_coal_tick = 16'd0;
    bring_up();
    log_mode = LOG_ALWAYS;

    // a write to the entry that the write ahead of it evicts, for every half size the parameter allows
    fresh_group[0] = 37'h0_0002_0000;
    fresh_group[1] = 37'h0_0002_8000;
    for (int half = 8; half <= 16; half += 2) begin
      for (int stream = 0; stream < 2; stream++) begin
        lru[stream].delete();
        for (int i = 0; i < half; i++) begin
          fresh_group[stream] = next_group_in_bank(fresh_group[stream], 1'(stream));
          lru[stream].push_back(fresh_group[stream]);
          stream_queue[stream].push_back(line_write(12'd2, fresh_group[stream], 0, 0));
        end
        for (int i = 0; i < 24; i++) begin
          fresh_group[stream] = next_group_in_bank(fresh_group[stream], 1'(stream));
          victim = lru[stream].pop_front();
          lru[stream].push_back(fresh_group[stream]);
          void'(lru[stream].pop_front());
          lru[stream].push_back(victim);
          stream_queue[stream].push_back(line_write(12'd2, fresh_group[stream], 1, 0));
          stream_queue[stream].push_back(line_write(12'd2, victim, 2 + i % 6, 1));
        end
      end
      wait_streams_empty(5000);
    end
    drain();

    // both halves full and allocating on every cycle, then streams fighting for one bank
    push_new_groups(1500, 3);
    for (int i = 0; i < 600; i++) begin
      for (int stream = 0; stream < 2; stream++) begin
        group = 37'h0_0002_4000 + 37'(random_below(4096));
        stream_queue[stream].push_back(line_write(12'(1 + random_below(2)), group, random_below(8),
                                                  random_below(64)));
      end
    end
    wait_streams_empty(20000);
    drain();

    // ten groups in one set of each bank, first with aging on every epoch, then with set conflicts
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < 10; i++)
        same_set[bank][i] = group_with_hash(37'h0_0002_1000 + 37'(i << 8), {7'h2A, 1'(bank)});
    end
    queue_write(REG_COAL_TICK, 32'd1);
    queue_write(REG_EPOCH, 32'h0000_0100);
    ring_flush();
    commit_config();
    for (int pass = 0; pass < 2; pass++) begin
      log_mode = LOG_RANDOM;
      log_ready_percent = 30;
      for (int i = 0; i < 700; i++) begin
        for (int stream = 0; stream < 2; stream++) begin
          page = {same_set[stream][random_below(10)], 3'(random_below(8))};
          stream_queue[stream].push_back(make_write(12'(1 + random_below(2)), page, random_offset(),
                                                    12'd63));
        end
      end
      repeat (1500) @(posedge clk);
      log_mode = LOG_ALWAYS;
      wait_streams_empty(20000);
      drain();
      write_register_settled(REG_EPOCH, 32'h0000_070A);
    end

    // two domains in one group, in one cycle on both ports and back to back on one port
    queue_write(REG_COAL_TICK, 32'd256);
    queue_write(REG_EPOCH, 32'h0000_020A);
    ring_flush();
    commit_config();
    for (int i = 0; i < 200; i++) begin
      group = 37'h0_0002_6000 + 37'(random_below(64));
      page = {group, 3'(random_below(7))};
      stream_queue[0].push_back(make_write(12'd3, page, 12'h000, 12'd63));
      stream_queue[1].push_back(make_write(12'd9, page + 40'd1, 12'h040, 12'd63));
      stream_queue[0].push_back(make_write(12'd9, page, 12'h080, 12'd63));
      stream_queue[0].push_back(make_write(12'd3, page + 40'd1, 12'h0C0, 12'd63));
      stream_queue[1].push_back(make_write(12'd3, page, 12'hFC0, 12'd127));
    end
    wait_streams_empty(20000);
    drain();
    check_counters(1'b0);

    // two writes 600 cycles apart to the same groups with each kind of aging, on a quiet block, with
    // twelve groups a bank in the second step so that every entry of both coalescer halves must age out
    aging_step(37'h0_0002_A000, 8, 2'b11, 32'd300, 32'h0000_020A, 32'd64, 16, 16, 16);
    aging_step(37'h0_0002_A400, 12, 2'b11, 32'd8, 32'h0000_0105, 32'd64, 0, 48, 48);
    aging_step(37'h0_0002_A800, 1, 2'b01, 32'd8, 32'h0000_0105, 32'd3000, 0, 2, 1);
    aging_step(37'h0_0002_A800, 1, 2'b10, 32'd8, 32'h0000_0105, 32'd3000, 0, 2, 1);

    aged_hit_step();
  endtask

  // a group that ages in the filter while full-rate traffic keeps the sweep away is then met by its own
  // update, which refreshes the way and evicts nothing, so every group leaves the filter exactly once
  localparam logic [6:0] AGED_HIT_SET = 7'h52;
  localparam int AGED_HIT_LEAD = 1400;
  localparam int AGED_HIT_TAIL = 200;

  task automatic aged_hit_step();
    logic [31:0] baseline [8];
    logic [36:0] target [2];
    logic [36:0] group;
    logic [7:0] hash;
    int groups;

    // with an age limit of two 512-cycle epochs a way stays young for at least 512 cycles and is aged
    // from 1,024 to 3,584 cycles after its update, once the new period runs
    queue_write(REG_COAL_TICK, 32'd8);
    queue_write(REG_EPOCH, 32'h0000_0209);
    queue_write(REG_RUN_IDLE, 32'd64);
    ring_flush();
    commit_config();
    repeat (1100) @(posedge clk);
    baseline = counter_value;

    // one group in the target set of each bank, in the filter before the traffic starts
    for (int bank = 0; bank < 2; bank++) begin
      target[bank] = group_with_hash(37'h0_0002_B000 + 37'(bank << 8), {AGED_HIT_SET, 1'(bank)});
      stream_queue[bank].push_back(line_write(12'd5, target[bank], 0, 0));
    end
    repeat (100) @(posedge clk);

    // a new group on every record, none in the target sets
    fresh_group[0] = 37'h0_0003_0000;
    fresh_group[1] = 37'h0_0003_8000;
    for (int i = 0; i < AGED_HIT_LEAD + AGED_HIT_TAIL; i++) begin
      for (int stream = 0; stream < 2; stream++) begin
        if (i == AGED_HIT_LEAD)
          stream_queue[stream].push_back(line_write(12'd5, target[stream], 1, 0));
        do begin
          group = next_group_in_bank(fresh_group[stream], 1'(stream));
          fresh_group[stream] = group;
          hash = group_hash(group);
        end while (hash[7:1] == AGED_HIT_SET);
        stream_queue[stream].push_back(line_write(12'(1 + random_below(4)), group, random_below(8),
                                                  random_below(64)));
      end
    end
    wait_streams_empty(20000);
    drain();
    check_counters(1'b0);
    groups = 2 * (AGED_HIT_LEAD + AGED_HIT_TAIL + 1);
    if (counter_value[3] != baseline[3] || counter_value[4] - baseline[4] != 32'(groups))
      fail($sformatf("%0d groups gave %0d coalescer hits and %0d filter evictions, expected 0 and %0d", groups,
                     counter_value[3] - baseline[3], counter_value[4] - baseline[4], groups));
  endtask

  // a coalescer tick of 8 evicts an idle entry within 32 cycles, and an epoch of 32 cycles with an
  // age limit of 1 keeps a way aged for 224 cycles, longer than one sweep pass over the 128 sets
  task automatic aging_step(logic [36:0] start, int per_bank, logic [1:0] banks, logic [31:0] coal_tick,
                            logic [31:0] epoch, logic [31:0] run_idle, int hits, int evictions, int ranges);
    logic [31:0] baseline [8];
    logic [36:0] groups [$];
    logic [36:0] group;
    int count [2];

    baseline = counter_value;
    queue_write(REG_COAL_TICK, coal_tick);
    queue_write(REG_EPOCH, epoch);
    queue_write(REG_RUN_IDLE, run_idle);
    ring_flush();
    commit_config();

    // groups three apart, so that no two of their pages are adjacent
    group = start;
    count[0] = banks[0] ? 0 : per_bank;
    count[1] = banks[1] ? 0 : per_bank;
    while (count[0] < per_bank || count[1] < per_bank) begin
      if (count[group_bank(group)] < per_bank) begin
        groups.push_back(group);
        count[group_bank(group)]++;
      end
      group = group + 37'd3;
    end
    foreach (groups[i])
      stream_queue[group_bank(groups[i])].push_back(line_write(12'd6, groups[i], 2, 0));
    repeat (600) @(posedge clk);
    foreach (groups[i])
      stream_queue[group_bank(groups[i])].push_back(line_write(12'd6, groups[i], 3, 0));
    repeat (600) @(posedge clk);
    drain();
    check_counters(1'b0);
    if (counter_value[3] - baseline[3] != 32'(hits) || counter_value[4] - baseline[4] != 32'(evictions) ||
        counter_value[5] - baseline[5] != 32'(ranges))
      fail($sformatf("coalescer tick %0d, epoch %h, run idle %0d gave %0d hits, %0d evictions, %0d ranges, expected %0d, %0d, %0d",
                     coal_tick, epoch, run_idle, counter_value[3] - baseline[3], counter_value[4] - baseline[4],
                     counter_value[5] - baseline[5], hits, evictions, ranges));
  endtask

  // +test=long_run
  task automatic test_long_run();
    logic [39:0] page;
    logic [36:0] group;
    int stream;

    // groups 0x1010000 to 0x10100FF hash to their own low byte, so the drain sweep meets them in order
    default_config();
    config_win_base[1] = 40'h00_0808_0000;
    config_win_limit[1] = 40'h00_0808_0FFF;
    config_coal_tick = 16'd0;
    config_epoch_log2 = 5'd14;
    bring_up();
    log_mode = LOG_ALWAYS;

    for (int i = 0; i < 2048; i++) begin
      page = 40'h00_0808_0000 + 40'(i);
      group = page[39:3];
      stream = int'(group_bank(group));
      if (i % 10 == 9)
        stream_queue[stream].push_back(make_write(12'd7, page, 12'h800, 12'd4095));
      else
        stream_queue[stream].push_back(make_write(12'd7, page, 12'h000, 12'd4095));
    end
    wait_streams_empty(20000);
    drain();
    check_counters(1'b0);

    // every group sits alone in its set until the drain sweep, which visits the sets in order
    if (counter_value[4] != 32'd256)
      fail($sformatf("CNT_EVICTIONS %0d for 256 groups that each leave the filter once", counter_value[4]));
    if (longint'(counter_value[3]) < group_events - 512)
      fail($sformatf("CNT_COAL_HITS %0d for %0d group events in 256 groups", counter_value[3], group_events));
    if (max_range_pages != 1024 || records_logged != 2)
      fail($sformatf("2,048 pages in order gave %0d range records, the largest %0d pages", records_logged,
                     max_range_pages));
  endtask

  // +test=ring_full
  // no line left during the stall, so the ring was full all through it while staging held lines
  task automatic check_ring_full(int stalled);
    logic [20:0] in_flight;

    in_flight = producer_pointer - cons_model;
    if (in_flight != 21'(1 << ring_size_model))
      fail($sformatf("write ports stalled with %0d of %0d ring lines in flight", in_flight,
                     1 << ring_size_model));
    if (log_valid)
      fail("log_valid high while the host ring is full");
    full_cycles += longint'(stalled);
  endtask

  task automatic wait_ring_refilled(int limit);
    int waited;

    waited = 0;
    while (producer_pointer - cons_model != 21'(1 << ring_size_model)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("host ring not refilled %0d cycles after RING_CONS moved", limit));
        return;
      end
    end
  endtask

  task automatic test_ring_full();
    default_config();
    config_ring_size = 5'd3;
    config_coal_tick = 16'd4;
    config_epoch_log2 = 5'd2;
    config_age_limit = 3'd1;
    bring_up();

    // at most eight lines, the marker's included, into an empty ring of eight, so that no line ever waits
    // on a full ring
    log_mode = LOG_LOW;
    fresh_group[0] = 37'h0_0002_4000;
    fresh_group[1] = 37'h0_0002_C000;
    for (int i = 0; i < 28; i++) begin
      for (int stream = 0; stream < 2; stream++) begin
        fresh_group[stream] = next_group_in_bank(fresh_group[stream], 1'(stream));
        stream_queue[stream].push_back(line_write(12'(1 + i % 2), fresh_group[stream], random_below(8), 0));
      end
    end
    repeat (800) @(posedge clk);
    log_mode = LOG_ALWAYS;
    drain();
    check_counters(1'b0);

    fresh_group[0] = 37'h0_0002_0000;
    fresh_group[1] = 37'h0_0002_8000;
    push_new_groups(1600, 3);
    for (int round = 0; round < 3; round++) begin
      wait_ports_stalled(64, 20000);
      $display("ports stalled at %t with %0d lines accepted", $realtime, lines_accepted);
      check_ring_full(64);
      ring_write(REG_RING_CONS, 32'(producer_pointer));
      wait_ring_refilled(4000);
    end

    consumer_enable = 1'b1;
    wait_streams_empty(60000);
    drain();
    consumer_enable = 1'b0;

    // a consumer pointer far behind the producer, which leaves room for exactly three lines
    for (int size = 16; size <= 20; size += 4) begin
      config_ring_size = 5'(size);
      queue_write(REG_RING_CONS, 32'(producer_pointer - 21'((1 << size) - 3)));
      queue_write(REG_RING_SIZE, 32'(size));
      ring_flush();
      commit_config();
      push_new_groups(1600, 3);
      wait_ports_stalled(64, 20000);
      check_ring_full(64);
      consumer_enable = 1'b1;
      wait_streams_empty(60000);
      drain();
      consumer_enable = 1'b0;
    end
    check_counters(1'b1);
  endtask

  // +test=drain
  task automatic test_drain();
    longint accepted;

    default_config();
    config_coal_tick = 16'd4;
    config_epoch_log2 = 5'd2;
    config_age_limit = 3'd1;
    bring_up();
    choose_hot_groups();

    // in mid-traffic
    log_mode = LOG_RANDOM;
    log_ready_percent = 60;
    gap_percent[0] = 10;
    gap_percent[1] = 30;
    withdraw_percent[0] = 20;
    withdraw_percent[1] = 5;
    push_random(1200);
    repeat (400) @(posedge clk);
    drain();
    repeat (300) @(posedge clk);
    drain();
    wait_streams_empty(20000);
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    withdraw_percent[0] = 0;
    withdraw_percent[1] = 0;
    drain();

    // log_ready low until staging is full, which takes 128 lines of eight range records, and each of
    // these records gives at most one range
    log_mode = LOG_LOW;
    fresh_group[0] = 37'h0_0002_0000;
    fresh_group[1] = 37'h0_0002_8000;
    accepted = records_accepted[0] + records_accepted[1];
    push_new_groups(1600, 3);
    wait_ports_stalled(64, 20000);
    accepted = records_accepted[0] + records_accepted[1] - accepted;
    $display("ports stalled at %t with log_ready low after %0d records", $realtime, accepted);
    if (accepted < 128 * 8)
      fail($sformatf("write ports stalled with log_ready low after %0d records, before staging could be full",
                     accepted));
    drain_request();
    repeat (400) @(posedge clk);
    if (hoff_ack)
      fail("hoff_ack rose while log_ready was held low");
    log_mode = LOG_RANDOM;
    log_ready_percent = 50;
    drain_wait_ack(40000);
    drain_release(1000);
    log_mode = LOG_ALWAYS;
    wait_streams_empty(20000);
    drain();

    // host ring full
    config_ring_size = 5'd3;
    queue_write(REG_RING_CONS, 32'(producer_pointer));
    queue_write(REG_RING_SIZE, 32'(config_ring_size));
    ring_flush();
    commit_config();
    push_new_groups(1600, 3);
    wait_ports_stalled(64, 20000);
    check_ring_full(64);
    drain_request();
    repeat (400) @(posedge clk);
    if (hoff_ack)
      fail("hoff_ack rose while the host ring was full");
    consumer_enable = 1'b1;
    drain_wait_ack(40000);
    drain_release(1000);
    wait_streams_empty(60000);
    drain();
    consumer_enable = 1'b0;
    check_counters(1'b1);
  endtask

  // +test=core_reset
  task automatic test_core_reset();
    default_config();
    bring_up();
    choose_hot_groups();
    log_mode = LOG_RANDOM;
    log_ready_percent = 70;

    for (int round = 0; round < 4; round++) begin
      push_random(1200);
      repeat (500 + 171 * round) @(posedge clk);

      // the second reset lands in a commit, every one in the counter copies
      if (round == 1) begin
        queue_write(REG_RUN_IDLE, 32'd48);
        queue_write(REG_CFG_COMMIT, 32'd1);
        ring_flush();
      end

      // the last reset is asserted with scan_mode high and released with it low, so the assertion
      // bypasses the synchronizer and the release goes through it
      if (round == 3) begin
        set_scan_mode(1'b1);
        repeat (2) @(posedge clk);
      end
      assert_core_reset(0.2 + 0.25 * real'(round % 3));
      $display("core reset at %t, scan_mode %b", $realtime, scan_mode);
      repeat (20) @(posedge clk);
      if (scan_mode)
        set_scan_mode(1'b0);
      ring_write(REG_RING_CONS, 32'd0);
      first_ready[0] = 0;
      first_ready[1] = 0;
      first_accept[0] = 0;
      first_accept[1] = 0;
      release_core_reset();

      // the record held on each port goes in at the first ready edge
      wait ((first_accept[0] != 0 && first_accept[1] != 0) || core_edges > 20000);
      for (int stream = 0; stream < 2; stream++) begin
        if (first_accept[stream] == 0)
          fail($sformatf("write port %0d accepted nothing after core reset", stream));
        else if (first_accept[stream] != first_ready[stream])
          fail($sformatf("write port %0d ready at cycle %0d but first record accepted at %0d", stream,
                         first_ready[stream], first_accept[stream]));
      end
      $display("first records accepted %0d cycles after core reset release", core_edges);

      wait_streams_empty(40000);
      drain();
      check_counters(1'b0);
    end

    // both resets, the core released first, so that the full copy waits for the ring
    assert_core_reset(0.3);
    ring_rst_n = 1'b0;
    $display("core and ring reset at %t", $realtime);
    repeat (20) @(posedge clk);
    release_core_reset();
    repeat (400) begin
      @(posedge clk);
      if (port_ready != 2'b00)
        fail("write port ready while the ring that holds the configuration is in reset");
    end
    @(posedge ring_clk);
    #4.4;
    ring_rst_n = 1'b1;
    wait_ready();
    program_config();
    contest_step(1'b0);
    contest_step(1'b1);

    // the contests left both round-robin pointers at the DMA stream, and a core reset alone must undo that
    assert_core_reset(0.45);
    repeat (20) @(posedge clk);
    ring_write(REG_RING_CONS, 32'd0);
    release_core_reset();
    wait_ready();
    contest_step(1'b0);
    contest_step(1'b1);
    push_random(800);
    wait_streams_empty(40000);
    drain();
    check_counters(1'b0);
  endtask

  // both ports offer a new group of one bank on every cycle from the same edge, so the grants alternate.
  // After a core reset the coherent stream wins the first, the DMA port stalls first, and the run leaves
  // the pointer at the DMA stream. The waits before and after keep other records out of the race.
  task automatic contest_step(bit bank);
    logic [36:0] group [2];
    longint stalled [2];

    repeat (20) @(posedge clk);
    for (int stream = 0; stream < 2; stream++)
      group[stream] = 37'h0_0002_E000 + 37'(stream << 11);
    for (int i = 0; i < 32; i++) begin
      for (int stream = 0; stream < 2; stream++) begin
        group[stream] = next_group_in_bank(group[stream], bank);
        stream_queue[stream].push_back(line_write(12'd10, group[stream], i % 8, 0));
      end
    end

    stalled[0] = 0;
    stalled[1] = 0;
    while (stream_queue[0].size() != 0 || stream_queue[1].size() != 0) begin
      @(posedge clk);
      for (int stream = 0; stream < 2; stream++) begin
        if (stalled[stream] == 0 && port_valid[stream] && !port_ready[stream])
          stalled[stream] = cycle;
      end
    end
    wait_streams_empty(1000);
    repeat (20) @(posedge clk);
    if (stalled[1] == 0 || (stalled[0] != 0 && stalled[0] <= stalled[1]))
      fail($sformatf("bank %0d contest: coherent port first stalled at cycle %0d, DMA port at %0d", bank,
                     stalled[0], stalled[1]));
  endtask

  // +test=ring_reset
  task automatic test_ring_reset();
    logic [39:0] old_limit;
    logic [39:0] new_limit;
    int taken;

    default_config();
    bring_up();
    choose_hot_groups();
    log_mode = LOG_RANDOM;
    log_ready_percent = 80;
    gap_percent[0] = 20;
    gap_percent[1] = 20;
    push_random(1500);
    repeat (300) @(posedge clk);

    // frames on every ring_clk cycle across the reset
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: queue_read(REG_ID);
        1: ring_pending.push_back(make_frame(1'b0, 1'b0, 6'(1 + random_below(63)), 8'(random64()),
                                             32'(random64())));
        2: ring_pending.push_back(make_frame(1'(random64()), 1'b1, 6'(random64()), 8'(random64()),
                                             32'(random64())));
        default: queue_read(REG_COAL_TICK);
      endcase
    end
    fork
      ring_flush();
    join_none
    repeat (10) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    $display("ring reset at %t", $realtime);
    repeat (5) @(posedge ring_clk);
    #4.1;
    ring_rst_n = 1'b1;
    wait (!ring_busy && ring_tx.size() == 0);
    @(posedge ring_clk);
    wait (!ring_busy);
    taken = ring_result.size();
    $display("%0d of 40 frames came back", taken);
    if (taken == 0 || taken >= 40)
      fail($sformatf("%0d of 40 frames came back across a ring reset", taken));

    // registers back at reset values while the core keeps its copy
    for (int i = 0; i < 8'h28; i++)
      queue_read(8'(i));
    ring_flush();
    program_config();
    wait_streams_empty(40000);
    drain();
    check_counters(1'b0);

    // a ring reset during a commit may or may not let the new limit reach the core
    push_random(1000);
    repeat (200) @(posedge clk);
    old_limit = config_win_limit[0];
    new_limit = old_limit + 40'h1000;
    queue_write(8'h12, new_limit[31:0]);
    queue_write(REG_CFG_COMMIT, 32'd1);
    ring_flush();
    repeat (40) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    $display("ring reset during a commit at %t", $realtime);
    repeat (4) @(posedge ring_clk);
    #3.3;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    config_win_limit[0] = new_limit;
    program_config();
    wait_streams_empty(40000);
    drain();
    check_counters(1'b0);
  endtask

  // +test=windows
  localparam int CASE_ROWS = 16384;
  logic [87:0] case_windows [4];
  logic [79:0] case_writes [CASE_ROWS];
  logic [51:0] case_pages [CASE_ROWS];

  function automatic bit case_file_exists(string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // one case from tests/cases, checked against its exact page set
  task automatic run_case(string name);
    string prefix;
    write_t write;
    logic [51:0] key;
    int expected;
    int extra;
    int writes;

    prefix = {"tests/cases/", name};
    if (!case_file_exists({prefix, ".win.hex"}) || !case_file_exists({prefix, ".rec.hex"}) ||
        !case_file_exists({prefix, ".exp.hex"})) begin
      fail($sformatf("case %s is missing a file", name));
      return;
    end
    for (int i = 0; i < CASE_ROWS; i++) begin
      case_writes[i] = '1;
      case_pages[i] = '1;
    end
    $readmemh({prefix, ".win.hex"}, case_windows);
    $readmemh({prefix, ".rec.hex"}, case_writes);
    $readmemh({prefix, ".exp.hex"}, case_pages);

    for (int i = 0; i < 4; i++) begin
      config_win_enable[i] = case_windows[i][80];
      config_win_base[i] = case_windows[i][79:40];
      config_win_limit[i] = case_windows[i][39:0];
      queue_window(i);
    end
    ring_flush();
    commit_config();
    logged.delete();

    writes = 0;
    for (int i = 0; i < CASE_ROWS && case_writes[i] != '1; i++) begin
      if (case_writes[i][79:76] > 4'd1)
        fail($sformatf("case %s: record %0d names stream %0d", name, i, case_writes[i][79:76]));
      write.domain = case_writes[i][75:64];
      write.len = case_writes[i][63:52];
      write.addr = case_writes[i][51:0];
      stream_queue[case_writes[i][76]].push_back(write);
      writes++;
    end
    wait_streams_empty(40000);
    drain();

    expected = 0;
    for (int i = 0; i < CASE_ROWS && case_pages[i] != '1; i++) begin
      expected++;
      if (!logged.exists(case_pages[i]))
        fail($sformatf("case %s: page %h of domain %0d not logged", name, case_pages[i][39:0],
                       case_pages[i][51:40]));
      else
        logged.delete(case_pages[i]);
    end
    extra = logged.num();
    if (extra != 0 && logged.first(key))
      fail($sformatf("case %s: %0d pages logged beyond the expected set, first page %h of domain %0d", name,
                     extra, key[39:0], key[51:40]));
    $display("case %s: %0d records, %0d pages expected", name, writes, expected);
  endtask

  task automatic test_windows();
    string names [$];

    names = '{"window_edges", "window_disabled", "window_overlap", "page_cross", "group_cross", "untracked",
             "two_domains", "long_run", "address_wrap", "set_pressure", "group_gaps"};
    default_config();
    bring_up();
    log_mode = LOG_RANDOM;
    log_ready_percent = 70;
    foreach (names[i])
      run_case(names[i]);
    check_counters(1'b0);
  endtask

  // +test=registers
  task automatic check_reads(int first, int count, string what);
    if (ring_result.size() != count) begin
      fail($sformatf("%s: %0d of %0d reads returned", what, ring_result.size(), count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (register_is_counter(8'(first + i)) && ring_result[i][31:0] != '0)
        fail($sformatf("%s: counter %h reads %0d with no traffic", what, first + i, ring_result[i][31:0]));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;

    // reset values, before anything is programmed
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    repeat (3) @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    release_core_reset();
    wait_ready();
    for (int i = 0; i < 256; i++)
      queue_read(8'(i));
    ring_flush();
    check_reads(0, 256, "reset values");

    // all ones, all zeros and two random patterns everywhere, read back
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int i = 0; i < 256; i++) begin
        case (pattern)
          0: value = 32'hFFFF_FFFF;
          1: value = 32'h0000_0000;
          default: value = 32'(random64());
        endcase
        queue_write(8'(i), value);
      end
      for (int i = 0; i < 256; i++)
        queue_read(8'(i));
      ring_flush();
      if (ring_result.size() == 512) begin
        for (int i = 0; i < 256; i++)
          void'(ring_result.pop_front());
      end
      check_reads(0, 256, $sformatf("pattern %0d", pattern));
    end

    // a write and a read of one register back to back, among frames for other nodes
    for (int i = 0; i < 24; i++) begin
      value = 32'(random64());
      queue_write(8'h10 + 8'(i % 23), value);
      queue_read(8'h10 + 8'(i % 23));
      ring_pending.push_back(make_frame(1'(random64()), 1'b0, 6'(1 + random_below(63)), 8'(random64()),
                                        32'(random64())));
      ring_pending.push_back(make_frame(1'(random64()), 1'b1, 6'(random64()), 8'(random64()),
                                        32'(random64())));
    end
    ring_flush();
    if (ring_result.size() != 96)
      fail($sformatf("%0d of 96 mixed frames came back", ring_result.size()));

    // a ring size above 20 acts as 20, and base bits below the size are ignored
    default_config();
    config_ring_base = 46'h3FFF_FFFF_FFFF;
    config_ring_size = 5'd31;
    queue_write(REG_RING_CONS, 32'd0);
    ring_flush();
    program_config();

    // a register written again while a commit is in flight goes with that commit or with the next
    queue_write(8'h12, 32'h0000_1000);
    queue_write(REG_CFG_COMMIT, 32'd1);
    ring_flush();
    queue_write(8'h12, config_win_limit[0][31:0]);
    ring_flush();
    commit_config();
    choose_hot_groups();
    log_mode = LOG_RANDOM;
    log_ready_percent = 60;
    push_random(500);
    wait_streams_empty(20000);
    drain();
    check_counters(1'b0);
  endtask

  // +test=cases
  // records offered on each port from one edge on, one a cycle, with hoff_req first sampled lag edges after
  // that edge
  task automatic drain_against_records(write_t coherent [$], write_t dma [$], int lag);
    longint accepted_before [2];
    longint started;
    longint first_edge;
    longint request_edge;
    longint last_edge;
    longint counted;
    int planned;
    int expected;
    int waited;
    bit reported;

    wait_streams_empty(2000);
    waited = 0;
    do begin
      @(posedge clk);
      #(clk_period * INPUT_DELAY);
      waited++;
      if (waited > 2000) begin
        fail("write ports not ready 2000 cycles after the previous drain");
        finish_bench();
      end
    end while (port_ready != 2'b11);

    accepted_before[0] = records_accepted[0];
    accepted_before[1] = records_accepted[1];
    foreach (coherent[i])
      stream_queue[0].push_back(coherent[i]);
    foreach (dma[i])
      stream_queue[1].push_back(dma[i]);
    started = cycle;
    first_edge = cycle + 2;
    request_edge = first_edge + longint'(lag);
    last_edge = first_edge + longint'((coherent.size() > dma.size()) ? coherent.size() : dma.size()) - 1;
    if (last_edge < request_edge)
      last_edge = request_edge;

    // each port takes one record an edge up to the edge that samples hoff_req, and none after it
    reported = 1'b0;
    while (cycle < last_edge) begin
      if (cycle + 1 == request_edge)
        hoff_req = 1'b1;
      @(posedge clk);
      #(clk_period * INPUT_DELAY);
      counted = ((cycle < request_edge) ? cycle : request_edge) - first_edge + 1;
      for (int stream = 0; stream < 2; stream++) begin
        planned = (stream == 0) ? coherent.size() : dma.size();
        expected = (counted < 0) ? 0 : (counted > longint'(planned)) ? planned : int'(counted);
        if (!reported && records_accepted[stream] - accepted_before[stream] != longint'(expected)) begin
          fail($sformatf("write port %0d took %0d records by cycle %0d, expected %0d (hoff_req sampled at cycle %0d)",
                         stream, records_accepted[stream] - accepted_before[stream], cycle, expected, request_edge));
          reported = 1'b1;
        end
      end
    end
    if (drain_start != request_edge)
      fail($sformatf("drain seen to start at cycle %0d, hoff_req driven for cycle %0d", drain_start, request_edge));
    drain_complete(started);
  endtask

  // one page in each of count groups, 256 groups apart, on the port of the group's bank
  function automatic void push_spread_groups(logic [36:0] first, int count);
    logic [36:0] group;

    for (int i = 0; i < count; i++) begin
      group = first + 37'(i << 8);
      stream_queue[group_bank(group)].push_back(line_write(12'd4, group, 3, 0));
    end
  endfunction

  task automatic set_ring(int size, logic [20:0] consumer);
    config_ring_size = 5'(size);
    queue_write(REG_RING_CONS, {11'd0, consumer});
    queue_write(REG_RING_SIZE, 32'(size));
    ring_flush();
    commit_config();
  endtask

  // RING_CONS moves on by one line whenever the block has waited on a full ring for quiet cycles, until hoff_ack
  task automatic release_lines(int quiet, int limit);
    longint lines;
    int idle;
    int waited;

    lines = lines_accepted;
    idle = 0;
    waited = 0;
    while (hoff_ack !== 1'b1) begin
      @(posedge clk);
      waited++;
      idle = (lines_accepted == lines) ? idle + 1 : 0;
      lines = lines_accepted;
      if (idle >= quiet && producer_pointer - cons_model >= 21'(1 << ring_size_model)) begin
        ring_write(REG_RING_CONS, {11'd0, cons_model + 21'd1});
        idle = 0;
      end
      if (waited > limit) begin
        fail($sformatf("no hoff_ack %0d cycles after hoff_req with the ring freed line by line (%0d lines accepted)",
                       limit, lines_accepted));
        finish_bench();
      end
    end
  endtask

  // every line since the snapshot is full except the marker's, which comes last
  function automatic void check_drain_lines(longint lines, longint ranges);
    longint sent;
    longint records;

    sent = lines_accepted - lines;
    records = records_logged - ranges;
    if (sent != (records + 8) / 8 || longint'(marker_place) != records % 8)
      fail($sformatf("%0d range records went out in %0d lines, the marker in slot %0d", records, sent, marker_place));
  endfunction

  // both ports write one page in the same cycle
  task automatic same_page_step();
    write_t coherent [$];
    write_t dma [$];
    logic [36:0] group;

    for (int lag = 0; lag < 3; lag++) begin
      for (int bank = 0; bank < 2; bank++) begin
        group = group_with_hash(37'h0_0002_4000 + 37'((2 * lag + bank) << 8), {7'(5 + lag), 1'(bank)});
        coherent = '{make_write(12'd4, {group, 3'd5}, 12'h000, 12'd63)};
        dma = '{make_write(12'd4, {group, 3'd5}, 12'h040, 12'd63)};
        drain_against_records(coherent, dma, lag);
      end
    end
  endtask

  // groups of set 127 in each bank, the last set that the drain sweep visits
  task automatic last_set_step();
    write_t coherent [$];
    write_t dma [$];
    write_t last [2];
    int index;

    index = 0;
    for (int lag = 1; lag < 4; lag++) begin
      for (int order = 0; order < 3; order++) begin
        last[0] = line_write(12'd4, group_with_hash(37'h0_0002_5000 + 37'(index << 8), 8'hFF), 2, 0);
        last[1] = line_write(12'd4, group_with_hash(37'h0_0002_5800 + 37'(index << 8), 8'hFE), 6, 0);
        index++;
        case (order)
          0: begin
            coherent = '{last[0], last[1]};
            dma = '{};
          end
          1: begin
            coherent = '{last[1], last[0]};
            dma = '{};
          end
          default: begin
            coherent = '{last[0]};
            dma = '{last[1]};
          end
        endcase
        drain_against_records(coherent, dma, lag);
      end
    end
  endtask

  // a record accepted at the edge that samples hoff_req, with the ports offering more through the drain
  task automatic same_edge_step();
    write_t coherent [$];
    write_t dma [$];
    logic [36:0] group;

    group = 37'h0_0002_5F00;
    coherent = '{line_write(12'd4, group, 0, 0)};
    dma = '{};
    drain_against_records(coherent, dma, 0);
    coherent = '{};
    dma = '{line_write(12'd4, group + 37'd2, 1, 0)};
    drain_against_records(coherent, dma, 0);
    coherent.delete();
    dma.delete();
    for (int i = 0; i < 4; i++) begin
      coherent.push_back(line_write(12'd4, group + 37'(4 + i), i, 0));
      dma.push_back(line_write(12'd4, group + 37'(12 + i), i, 1));
    end
    drain_against_records(coherent, dma, 0);
  endtask

  // every line waits 100 cycles for log_ready, the marker's line too
  task automatic slow_host_step();
    longint started;

    log_delay = 100;
    for (int pass = 0; pass < 2; pass++) begin
      push_spread_groups(37'h0_0002_6000 + 37'(pass << 12), (pass == 0) ? 5 : 12);
      wait_streams_empty(2000);
      log_mode = LOG_DELAYED;
      started = cycle;
      drain_request();
      drain_complete(started);
      log_mode = LOG_ALWAYS;
    end
  endtask

  // a ring of one line with RING_CONS held, moved on one line at a time during the drain
  task automatic one_line_ring_step();
    longint lines;
    longint ranges;
    longint started;

    set_ring(0, producer_pointer);
    watch_ring_room = 1'b1;
    lines = lines_accepted;
    ranges = records_logged;
    push_spread_groups(37'h0_0002_8000, 17);
    wait_streams_empty(2000);
    started = cycle;
    drain_request();
    release_lines(300, 20000);
    drain_complete(started);
    check_drain_lines(lines, ranges);
    watch_ring_room = 1'b0;
  endtask

  // hoff_req while two full lines wait behind a ring of one line, with fast aging so that they form first. The
  // epoch is 32 cycles because with 16 or less the age wraps within the sweep's 128-cycle pass, and a way that
  // the sweep always meets at the same age can stay young until the drain
  task automatic waiting_lines_step();
    logic [31:0] closed;
    longint lines;
    longint ranges;
    longint started;
    longint confirmed;
    int polls;

    queue_write(REG_COAL_TICK, 32'd4);
    queue_write(REG_EPOCH, 32'h0000_0105);
    ring_flush();
    commit_config();
    set_ring(0, producer_pointer);
    watch_ring_room = 1'b1;
    lines = lines_accepted;
    ranges = records_logged;
    push_spread_groups(37'h0_0002_9000, 27);
    wait_streams_empty(2000);

    // line 0 fills the ring, and CNT_RANGES shows two more full lines behind it
    polls = 0;
    do begin
      repeat (20) @(posedge ring_clk);
      ring_read(REG_CNT_RANGES, closed);
      polls++;
    end while ((longint'(closed) < records_logged + 16 || lines_accepted != lines + 1) && polls < 40);
    if (polls >= 40)
      fail($sformatf("CNT_RANGES %0d with %0d range records logged in %0d lines, expected two full lines waiting",
                     closed, records_logged, lines_accepted - lines));
    confirmed = cycle;

    started = cycle;
    drain_request();
    repeat (300) @(posedge clk);
    full_cycles += cycle - confirmed;
    release_lines(300, 20000);
    drain_complete(started);
    check_drain_lines(lines, ranges);
    watch_ring_room = 1'b0;
    queue_write(REG_COAL_TICK, 32'd256);
    queue_write(REG_EPOCH, 32'h0000_020A);
    ring_flush();
    commit_config();
  endtask

  // forty groups over five sets of each bank while the host ring is full, freed only after hoff_req
  task automatic full_ring_banks_step();
    logic [6:0] sets [5];
    logic [36:0] group;
    longint lines;
    longint ranges;
    longint started;

    sets = '{7'h00, 7'h2A, 7'h55, 7'h7E, 7'h7F};
    set_ring(3, producer_pointer - 21'd8);
    watch_ring_room = 1'b1;
    lines = lines_accepted;
    ranges = records_logged;
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < 20; i++) begin
        group = group_with_hash(37'h0_0002_A000 + 37'(i << 8) + 37'(bank << 13), {sets[i % 5], 1'(bank)});
        stream_queue[bank].push_back(line_write(12'd4, group, i % 8, 0));
      end
    end
    wait_streams_empty(2000);

    started = cycle;
    drain_request();
    repeat (500) @(posedge clk);
    if (hoff_ack || lines_accepted != lines)
      fail($sformatf("%0d lines accepted and hoff_ack %b with the host ring full", lines_accepted - lines, hoff_ack));
    ring_write(REG_RING_CONS, {11'd0, producer_pointer});
    drain_complete(started);
    check_drain_lines(lines, ranges);
    watch_ring_room = 1'b0;
  endtask

  // a drain at every offset into a burst of writes
  task automatic test_cases();
    logic [36:0] group;
    longint lines_before;

    default_config();
    bring_up();
    log_mode = LOG_ALWAYS;
    group = 37'h0_0002_2000;
    for (int offset = 0; offset < 12; offset++) begin
      for (int i = 0; i < 40; i++) begin
        stream_queue[0].push_back(line_write(12'd4, group, i % 8, i));
        stream_queue[1].push_back(line_write(12'd4, group + 37'd1, i % 8, i));
      end
      repeat (offset) @(posedge clk);
      drain();
      group = group + 37'd2;
    end
    wait_streams_empty(20000);

    // records whose first page is untracked or ends a group, so that their last event comes a cycle late
    for (int offset = 0; offset < 12; offset++) begin
      for (int i = 0; i < 16; i++) begin
        stream_queue[0].push_back(make_write(12'd4, {group + 37'(i), 3'd7}, 12'hFC0, 12'd127));
        stream_queue[1].push_back(make_write(12'(5 + i % 2), 40'h00_000F_FFFF, 12'hFC0, 12'd127));
      end
      repeat (offset) @(posedge clk);
      drain();
      group = group + 37'd16;
    end
    wait_streams_empty(20000);
    drain();
    $display("%0d records accepted at the edge that sampled hoff_req", accepted_at_drain_start);

    // with nothing held, one line of a marker and seven pads
    lines_before = lines_accepted;
    drain();
    if (lines_accepted != lines_before + 1 || marker_place != 0)
      fail($sformatf("an empty drain sent %0d lines with the marker in slot %0d", lines_accepted - lines_before,
                     marker_place));
    check_counters(1'b0);

    // cases from the protocol models
    same_page_step();
    last_set_step();
    same_edge_step();
    slow_host_step();
    one_line_ring_step();
    waiting_lines_step();
    full_ring_banks_step();
    set_ring(20, producer_pointer);
    wait_streams_empty(20000);
    drain();
    check_counters(1'b1);
  endtask

  // +test=ring_reprogram
  // every record writes a page of its own, so that each page is judged by the windows of one moment
  localparam logic [39:0] UNIQUE_BASE [5] = '{40'h00_0010_0000, 40'h00_0018_0000, 40'h00_0020_0000,
                                              40'h7F_FFFF_0000, 40'h00_0030_0000};
  longint unique_count [5];
  bit feeding = 1'b0;

  function automatic write_t unique_write();
    int region;
    logic [39:0] page;

    region = random_below(5);
    page = UNIQUE_BASE[region] + 40'(unique_count[region]);
    unique_count[region]++;
    return make_write(12'(1 + random_below(3)), page, {6'(random_below(64)), 6'd0}, 12'd63);
  endfunction

  task automatic feed_unique(int depth);
    while (feeding) begin
      for (int stream = 0; stream < 2; stream++) begin
        while (stream_queue[stream].size() < depth)
          stream_queue[stream].push_back(unique_write());
      end
      @(posedge clk);
    end
  endtask

  task automatic test_ring_reprogram();
    logic [47:0] words [$];
    logic [47:0] lost;

    // old window 0 and the new one overlap, with a region tracked only before and one only after
    default_config();
    config_win_enable[3] = 1'b0;
    bring_up();
    log_mode = LOG_ALWAYS;
    for (int i = 0; i < 5; i++)
      unique_count[i] = 0;
    feeding = 1'b1;
    fork
      feed_unique(8);
    join_none
    repeat (1000) @(posedge clk);

    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    $display("ring reset at %t with %0d records accepted", $realtime, records_accepted[0] + records_accepted[1]);
    repeat (5) @(posedge ring_clk);
    #4.1;
    ring_rst_n = 1'b1;

    // the frame sampled at the second ring_clk edge after release is lost and the one at the third is taken
    config_win_base[0] = 40'h00_0018_0000;
    config_win_limit[0] = 40'h00_0027_FFFF;
    queue_config();
    words = ring_pending;
    ring_pending.delete();
    lost = make_frame(1'b1, 1'b0, 6'd0, 8'h12, 32'hDEAD_BEEF);
    if (ring_busy)
      fail("ring master busy at the end of the ring reset");
    ring_busy = 1'b1;
    ring_rx.delete();
    ring_tx.push_back(lost);
    ring_tx.push_back(words[0]);
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    if (ring_rx.size() != 1 || ring_rx[0] != {words[0][47], 1'b1, words[0][45:0]})
      fail($sformatf("%0d frames came back from the two sent at the second and third edges after ring reset",
                     ring_rx.size()));
    ring_rx.delete();
    ring_busy = 1'b0;

    // one word a frame while the records keep coming, then the commit
    for (int i = 1; i < words.size(); i++) begin
      ring_pending.push_back(words[i]);
      ring_flush();
    end
    $display("new configuration written at %t, committing", $realtime);
    commit_config();
    $display("commit landed at %t", $realtime);

    repeat (1500) @(posedge clk);
    feeding = 1'b0;
    wait_streams_empty(20000);
    drain();
    check_counters(1'b0);
  endtask

  // +test=core_reset_cons
  task automatic wait_first_line(logic [20:0] number, int limit);
    logic [45:0] mask;
    logic [51:6] expected;
    int waited;

    waited = 0;
    while (lines_accepted == 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no line accepted %0d cycles after the ring was started at line %0d", limit, number));
        return;
      end
    end
    mask = (46'd1 << ring_size_model) - 46'd1;
    expected = (ring_base_model & ~mask) | (46'(number) & mask);
    if (first_line_address != expected)
      fail($sformatf("first line went to %h, expected slot %0d at %h", first_line_address, number, expected));
    else
      $display("first line went to slot %0d of the ring", number & 21'(mask));
  endtask

  task automatic test_core_reset_cons();
    logic [20:0] copied;

    // a ring of 1,024 lines, started at line 2,900 and read by the host as it goes
    default_config();
    config_ring_size = 5'd10;
    bring_up(21'd2900);
    log_mode = LOG_RANDOM;
    log_ready_percent = 80;
    consumer_enable = 1'b1;
    fresh_group[0] = 37'h0_0002_0000;
    fresh_group[1] = 37'h0_0002_8000;
    push_new_groups(3000, 3);
    wait_first_line(21'd2900, 3000);

    // the host stops reading, so that lines wait in the ring when the core is reset
    repeat (1500) @(posedge clk);
    consumer_enable = 1'b0;
    repeat (300) @(posedge clk);
    copied = ring_registers[REG_RING_CONS][20:0];
    $display("core reset with producer %0d and consumer %0d", producer_pointer, copied);
    if (producer_pointer == copied)
      fail("no line waited in the ring at the core reset");
    assert_core_reset(0.35);
    repeat (20) @(posedge clk);
    release_core_reset();
    wait_ready();
    wait_first_line(copied, 3000);
    consumer_enable = 1'b1;
    wait_streams_empty(40000);
    drain();
    check_counters(1'b0);

    // the copied pointer three lines short of the wrap of the line numbers
    assert_core_reset(0.6);
    ring_write(REG_RING_CONS, 32'h001F_FFFD);
    release_core_reset();
    wait_ready();
    push_new_groups(400, 3);
    wait_first_line(21'h1F_FFFD, 3000);
    wait_streams_empty(40000);
    drain();
    check_counters(1'b0);
    consumer_enable = 1'b0;
  endtask

  // +test=gap_groups
  // Rounds of 2,560 cycles against epochs of 1,024 put an epoch boundary inside one of any two consecutive
  // phase B windows, whatever the epoch's phase, so that many phase A ways turn aged at once while full-rate
  // traffic holds the sweep off.
  localparam int GAP_GROUPS = 512;
  localparam int GAP_ROUNDS = 6;
  localparam int GAP_WINDOW = 512;
  localparam int GAP_ROUND_RECORDS = 4 * GAP_GROUPS + GAP_GROUPS;

  // groups of each stream in order, with the index of their first record
  logic [36:0] gap_group [2][$];
  int gap_first_record [2][$];
  int gap_accepted_groups [2];
  int gap_set_accepted [2][128];
  int gap_set_left [2][128];
  bit gap_left [logic [36:0]];
  int gap_aged_left [GAP_ROUNDS];
  longint gap_window_records [GAP_ROUNDS];
  bit gap_monitor_done;

  function automatic void gap_push(int stream, logic [11:0] domain, logic [36:0] group, int page, int records);
    gap_group[stream].push_back(group);
    gap_first_record[stream].push_back(stream_queue[stream].size());
    for (int i = 0; i < records; i++)
      stream_queue[stream].push_back(line_write(domain, group, page + 2 * i, random_below(64)));
  endfunction

  // A group that leaves the filter before four newer groups of its set have even been accepted cannot have
  // been a victim, so it left because it had aged.
  function automatic void gap_group_left(logic [36:0] group, int round);
    logic [7:0] hash;
    int bank;
    int set;

    if (gap_left.exists(group))
      return;
    gap_left[group] = 1'b1;
    hash = group_hash(group);
    bank = int'(hash[0]);
    set = int'(hash[7:1]);
    gap_set_left[bank][set]++;
    if (gap_set_left[bank][set] > gap_set_accepted[bank][set] - 4)
      gap_aged_left[round]++;
  endfunction

  // sampled at the falling edge, after the scoreboard has taken the rising edge
  task automatic gap_monitor();
    logic [63:0] record;
    logic [7:0] hash;
    logic [39:0] page;
    longint total;
    longint previous_total;
    longint window_base;
    longint window_end;
    int round;
    int round_start;

    round = 0;
    window_end = -1;
    previous_total = 0;
    while (!gap_monitor_done) begin
      @(negedge clk);
      total = records_accepted[0] + records_accepted[1];

      // groups accepted
      for (int stream = 0; stream < 2; stream++) begin
        while (gap_accepted_groups[stream] < gap_group[stream].size() &&
               gap_first_record[stream][gap_accepted_groups[stream]] < records_accepted[stream]) begin
          hash = group_hash(gap_group[stream][gap_accepted_groups[stream]]);
          gap_set_accepted[stream][hash[7:1]]++;
          gap_accepted_groups[stream]++;
        end
      end

      // groups named in the log, up to the end of the last window
      while (round < GAP_ROUNDS && captured.size() > 0) begin
        record = captured.pop_front();
        if (record[63:62] == 2'b11) begin
          gap_group_left(record[39:3], round);
        end else begin
          for (int i = 0; i <= int'(record[49:40]); i++) begin
            page = record[39:0] + 40'(i);
            gap_group_left(page[39:3], round);
          end
        end
      end

      // phase B windows, from the first phase B record of the coherent port
      round_start = round * GAP_ROUND_RECORDS;
      if (round < GAP_ROUNDS && window_end < 0 && records_accepted[0] > round_start + 4 * GAP_GROUPS) begin
        window_base = previous_total;
        window_end = cycle + GAP_WINDOW - 1;
      end
      if (window_end >= 0 && cycle == window_end) begin
        gap_window_records[round] = total - window_base;
        window_end = -1;
        round++;
      end
      previous_total = total;
    end
  endtask

  task automatic test_gap_groups();
    logic [36:0] group [2];
    longint counted_records;
    longint figure;

    default_config();
    for (int i = 0; i < 4; i++)
      config_win_enable[i] = 1'b0;
    config_win_enable[0] = 1'b1;
    config_win_base[0] = '0;
    config_win_limit[0] = '1;
    bring_up();
    log_mode = LOG_ALWAYS;

    // every round: pages 0, 2, 4 and 6 of new groups, then one page of a new group on every record
    group[0] = 37'h0_0002_0000;
    group[1] = 37'h0_0002_0000;
    for (int stream = 0; stream < 2; stream++) begin
      gap_group[stream].delete();
      gap_first_record[stream].delete();
      gap_accepted_groups[stream] = 0;
      for (int set = 0; set < 128; set++) begin
        gap_set_accepted[stream][set] = 0;
        gap_set_left[stream][set] = 0;
      end
    end
    gap_left.delete();
    for (int round = 0; round < GAP_ROUNDS; round++) begin
      gap_aged_left[round] = 0;
      gap_window_records[round] = 0;
      for (int stream = 0; stream < 2; stream++) begin
        for (int i = 0; i < GAP_GROUPS; i++) begin
          group[stream] = next_group_in_bank(group[stream], 1'(stream));
          gap_push(stream, 12'd7, group[stream], 0, 4);
        end
        for (int i = 0; i < GAP_GROUPS; i++) begin
          group[stream] = next_group_in_bank(group[stream], 1'(stream));
          gap_push(stream, 12'd1, group[stream], random_below(8), 1);
        end
      end
    end

    captured.delete();
    capture_records = 1'b1;
    gap_monitor_done = 1'b0;
    fork
      gap_monitor();
    join_none
    wait_streams_empty(4 * GAP_ROUNDS * GAP_ROUND_RECORDS);
    repeat (GAP_WINDOW) @(posedge clk);

    counted_records = 0;
    for (int round = 0; round < GAP_ROUNDS; round++) begin
      $display("gap round %0d: %0d records in the %0d cycles of phase B, %0d groups left the filter aged", round,
               gap_window_records[round], GAP_WINDOW, gap_aged_left[round]);
      counted_records += gap_window_records[round];
      if (round > 0 && gap_aged_left[round] == 0)
        fail($sformatf("no group left the filter by aging in round %0d", round));
    end
    figure = counted_records * 1000 / (GAP_ROUNDS * GAP_WINDOW);
    $display("FIGURE gap_records_per_kcycle %0d", figure);
    if (figure < 2000)
      fail($sformatf("%0d records accepted in %0d cycles of groups with gaps, below 2,000 per 1,000 cycles",
                     counted_records, GAP_ROUNDS * GAP_WINDOW));

    gap_monitor_done = 1'b1;
    capture_records = 1'b0;
    captured.delete();
    drain();
    $display("%0d group records among %0d records", group_records, records_logged);
    if (group_records != longint'(2 * GAP_GROUPS * GAP_ROUNDS))
      fail($sformatf("%0d group records for %0d groups with gaps", group_records, 2 * GAP_GROUPS * GAP_ROUNDS));
    check_counters(1'b0);
  endtask

  // +test=sweep_stall
  // The age phase cycles through 64 groups a port, more than a coalescer half holds, so every record misses the
  // coalescer and hits in the filter, and the sweep gets no slot while sets 64 to 127 age. In the window after it
  // every k-th record hits in the coalescer and leaves the bank an idle slot, in which the sweep meets aged ways.
  localparam int STALL_ROUNDS = 8;
  localparam int STALL_SPACING [STALL_ROUNDS] = '{2, 4, 8, 16, 18, 20, 24, 64};
  localparam int STALL_AGE_RECORDS = 3300;
  localparam int STALL_WINDOW = 256;
  localparam int STALL_FILL_WAYS = 4;

  int stall_first_record [STALL_ROUNDS];
  longint stall_window_records [STALL_ROUNDS];
  bit stall_monitor_done;

  function automatic logic [36:0] stall_fill_group(int way, int set, bit bank);
    return group_with_hash(37'h0_0004_0000 + 37'(way << 8), {7'(set), bank});
  endfunction

  // windows of each port from its first record of the round's new groups, sampled at the falling edge
  task automatic stall_monitor();
    longint window_end [2];
    int round [2];

    for (int stream = 0; stream < 2; stream++) begin
      window_end[stream] = -1;
      round[stream] = 0;
    end
    while (round[0] < STALL_ROUNDS || round[1] < STALL_ROUNDS) begin
      @(negedge clk);
      for (int stream = 0; stream < 2; stream++) begin
        if (round[stream] < STALL_ROUNDS && window_end[stream] < 0 &&
            records_accepted[stream] > longint'(stall_first_record[round[stream]]))
          window_end[stream] = cycle + STALL_WINDOW - 1;
        if (window_end[stream] >= 0 && cycle == window_end[stream]) begin
          stall_window_records[round[stream]] += records_accepted[stream]
                                                 - longint'(stall_first_record[round[stream]]);
          window_end[stream] = -1;
          round[stream]++;
        end
      end
    end
    stall_monitor_done = 1'b1;
  endtask

  task automatic test_sweep_stall();
    logic [36:0] group;
    bit reuse;
    int opened;
    int spacing;

    default_config();
    for (int i = 0; i < 4; i++)
      config_win_enable[i] = 1'b0;
    config_win_enable[0] = 1'b1;
    config_win_base[0] = '0;
    config_win_limit[0] = '1;
    bring_up();
    log_mode = LOG_ALWAYS;

    // fill, with the groups of the age phase first so that none of them is still in the coalescer
    for (int stream = 0; stream < 2; stream++) begin
      for (int way = 0; way < STALL_FILL_WAYS; way++) begin
        for (int set = 0; set < 128; set++)
          stream_queue[stream].push_back(line_write(12'd3, stall_fill_group(way, set, 1'(stream)), 0, 0));
      end
    end

    opened = 0;
    for (int round = 0; round < STALL_ROUNDS; round++) begin
      spacing = STALL_SPACING[round];

      // age
      for (int stream = 0; stream < 2; stream++) begin
        for (int i = 0; i < STALL_AGE_RECORDS; i++)
          stream_queue[stream].push_back(line_write(12'd3, stall_fill_group(0, i % 64, 1'(stream)), (i / 64) % 8,
                                                    i % 64));
      end

      // measure
      stall_first_record[round] = stream_queue[0].size();
      stall_window_records[round] = 0;
      for (int i = 0; i < STALL_WINDOW; i++) begin
        reuse = (i + 1) % spacing == 0;
        if (!reuse)
          opened++;
        for (int stream = 0; stream < 2; stream++) begin
          group = group_with_hash(37'h0_0100_0000 + 37'(opened << 8), {7'(opened % 128), 1'(stream)});
          stream_queue[stream].push_back(line_write(12'd3, group, reuse ? 5 : 2, i % 64));
        end
      end
    end

    stall_monitor_done = 1'b0;
    fork
      stall_monitor();
    join_none
    wait_streams_empty(4 * stream_queue[0].size());
    wait (stall_monitor_done);

    for (int round = 0; round < STALL_ROUNDS; round++) begin
      $display("sweep_stall k %0d: %0d records accepted in %0d cycles", STALL_SPACING[round],
               stall_window_records[round], STALL_WINDOW);
      if (stall_window_records[round] < longint'(2 * STALL_WINDOW))
        fail($sformatf("%0d records accepted in the %0d-cycle window with one idle filter slot in %0d, below %0d",
                       stall_window_records[round], STALL_WINDOW, STALL_SPACING[round], 2 * STALL_WINDOW));
    end

    drain();
    check_counters(1'b0);
  endtask

  // +test=window_edge
  task automatic test_window_edge();
    logic [51:0] expected [$];
    logic [51:0] key;
    logic [11:0] domain;
    int found;

    default_config();
    config_win_base[0] = 40'h00_0000_1000;
    config_win_limit[0] = 40'h00_0000_1FFB;
    config_win_base[1] = 40'h00_0000_3003;
    config_win_limit[1] = 40'h00_0000_3FFF;
    config_win_enable[3] = 1'b0;
    bring_up();
    log_mode = LOG_ALWAYS;
    logged.delete();

    for (int stream = 0; stream < 2; stream++) begin
      domain = 12'(10 + stream);

      // pages 0xFFF and 0x1000, the second the first of a window and of a group
      stream_queue[stream].push_back(make_write(domain, 40'h0FFF, 12'hF80, 12'd255));
      stream_queue[stream].push_back(make_write(domain, 40'h0FFF, 12'h040, 12'd4095));
      expected.push_back({domain, 40'h1000});

      // the last page of a window in the middle of a group, then an untracked one
      stream_queue[stream].push_back(make_write(domain, 40'h1FFB, 12'hF80, 12'd255));
      expected.push_back({domain, 40'h1FFB});

      // the last page of a window at page 7 of its group
      stream_queue[stream].push_back(make_write(domain, 40'h3FFF, 12'hF80, 12'd255));
      expected.push_back({domain, 40'h3FFF});

      // an untracked page, then the first of a window in the middle of a group
      stream_queue[stream].push_back(make_write(domain, 40'h3002, 12'hFC0, 12'd127));
      expected.push_back({domain, 40'h3003});

      // both pages tracked across a group boundary
      stream_queue[stream].push_back(make_write(domain, 40'h3007, 12'hFC0, 12'd127));
      expected.push_back({domain, 40'h3007});
      expected.push_back({domain, 40'h3008});

      // nothing tracked on either side of the first window
      stream_queue[stream].push_back(make_write(domain, 40'h0FFE, 12'h000, 12'd4095));
      stream_queue[stream].push_back(make_write(domain, 40'h1FFC, 12'h800, 12'd2047));
    end
    wait_streams_empty(2000);
    drain();

    found = 0;
    foreach (expected[i]) begin
      if (!logged.exists(expected[i])) begin
        fail($sformatf("page %h of domain %0d not logged", expected[i][39:0], expected[i][51:40]));
      end else begin
        logged.delete(expected[i]);
        found++;
      end
    end
    if (logged.first(key))
      fail($sformatf("%0d pages logged beyond the expected set, first page %h of domain %0d", logged.num(), key[39:0],
                     key[51:40]));
    $display("%0d of %0d expected pages logged", found, expected.size());
    check_counters(1'b0);
  endtask

  // +test=drain_reset
  // the full copy is 24 handshakes, each with two crossings through a two-flop synchronizer into the ring
  // domain, so it takes at least 96 ring_clk cycles. The check allows 72 of them
  localparam int COPY_MIN_CYCLES = 720;

  task automatic test_drain_reset();
    logic [20:0] copied;
    logic [45:0] mask;
    logic [51:6] expected;
    longint released;

    // a ring of 4,096 lines, with low base bits that must be ignored
    default_config();
    config_ring_base = 46'h2A5C_3B40_7ABC;
    config_ring_size = 5'd12;
    bring_up(21'h0_4321);
    consumer_enable = 1'b1;
    log_mode = LOG_ALWAYS;
    fresh_group[0] = 37'h0_0002_0000;
    fresh_group[1] = 37'h0_0002_8000;
    push_new_groups(600, 3);
    wait_streams_empty(20000);
    drain();

    // a drain that waits on log_ready when the core reset comes
    log_mode = LOG_LOW;
    push_new_groups(300, 3);
    repeat (200) @(posedge clk);
    drain_request();
    repeat (300) @(posedge clk);
    if (hoff_ack)
      fail("hoff_ack rose while log_ready was held low");
    consumer_enable = 1'b0;
    repeat (20) @(posedge ring_clk);
    assert_core_reset(0.3);
    $display("core reset with hoff_req high at %t", $realtime);

    // the host moves its consumer pointer while the core is in reset, and the copy brings the new one
    copied = 21'h1_2345;
    ring_write(REG_RING_CONS, {11'd0, copied});
    log_mode = LOG_ALWAYS;
    release_core_reset();
    released = cycle;
    drain_wait_ack(5000);
    #(clk_period * INPUT_DELAY);
    $display("hoff_ack %0d cycles after core reset release, pointer %0d", cycle - released, hoff_prod_ptr);
    if (cycle - released < COPY_MIN_CYCLES)
      fail($sformatf("hoff_ack %0d cycles after core reset release, before the configuration copy could land",
                     cycle - released));
    if (lines_accepted != 1)
      fail($sformatf("the drain after the reset sent %0d lines, expected the marker's alone", lines_accepted));
    mask = (46'd1 << 12) - 46'd1;
    expected = (config_ring_base & ~mask) | (46'(copied) & mask);
    if (first_line_address != expected)
      fail($sformatf("marker line went to %h, expected %h", first_line_address, expected));
    if (hoff_prod_ptr != copied + 21'd1)
      fail($sformatf("hoff_prod_ptr %0d after the reset, expected %0d", hoff_prod_ptr, copied + 21'd1));
    drain_release(1000);

    consumer_enable = 1'b1;
    wait_streams_empty(40000);
    drain();
    check_counters(1'b0);
    consumer_enable = 1'b0;
  endtask

  // records collected since capture_records was set, against those expected, in any order
  function automatic void compare_records(logic [63:0] expected [$], string name);
    int found;
    int missing;

    missing = 0;
    foreach (expected[i]) begin
      found = -1;
      foreach (captured[k]) begin
        if (found < 0 && captured[k] == expected[i])
          found = k;
      end
      if (found < 0) begin
        if (missing == 0)
          fail($sformatf("%s: expected record %h (domain %0d, %0d pages from %h) not logged", name, expected[i],
                         expected[i][61:50], int'(expected[i][49:40]) + 1, expected[i][39:0]));
        missing++;
      end else begin
        captured.delete(found);
      end
    end
    if (missing > 1)
      fail($sformatf("%s: %0d of %0d expected records not logged", name, missing, expected.size()));
    foreach (captured[k])
      fail($sformatf("%s: unexpected record %h (domain %0d, count field %0d, base %h)", name, captured[k],
                     captured[k][61:50], captured[k][49:40], captured[k][39:0]));
    $display("%s: %0d records as expected", name, expected.size() - missing);
    captured.delete();
  endfunction

  // +test=run_chain
  typedef struct packed {
    logic [11:0] domain;
    logic [36:0] group;
    logic [7:0] bitmap;
  } swept_t;

  swept_t sweep_groups [$];

  function automatic void add_swept(logic [11:0] domain, logic [36:0] group, int first, int last);
    swept_t entry;

    entry.domain = domain;
    entry.group = group;
    entry.bitmap = 8'((16'd1 << (last + 1)) - (16'd1 << first));
    sweep_groups.push_back(entry);
  endfunction

  // the pending range as the run builder keeps it, fed one run at a time
  function automatic void merge_runs(swept_t runs [$], ref logic [63:0] records [$]);
    bit open;
    logic [11:0] domain;
    logic [39:0] base;
    logic [39:0] last;
    logic [39:0] run_base;
    int pages;
    int first;
    int stop;

    open = 1'b0;
    foreach (runs[i]) begin
      first = -1;
      for (int p = 0; p < 8; p++) begin
        if (runs[i].bitmap[p]) begin
          if (first < 0)
            first = p;
          stop = p;
        end
      end
      run_base = {runs[i].group, 3'(first)};
      if (open && runs[i].domain == domain && last != '1 && run_base == last + 40'd1 &&
          pages + stop - first + 1 <= 1024) begin
        pages += stop - first + 1;
        last = {runs[i].group, 3'(stop)};
        if (pages == 1024) begin
          records.push_back({2'b01, domain, 10'(pages - 1), base});
          open = 1'b0;
        end
      end else begin
        if (open)
          records.push_back({2'b01, domain, 10'(pages - 1), base});
        open = 1'b1;
        domain = runs[i].domain;
        base = run_base;
        last = {runs[i].group, 3'(stop)};
        pages = stop - first + 1;
      end
    end
    if (open)
      records.push_back({2'b01, domain, 10'(pages - 1), base});
  endfunction

  // the groups wait in the coalescer and the filter until a drain, whose sweep meets them set by set, bank 0
  // before bank 1, with both banks in step
  task automatic sweep_drain_step(string name);
    swept_t ordered [$];
    logic [63:0] expected [$];
    int place;

    foreach (sweep_groups[i]) begin
      place = 0;
      while (place < ordered.size() && group_hash(ordered[place].group) < group_hash(sweep_groups[i].group))
        place++;
      if (place < ordered.size() && group_hash(ordered[place].group) == group_hash(sweep_groups[i].group))
        fail($sformatf("%s: groups %h and %h share a set and bank", name, ordered[place].group,
                       sweep_groups[i].group));
      ordered.insert(place, sweep_groups[i]);
    end
    sweep_groups.delete();

    foreach (ordered[i]) begin
      for (int p = 0; p < 8; p++) begin
        if (ordered[i].bitmap[p])
          stream_queue[group_bank(ordered[i].group)].push_back(line_write(ordered[i].domain, ordered[i].group, p,
                                                                         random_below(64)));
      end
    end
    wait_streams_empty(5000);
    repeat (50) @(posedge clk);

    captured.delete();
    capture_records = 1'b1;
    drain();
    capture_records = 1'b0;
    merge_runs(ordered, expected);
    compare_records(expected, name);
  endtask

  function automatic logic [36:0] own_hash_group(int index);
    return 37'h0_0101_0000 + 37'(index);
  endfunction

  task automatic test_run_chain();
    default_config();
    config_win_enable[2] = 1'b1;
    config_coal_tick = 16'd0;
    config_epoch_log2 = 5'd31;
    config_age_limit = 3'd7;
    config_run_idle = 16'd1000;
    bring_up();
    log_mode = LOG_ALWAYS;

    // bank 0 then bank 1 in one cycle, across carries out of group bits 0, 15 and 31 and up to the top page.
    // Every set holds one group in each bank, so both banks sweep in step
    add_swept(12'd3, 37'h00_FFFF_FFFF, 0, 7);
    add_swept(12'd3, 37'h01_0000_0000, 0, 0);
    add_swept(12'd3, 37'h00_0002_FFFF, 5, 7);
    add_swept(12'd3, 37'h00_0003_0000, 0, 1);
    add_swept(12'd3, 37'h00_0400_0800, 2, 7);
    add_swept(12'd3, 37'h00_0400_0801, 0, 4);
    add_swept(12'd3, 37'h1F_FFFF_FFFE, 4, 7);
    add_swept(12'd3, 37'h1F_FFFF_FFFF, 0, 7);

    // pairs in one cycle that must stay apart: two domains, a page between, and groups 2^32 + 1 apart
    add_swept(12'd3, 37'h00_0400_1800, 7, 7);
    add_swept(12'd4, 37'h00_0400_1801, 0, 2);
    add_swept(12'd3, 37'h00_0400_2800, 6, 6);
    add_swept(12'd3, 37'h00_0400_2801, 0, 2);
    add_swept(12'd3, 37'h00_0400_3800, 5, 7);
    add_swept(12'd3, 37'h00_0400_3801, 1, 3);
    add_swept(12'd3, 37'h00_7FFF_FFFF, 7, 7);
    add_swept(12'd3, 37'h01_8000_0000, 0, 0);
    sweep_drain_step("chains at carries");

    // a run of bank 1 extended by one of bank 0 from a later set, each pair alone in its drain because an
    // eviction in one bank alone can put the two banks a cycle apart. Carries out of group bits 3, 7, 32
    // and 35, the last from page 2^39 - 1 to page 2^39
    add_swept(12'd3, 37'h00_0000_002F, 3, 7);
    add_swept(12'd3, 37'h00_0000_0030, 0, 0);
    sweep_drain_step("carry out of group bit 3");
    add_swept(12'd3, 37'h00_0000_7E7F, 4, 7);
    add_swept(12'd3, 37'h00_0000_7E80, 0, 2);
    sweep_drain_step("carry out of group bit 7");
    add_swept(12'd3, 37'h05_FFFF_FFFF, 7, 7);
    add_swept(12'd3, 37'h06_0000_0000, 0, 7);
    sweep_drain_step("carry out of group bit 32");
    add_swept(12'd3, 37'h0F_FFFF_FFFF, 6, 7);
    add_swept(12'd3, 37'h10_0000_0000, 0, 3);
    sweep_drain_step("carry out of group bit 35");

    // groups 0x1010000 to 0x10100FF hash to their own low byte, so each set holds a pair that chains. The
    // first range reaches 1,020 pages with bank 0's run, and bank 1's run of the same cycle would pass 1,024
    add_swept(12'd5, own_hash_group(1), 4, 7);
    for (int i = 2; i < 130; i++)
      add_swept(12'd5, own_hash_group(i), 0, 7);
    sweep_drain_step("1,024 pages at bank 1");

    // here bank 0's run would pass 1,024 pages, and bank 1's run chains onto it in the same cycle
    add_swept(12'd5, own_hash_group(0), 3, 7);
    for (int i = 1; i < 130; i++)
      add_swept(12'd5, own_hash_group(i), 0, 7);
    sweep_drain_step("1,024 pages at bank 0");
    check_counters(1'b0);
  endtask

  // +test=run_idle
  // eight single pages, none next to another, age out of the coalescer and the filter on a quiet block. Seven
  // ranges close as the next run arrives and the last only by the time-out, which must send the full line with
  // no drain. Its record cannot reach the line before RUN_IDLE cycles after the last write
  localparam int IDLE_SLACK = 1500;

  task automatic idle_close_step(int run_idle, logic [36:0] start);
    logic [63:0] expected [$];
    logic [36:0] group;
    longint lines;
    longint ranges;
    longint written_at;
    int waited;

    write_register_settled(REG_RUN_IDLE, 32'(run_idle));
    lines = lines_accepted;
    ranges = records_logged;
    captured.delete();
    capture_records = 1'b1;
    for (int i = 0; i < 8; i++) begin
      group = start + 37'(i * 16);
      stream_queue[group_bank(group)].push_back(line_write(12'd6, group, 3, i));
      expected.push_back({2'b01, 12'd6, 10'd0, group, 3'd3});
    end
    wait_streams_empty(2000);
    written_at = last_accept;

    waited = 0;
    while (lines_accepted == lines && waited < run_idle + IDLE_SLACK) begin
      @(posedge clk);
      waited++;
    end
    capture_records = 1'b0;
    if (lines_accepted != lines + 1) begin
      fail($sformatf("RUN_IDLE %0d: %0d lines accepted within %0d cycles of the last write, expected one", run_idle,
                     lines_accepted - lines, cycle - written_at));
    end else begin
      $display("RUN_IDLE %0d: line accepted %0d cycles after the last write", run_idle, cycle - written_at);
      if (cycle - written_at <= longint'(run_idle))
        fail($sformatf("RUN_IDLE %0d: line accepted %0d cycles after the last write, before the time-out",
                       run_idle, cycle - written_at));
    end
    if (drain_running)
      fail("a drain ran during the idle time-out");
    compare_records(expected, $sformatf("RUN_IDLE %0d", run_idle));

    // the shadow of CNT_RANGES counts the eight ranges before any drain
    check_counters(1'b0);
    if (counter_value[5] != 32'(ranges + 8))
      fail($sformatf("CNT_RANGES %0d after the idle close, expected %0d", counter_value[5], ranges + 8));
  endtask

  // RUN_IDLE is lowered below the cycles that a pending range has already waited, and the range must close
  // once the new value has landed, without a drain
  task automatic idle_lowered_step(logic [36:0] start);
    logic [63:0] expected [$];
    logic [36:0] group;
    longint lines;
    longint committed;
    int waited;

    write_register_settled(REG_RUN_IDLE, 32'd60000);
    lines = lines_accepted;
    captured.delete();
    capture_records = 1'b1;
    for (int i = 0; i < 8; i++) begin
      group = start + 37'(i * 16);
      stream_queue[group_bank(group)].push_back(line_write(12'd6, group, 5, i));
      expected.push_back({2'b01, 12'd6, 10'd0, group, 3'd5});
    end
    wait_streams_empty(2000);
    repeat (3000) @(posedge clk);
    if (lines_accepted != lines)
      fail($sformatf("RUN_IDLE 60000: %0d lines accepted within 3,000 cycles of the last write", lines_accepted - lines));

    committed = cycle;
    write_register_settled(REG_RUN_IDLE, 32'd100);
    waited = 0;
    while (lines_accepted == lines && waited < IDLE_SLACK) begin
      @(posedge clk);
      waited++;
    end
    capture_records = 1'b0;
    if (lines_accepted != lines + 1)
      fail($sformatf("RUN_IDLE lowered to 100 under a range pending for 3,000 cycles: %0d lines accepted within %0d cycles of the write",
                     lines_accepted - lines, cycle - committed));
    else
      $display("RUN_IDLE lowered: line accepted by %0d cycles after the write", cycle - committed);
    compare_records(expected, "RUN_IDLE lowered");
  endtask

  // the top page is pending when page 0 of the same domain arrives, and the range must not wrap onto it
  task automatic top_page_step();
    logic [63:0] expected [$];

    write_register_settled(REG_RUN_IDLE, 32'd60000);
    captured.delete();
    capture_records = 1'b1;
    stream_queue[group_bank(37'h1F_FFFF_FFFF)].push_back(make_write(12'd6, 40'hFF_FFFF_FFFF, 12'hFC0, 12'd63));
    wait_streams_empty(2000);
    repeat (1500) @(posedge clk);
    stream_queue[group_bank(37'h0)].push_back(make_write(12'd6, 40'h00_0000_0000, 12'h000, 12'd63));
    wait_streams_empty(2000);
    repeat (1500) @(posedge clk);
    drain();
    capture_records = 1'b0;
    expected.push_back({2'b01, 12'd6, 10'd0, 40'hFF_FFFF_FFFF});
    expected.push_back({2'b01, 12'd6, 10'd0, 40'h00_0000_0000});
    compare_records(expected, "top page then page 0");
  endtask

  task automatic test_run_idle();
    default_config();
    config_win_enable[2] = 1'b1;
    config_coal_tick = 16'd8;
    config_epoch_log2 = 5'd5;
    config_age_limit = 3'd1;
    bring_up();
    log_mode = LOG_ALWAYS;

    idle_close_step(1000, 37'h0_0005_0000);
    idle_close_step(40, 37'h0_0005_1000);
    idle_lowered_step(37'h0_0005_2000);
    top_page_step();
    check_counters(1'b0);
  endtask

  // +test=bank_stall
  // staging fills with log_ready low while only bank 0 has evictions, so the run builder holds bank 0's run
  // with nothing from bank 1. Bank 1's first evictions then arrive during the stall
  // An update evicts only its victim and full-rate traffic keeps the sweep away, so bank 0 keeps 512 groups in
  // its ways and 12 in its coalescer half before the first one leaves. Staging and the output line take about
  // 1,050 records after that, and the remaining groups keep the port busy while it stalls.
  localparam int BANK_STALL_GROUPS = 2400;

  task automatic test_bank_stall();
    longint accepted;
    int run;
    int waited;

    default_config();
    config_coal_tick = 16'd4;
    config_epoch_log2 = 5'd2;
    config_age_limit = 3'd1;
    bring_up();
    log_mode = LOG_LOW;

    fresh_group[0] = 37'h0_0002_0000;
    for (int i = 0; i < BANK_STALL_GROUPS; i++) begin
      fresh_group[0] = next_group_in_bank(fresh_group[0], 1'b0);
      stream_queue[0].push_back(line_write(12'(1 + i % 3), fresh_group[0], random_below(8), random_below(64)));
    end
    run = 0;
    waited = 0;
    while (run < 64 && waited < 20000) begin
      @(posedge clk);
      waited++;
      run = (port_valid[0] && !port_ready[0]) ? run + 1 : 0;
    end
    accepted = records_accepted[0];
    $display("coherent port stalled at %t after %0d records", $realtime, accepted);
    if (run < 64 || accepted < 128 * 8)
      fail($sformatf("coherent port took %0d records with log_ready low and stalled for %0d cycles", accepted, run));

    fresh_group[1] = 37'h0_0002_8000;
    for (int i = 0; i < 300; i++) begin
      fresh_group[1] = next_group_in_bank(fresh_group[1], 1'b1);
      stream_queue[1].push_back(line_write(12'(1 + i % 3), fresh_group[1], random_below(8), random_below(64)));
    end
    repeat (600) @(posedge clk);
    if (records_accepted[1] == 0)
      fail("DMA port took nothing during the stall");

    log_mode = LOG_ALWAYS;
    wait_streams_empty(20000);
    drain();
    check_counters(1'b0);
  endtask

  // +test=log_bursts
  // staging fills with log_ready low under full-rate traffic of new groups, then drains while log_ready follows
  // a pattern and records keep arriving, so that the output register loads in consecutive cycles as staging
  // empties and lines complete behind it. Each round ends with a drain at a random distance from the last record
  localparam string BURST_PATTERNS [8] = '{"110", "101", "1", "1101", "10", "1110", "11011", "100"};

  task automatic burst_round(int round, int fill_cycles);
    longint started;

    push_new_groups(300 + random_below(500), 3);
    log_mode = LOG_LOW;
    repeat (fill_cycles) @(posedge clk);

    set_log_pattern(BURST_PATTERNS[round % 8]);
    log_mode = LOG_PATTERN;
    wait_streams_empty(20000);
    repeat (random_below(40)) @(posedge clk);
    started = cycle;
    drain_request();
    drain_complete(started);
  endtask

  task automatic test_log_bursts();
    default_config();
    config_coal_tick = 16'd4;
    config_epoch_log2 = 5'd2;
    config_age_limit = 3'd1;
    bring_up();
    fresh_group[0] = 37'h0_0002_0000;
    fresh_group[1] = 37'h0_0002_8000;

    // a ring of 2^20 lines is never full, so CNT_FULL_CYCLES stays 0
    for (int round = 0; round < 12; round++) begin
      gap_percent[0] = (round % 3) * 5;
      gap_percent[1] = (round % 3) * 5;
      burst_round(round, 100 + random_below(600));
    end
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    check_counters(1'b0);

    // a ring of 16 lines that the host frees as it reads, so that lines also wait on a full ring
    set_ring(4, producer_pointer);
    watch_ring_room = 1'b1;
    consumer_enable = 1'b1;
    for (int round = 0; round < 4; round++)
      burst_round(round, 100 + random_below(400));
    consumer_enable = 1'b0;
    watch_ring_room = 1'b0;
    log_mode = LOG_ALWAYS;
    check_counters(1'b1);
  endtask

  // +test=drain_full_ring
  // hoff_req on a full host ring with staging backed up behind it, and a host that learns how far to read from
  // CNT_LINES alone. Lines that can wait behind the ring at the request are 128 in staging, one in the output
  // register, and the lines that the drain flushes. Those hold one record at most from each of the 1,024 filter
  // ways, 32 coalescer entries, 56 places in the filter FIFOs and two events for each of ten records in the
  // ingress stages, with the pending range, a partial line and the marker
  localparam int FULL_DRAIN_RECORDS = 1024 + 32 + 56 + 20 + 1 + 7 + 1;
  localparam int FULL_DRAIN_LINES = 128 + 1 + (FULL_DRAIN_RECORDS + 7) / 8;

  // each time the ring is full the host frees all of it within 136 ring_clk cycles (100 for the shadow of
  // CNT_LINES, a poll of 16, a read and a write of 6 each, 8 for RING_CONS to land), and a ring of lines is
  // accepted before it is full again
  localparam int FULL_DRAIN_ROUND = 136;
  localparam int FULL_DRAIN_HOLD = 300;
  localparam logic [20:0] FULL_DRAIN_START = 21'h1F_FFE8;

  // the drain's own steps add a cycle a record, the sweep of 128 sets and four cycles a line through staging
  function automatic int full_drain_limit(int size);
    int rounds;

    rounds = (FULL_DRAIN_LINES + (1 << size) - 1) / (1 << size) + 1;
    return FULL_DRAIN_HOLD + rounds * FULL_DRAIN_ROUND * int'(RING_PERIOD / clk_period) + FULL_DRAIN_RECORDS + 128 +
           4 * FULL_DRAIN_LINES;
  endfunction

  // with hoff_req still high no line moves, so CNT_LINES settles on the marker's line
  task automatic shown_handoff_step(string name);
    logic [31:0] count;
    int waited;

    repeat (100) @(posedge ring_clk);
    ring_read(REG_CNT_LINES, count);
    if (shown_start + 21'(count) != hoff_prod_ptr)
      fail($sformatf("%s: c0 + CNT_LINES is line %0d after hoff_ack, hoff_prod_ptr %0d", name,
                     shown_start + 21'(count), hoff_prod_ptr));

    waited = 0;
    while (shown_consumer != hoff_prod_ptr && waited < 4 * shown_poll) begin
      @(posedge ring_clk);
      waited++;
    end
    if (shown_consumer != hoff_prod_ptr)
      fail($sformatf("%s: the host stopped at line %0d, short of hoff_prod_ptr %0d", name, shown_consumer,
                     hoff_prod_ptr));
    else if (!shown_marker_found)
      fail($sformatf("%s: no marker in the lines that the host read up to hoff_prod_ptr %0d", name, hoff_prod_ptr));
    else if (shown_marker_line != hoff_prod_ptr - 21'd1 || shown_marker_base != {19'd0, hoff_prod_ptr})
      fail($sformatf("%s: marker with base %0d in line %0d, hoff_prod_ptr %0d", name, shown_marker_base,
                     shown_marker_line, hoff_prod_ptr));
  endtask

  task automatic test_drain_full_ring();
    logic [31:0] count;
    longint lines;
    int limit;

    default_config();
    config_ring_size = 5'd5;
    config_coal_tick = 16'd4;
    config_epoch_log2 = 5'd2;
    config_age_limit = 3'd1;
    bring_up(FULL_DRAIN_START);
    log_mode = LOG_ALWAYS;
    watch_ring_room = 1'b1;

    // the host that counts accepted lines stays off, and RING_CONS moves only on what CNT_LINES shows
    consumer_enable = 1'b0;
    shown_start = FULL_DRAIN_START;
    shown_consumer = FULL_DRAIN_START;
    shown_reads = 0;
    shown_most_behind = 0;
    host_memory.delete();
    host_unread.delete();

    // the ring fills from 24 lines short of the wrap of the line numbers, and staging backs up behind it
    fresh_group[0] = 37'h0_0002_0000;
    fresh_group[1] = 37'h0_0002_8000;
    push_new_groups(1600, 3);
    wait_ports_stalled(64, 20000);
    check_ring_full(64);
    repeat (100) @(posedge ring_clk);
    ring_read(REG_CNT_LINES, count);
    if (count != 32'd1 << config_ring_size)
      fail($sformatf("write ports stalled on a full ring of %0d lines with CNT_LINES %0d", 1 << config_ring_size,
                     count));
    $display("ports stalled at %t with CNT_LINES %0d and %0d records accepted", $realtime, count,
             records_accepted[0] + records_accepted[1]);

    // the drain waits on the full ring until the host reads it
    shown_marker_found = 1'b0;
    lines = lines_accepted;
    drain_request();
    repeat (FULL_DRAIN_HOLD) @(posedge clk);
    if (hoff_ack || lines_accepted != lines)
      fail($sformatf("%0d lines accepted and hoff_ack %b with the host ring full", lines_accepted - lines, hoff_ack));
    full_cycles += FULL_DRAIN_HOLD;

    shown_host_enable = 1'b1;
    fork
      shown_host();
    join_none
    limit = full_drain_limit(int'(config_ring_size));
    while (hoff_ack !== 1'b1) begin
      @(posedge clk);
      if (cycle - drain_start > longint'(limit)) begin
        fail($sformatf("no hoff_ack %0d cycles after hoff_req with the host reading CNT_LINES (c0 + CNT_LINES last read as line %0d, host read up to line %0d, %0d lines accepted, log_valid %b)",
                       limit, shown_producer, shown_consumer, lines_accepted, log_valid));
        finish_bench();
      end
    end
    $display("drain on a full ring acknowledged %0d cycles after hoff_req (limit %0d), pointer %0d, %0d reads of CNT_LINES",
             cycle - drain_start, limit, hoff_prod_ptr, shown_reads);
    shown_handoff_step("drain on a full ring");
    drain_release(1000);

    // the records held at the ports, then a drain with the ring read the same way
    wait_streams_empty(60000);
    shown_marker_found = 1'b0;
    drain_request();
    drain_wait_ack(limit);
    shown_handoff_step("drain after the backlog");
    drain_release(1000);
    shown_host_enable = 1'b0;
    wait (!shown_host_busy);
    $display("CNT_LINES read %0d times, at most %0d lines behind those accepted", shown_reads, shown_most_behind);

    watch_ring_room = 1'b0;
    check_counters(1'b1);
  endtask
