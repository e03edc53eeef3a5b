  // write-record drivers
  write_t stream_queue [2][$];
  int gap_percent [2] = '{0, 0};
  int withdraw_percent [2] = '{0, 0};
  longint first_ready [2] = '{0, 0};
  longint first_accept [2] = '{0, 0};

  task automatic driver_step(int stream);
    bit ready;
    bit accepted;

    ready = port_ready[stream];
    accepted = port_valid[stream] && ready;
    if (ready && rst_n) begin
      if (ingress_blocked)
        fail($sformatf("write port %0d ready %0d cycles after hoff_req was first sampled high",
                       stream, cycle - drain_start));
      if (core_edges <= 128)
        fail($sformatf("write port %0d ready %0d cycles after core reset release, during bank initialization",
                       stream, core_edges));
      if (first_ready[stream] == 0)
        first_ready[stream] = cycle;
    end
    if (accepted && rst_n) begin
      accept_record(stream, port_write[stream]);
      if (first_accept[stream] == 0)
        first_accept[stream] = cycle;
    end

    // valid may fall before acceptance, and the record is offered again later
    if (port_valid[stream] && !accepted && chance(withdraw_percent[stream])) begin
      stream_queue[stream].push_front(port_write[stream]);
      next_port_valid[stream] = 1'b0;
      next_port_write[stream] = 76'(random64()) ^ (76'(random64()) << 40);
    end else if (!port_valid[stream] || accepted) begin
      if (stream_queue[stream].size() > 0 && !chance(gap_percent[stream])) begin
        next_port_valid[stream] = 1'b1;
        next_port_write[stream] = stream_queue[stream].pop_front();
      end else begin
        next_port_valid[stream] = 1'b0;
        next_port_write[stream] = 76'(random64()) ^ (76'(random64()) << 40);
      end
    end
  endtask

  // log channel host
  log_mode_t log_mode = LOG_ALWAYS;
  int log_ready_percent = 100;
  int log_delay = 100;
  int log_waited = 0;
  bit log_waiting = 1'b0;
  logic [51:6] held_addr = '0;
  logic [511:0] held_data = '0;
  bit log_pattern [$];
  int log_pattern_step = 0;

  // host memory behind the log channel, by line address, and the lines in it that the host has not read
  logic [511:0] host_memory [logic [51:6]];
  bit host_unread [logic [51:6]];

  // log_ready repeats the bits of a pattern such as "110", first character first
  function automatic void set_log_pattern(string bits);
    log_pattern.delete();
    for (int i = 0; i < bits.len(); i++)
      log_pattern.push_back(bits[i] == "1");
    log_pattern_step = 0;
  endfunction

  task automatic log_step();
    bit transfer;

    if (!rst_n) begin
      log_waiting = 1'b0;
      log_waited = 0;
    end else begin
      if (watch_ring_room && log_valid && producer_pointer - cons_model >= 21'(1 << ring_size_model))
        fail($sformatf("log_valid for line %0d with the host ring full (consumer %0d, %0d lines)", lines_accepted,
                       cons_model, 1 << ring_size_model));
      if (log_waiting) begin
        if (!log_valid)
          fail("log_valid fell before the line was accepted");
        else if (log_addr != held_addr || log_data != held_data)
          fail("log_addr or log_data changed while log_valid waited for log_ready");
      end
      transfer = log_valid && log_ready;
      if (transfer) begin
        process_line(log_addr, log_data);
        host_memory[log_addr] = log_data;
        host_unread[log_addr] = 1'b1;
      end
      log_waiting = log_valid && !log_ready;
      log_waited = log_waiting ? log_waited + 1 : 0;
      held_addr = log_addr;
      held_data = log_data;
    end

    case (log_mode)
      LOG_ALWAYS: next_log_ready = 1'b1;
      LOG_RANDOM: next_log_ready = chance(log_ready_percent);
      LOG_AFTER_VALID: next_log_ready = log_valid && !log_ready;
      LOG_DELAYED: next_log_ready = log_valid && log_waited >= log_delay;
      LOG_PATTERN: begin
        next_log_ready = log_pattern[log_pattern_step % log_pattern.size()];
        log_pattern_step++;
      end
      default: next_log_ready = 1'b0;
    endcase
  endtask

  // host that reads the ring from the register ring alone. It takes the lines below c0 + CNT_LINES from host
  // memory and moves RING_CONS past them, c0 being the consumer pointer that the copy after the core reset brought
  bit shown_host_enable = 1'b0;
  bit shown_host_busy = 1'b0;
  int shown_poll = 16;
  logic [20:0] shown_start = '0;
  logic [20:0] shown_consumer = '0;
  logic [20:0] shown_producer = '0;
  bit shown_marker_found = 1'b0;
  logic [20:0] shown_marker_line = '0;
  logic [39:0] shown_marker_base = '0;
  longint shown_reads = 0;
  longint shown_most_behind = 0;

  function automatic logic [51:6] host_line_address(logic [20:0] line);
    logic [45:0] mask;

    mask = (46'd1 << ((config_ring_size > 5'd20) ? 20 : int'(config_ring_size))) - 46'd1;
    return (config_ring_base & ~mask) | (46'(line) & mask);
  endfunction

  task automatic take_shown_lines();
    logic [31:0] count;
    logic [20:0] room;
    logic [20:0] last_written;
    logic [51:6] address;
    logic [511:0] data;
    longint accepted;
    bit reported;

    ring_read(REG_CNT_LINES, count);
    shown_reads++;

    // the shadow may lag the lines accepted, never lead them
    accepted = lines_at_read;
    if (longint'(count) > accepted)
      fail($sformatf("CNT_LINES read %0d with %0d lines accepted, so c0 + CNT_LINES runs ahead of the producer pointer",
                     count, accepted));
    else if (accepted - longint'(count) > shown_most_behind)
      shown_most_behind = accepted - longint'(count);

    shown_producer = shown_start + 21'(count);
    room = 21'(1) << ((config_ring_size > 5'd20) ? 20 : int'(config_ring_size));
    if (shown_producer - shown_consumer > room) begin
      fail($sformatf("c0 + CNT_LINES is line %0d, %0d lines past RING_CONS %0d on a ring of %0d lines", shown_producer,
                     shown_producer - shown_consumer, shown_consumer, room));
      return;
    end

    last_written = shown_consumer;
    reported = 1'b0;
    while (shown_consumer != shown_producer) begin
      address = host_line_address(shown_consumer);
      if (!host_unread.exists(address) || !host_unread[address]) begin
        if (!reported)
          fail($sformatf("line %0d, below c0 + CNT_LINES = %0d, is not in host memory at %h", shown_consumer,
                         shown_producer, address));
        reported = 1'b1;
      end else begin
        data = host_memory[address];
        host_unread[address] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          if (data[64*k+62 +: 2] == 2'b10) begin
            shown_marker_found = 1'b1;
            shown_marker_line = shown_consumer;
            shown_marker_base = data[64*k +: 40];
          end
        end
      end
      shown_consumer++;
    end
    if (shown_consumer != last_written)
      ring_write(REG_RING_CONS, {11'd0, shown_consumer});
  endtask

  task automatic shown_host();
    shown_host_busy = 1'b1;
    while (shown_host_enable) begin
      if (consumer_enable)
        fail("the host that counts accepted lines is on as well, and two hosts move RING_CONS");
      take_shown_lines();
      repeat (shown_poll) @(posedge ring_clk);
    end
    shown_host_busy = 1'b0;
  endtask

  // address helpers
  function automatic logic [7:0] group_hash(logic [36:0] group);
    return group[7:0] ^ group[15:8] ^ group[23:16] ^ group[31:24] ^ {3'b000, group[36:32]};
  endfunction

  function automatic bit group_bank(logic [36:0] group);
    logic [7:0] hash;

    hash = group_hash(group);
    return hash[0];
  endfunction

  function automatic logic [36:0] group_with_hash(logic [36:0] upper, logic [7:0] hash);
    logic [36:0] group;

    group = upper;
    group[7:0] = hash ^ group[15:8] ^ group[23:16] ^ group[31:24] ^ {3'b000, group[36:32]};
    return group;
  endfunction

  function automatic logic [36:0] next_group_in_bank(logic [36:0] group, bit bank);
    logic [36:0] next;

    next = group + 37'd1;
    while (group_bank(next) != bank)
      next = next + 37'd1;
    return next;
  endfunction

  function automatic write_t make_write(logic [11:0] domain, logic [39:0] page, logic [11:0] offset,
                                       logic [11:0] len);
    write_t write;

    write.domain = domain;
    write.len = len;
    write.addr = {page, offset};
    return write;
  endfunction

  function automatic write_t line_write(logic [11:0] domain, logic [36:0] group, int page_in_group,
                                       int line);
    return make_write(domain, {group, 3'(page_in_group)}, {6'(line), 6'd0}, 12'd63);
  endfunction

  function automatic logic [11:0] random_len();
    int pick;

    pick = random_below(100);
    if (pick < 55)
      return 12'd63;
    if (pick < 70)
      return 12'd4095;
    return 12'(random_below(4096));
  endfunction

  function automatic logic [11:0] random_offset();
    if (chance(70))
      return {6'(random_below(64)), 6'd0};
    return 12'(random_below(4096));
  endfunction

  // random traffic
  logic [36:0] hot_group [16];

  function automatic void choose_hot_groups();
    for (int i = 0; i < 16; i++) begin
      if (i < 4)
        hot_group[i] = group_with_hash(37'h0_0002_0400 + 37'(i << 8), 8'h36);
      else
        hot_group[i] = 37'h0_0002_0000 + 37'(random_below(32768));
    end
  endfunction

  function automatic write_t random_write();
    logic [11:0] domain;
    logic [39:0] page;
    int pick;

    domain = 12'(1 + random_below(3));
    pick = random_below(100);
    if (pick < 45) begin
      page = {hot_group[random_below(16)], 3'(random_below(8))};
      return make_write(domain, page, random_offset(), random_len());
    end
    if (pick < 62) begin
      page = 40'h00_0010_0000 + 40'(random_below(1 << 20));
      return make_write(domain, page, random_offset(), random_len());
    end
    if (pick < 70) begin
      page = 40'h7F_FFFF_0000 + 40'(random_below(1 << 16));
      return make_write(domain, page, random_offset(), random_len());
    end
    if (pick < 74) begin
      page = 40'hFF_FFFF_FFF8 + 40'(random_below(8));
      return make_write(domain, page, random_offset(), random_len());
    end
    if (pick < 82) begin
      page = {hot_group[random_below(16)], 3'd7};
      return make_write(domain, page, 12'hF00 + 12'(random_below(256)), 12'd256 + 12'(random_below(3840)));
    end
    if (pick < 90) begin
      case (random_below(4))
        0: page = 40'h00_000F_FFFF;
        1: page = 40'h00_0010_0000;
        2: page = 40'h00_001F_FFFF;
        default: page = 40'h00_0020_0000;
      endcase
      return make_write(domain, page, random_offset(), random_len());
    end
    page = 40'(random64());
    return make_write(domain, page, random_offset(), random_len());
  endfunction

  function automatic void push_random(int records);
    for (int i = 0; i < records; i++) begin
      stream_queue[0].push_back(random_write());
      stream_queue[1].push_back(random_write());
    end
  endfunction

  // every record a new group of its stream's bank
  logic [36:0] fresh_group [2];

  function automatic void push_new_groups(int records, int domains);
    for (int i = 0; i < records; i++) begin
      for (int stream = 0; stream < 2; stream++) begin
        fresh_group[stream] = next_group_in_bank(fresh_group[stream], 1'(stream));
        stream_queue[stream].push_back(line_write(12'(1 + random_below(domains)), fresh_group[stream],
                                                  random_below(8), random_below(64)));
      end
    end
  endfunction

  task automatic wait_streams_empty(int limit);
    int waited;

    waited = 0;
    while (stream_queue[0].size() != 0 || stream_queue[1].size() != 0 || port_valid != 2'b00 ||
           next_port_valid != 2'b00) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("write streams still busy after %0d cycles (%0d and %0d records left)",
                       limit, stream_queue[0].size(), stream_queue[1].size()));
        finish_bench();
      end
    end
  endtask

  // both ports held off for a number of cycles in a row, with no line accepted
  task automatic wait_ports_stalled(int cycles, int limit);
    longint lines;
    int run;
    int waited;

    lines = lines_accepted;
    run = 0;
    waited = 0;
    while (run < cycles) begin
      @(posedge clk);
      waited++;
      if (port_valid == 2'b11 && port_ready == 2'b00 && lines_accepted == lines)
        run++;
      else
        run = 0;
      lines = lines_accepted;
      if (waited > limit) begin
        fail($sformatf("write ports never stalled for %0d cycles", cycles));
        return;
      end
    end
  endtask
