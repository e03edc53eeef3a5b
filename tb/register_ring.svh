  localparam logic [31:0] ID_VALUE = 32'h444C_4F47;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RING_BASE_LO = 8'h20;
  localparam logic [7:0] REG_RING_BASE_HI = 8'h21;
  localparam logic [7:0] REG_RING_SIZE = 8'h22;
  localparam logic [7:0] REG_RING_CONS = 8'h23;
  localparam logic [7:0] REG_COAL_TICK = 8'h24;
  localparam logic [7:0] REG_EPOCH = 8'h25;
  localparam logic [7:0] REG_RUN_IDLE = 8'h26;
  localparam logic [7:0] REG_CFG_COMMIT = 8'h27;
  localparam logic [7:0] REG_CNT_COH_RECORDS = 8'h40;
  localparam logic [7:0] REG_CNT_RANGES = 8'h45;
  localparam logic [7:0] REG_CNT_LINES = 8'h46;
  localparam logic [7:0] REG_CNT_FULL_CYCLES = 8'h47;

  // a commit lands within 184 ring_clk cycles of its write when nothing else waits, and the read that
  // shows it comes a few cycles later
  localparam int COMMIT_LIMIT = 200;

  // register map
  function automatic logic [31:0] register_mask(logic [7:0] address);
    if (address >= 8'h10 && address <= 8'h1F) begin
      case (address[1:0])
        2'd0: return 32'hFFFF_FFFF;
        2'd1: return 32'h8000_00FF;
        2'd2: return 32'hFFFF_FFFF;
        default: return 32'h0000_00FF;
      endcase
    end
    case (address)
      REG_RING_BASE_LO: return 32'hFFFF_FFFF;
      REG_RING_BASE_HI: return 32'h0000_3FFF;
      REG_RING_SIZE: return 32'h0000_001F;
      REG_RING_CONS: return 32'h001F_FFFF;
      REG_COAL_TICK: return 32'h0000_FFFF;
      REG_EPOCH: return 32'h0000_071F;
      REG_RUN_IDLE: return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [7:0] address);
    case (address)
      REG_COAL_TICK: return 32'd256;
      REG_EPOCH: return 32'h0000_020A;
      REG_RUN_IDLE: return 32'd64;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit register_is_counter(logic [7:0] address);
    return address >= REG_CNT_COH_RECORDS && address <= REG_CNT_FULL_CYCLES;
  endfunction

  function automatic logic [47:0] make_frame(bit write, bit done, logic [5:0] hop, logic [7:0] address,
                                            logic [31:0] data);
    return {write, done, hop, address, data};
  endfunction

  // ring-domain registers as the node holds them
  logic [31:0] ring_registers [256];
  longint ring_cycle = 0;
  int ring_edges = 0;
  bit ring_expect_valid = 1'b0;
  bit ring_expect_counter = 1'b0;
  bit ring_expect_commit = 1'b0;
  bit commit_pending = 1'b0;
  longint commit_cycle = 0;
  logic [47:0] ring_expect_data = '0;
  logic [47:0] ring_tx [$];
  logic [47:0] ring_rx [$];
  logic [47:0] ring_pending [$];
  logic [47:0] ring_result [$];
  bit ring_busy = 1'b0;

  // lines accepted on the log channel when the node took the last read, for judging a counter's shadow
  longint lines_at_read = 0;

  function automatic void reset_ring_registers();
    for (int i = 0; i < 256; i++)
      ring_registers[i] = register_reset(8'(i));
    commit_pending = 1'b0;
  endfunction

  // windows and ring as the ring-domain registers hold them, into one view of the core copy
  function automatic void view_from_registers(int view);
    logic [7:0] address;

    for (int i = 0; i < 4; i++) begin
      address = 8'h10 + 8'(4 * i);
      win_enable[view][i] = ring_registers[address + 8'd1][31];
      win_base[view][i] = {ring_registers[address + 8'd1][7:0], ring_registers[address]};
      win_limit[view][i] = {ring_registers[address + 8'd3][7:0], ring_registers[address + 8'd2]};
    end
    if (view == 1) begin
      ring_base_staged = {ring_registers[REG_RING_BASE_HI][13:0], ring_registers[REG_RING_BASE_LO]};
      ring_size_staged = (ring_registers[REG_RING_SIZE] > 32'd20) ? 20 : int'(ring_registers[REG_RING_SIZE]);
    end else begin
      ring_base_model = {ring_registers[REG_RING_BASE_HI][13:0], ring_registers[REG_RING_BASE_LO]};
      ring_size_model = (ring_registers[REG_RING_SIZE] > 32'd20) ? 20 : int'(ring_registers[REG_RING_SIZE]);
    end
  endfunction

  // the commit has landed, so the staged view is the working one
  function automatic void land_commit();
    for (int i = 0; i < 4; i++) begin
      win_enable[0][i] = win_enable[1][i];
      win_base[0][i] = win_base[1][i];
      win_limit[0][i] = win_limit[1][i];
    end
    ring_base_model = ring_base_staged;
    ring_size_model = ring_size_staged;
  endfunction

  // until the full copy after a core reset has landed, the core will take what the ring domain holds
  function automatic void follow_full_copy();
    if (!rst_n || !pointer_from_copy)
      return;
    if (commit_pending)
      commit_cycle = ring_cycle;
    view_from_registers(0);
    view_from_registers(1);
    cons_model = ring_registers[REG_RING_CONS][20:0];
    producer_pointer = cons_model;
    if (port_ready != 2'b00 || log_valid)
      pointer_from_copy = 1'b0;
  endfunction

  // frame taken by the node
  function automatic void node_take(logic [47:0] frame);
    bit write;
    bit done;
    logic [5:0] hop;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] value;

    {write, done, hop, address, data} = frame;
    ring_expect_valid = 1'b1;
    ring_expect_counter = 1'b0;
    ring_expect_commit = 1'b0;
    if (done) begin
      ring_expect_data = frame;
    end else if (hop != 6'd0) begin
      ring_expect_data = make_frame(write, 1'b0, hop - 6'd1, address, data);
    end else if (write) begin
      if (register_mask(address) != '0) begin
        ring_registers[address] = data & register_mask(address);
        if (address == REG_RING_CONS)
          cons_model = data[20:0];
      end

      // the commit sends what the ring domain holds now, and records that take it are judged by either view
      if (address == REG_CFG_COMMIT) begin
        commit_pending = 1'b1;
        commit_cycle = ring_cycle;
        view_from_registers(1);
      end
      ring_expect_data = make_frame(1'b1, 1'b1, hop, address, data);
    end else begin
      if (address == REG_ID)
        value = ID_VALUE;
      else
        value = ring_registers[address];
      ring_expect_counter = register_is_counter(address);
      ring_expect_commit = address == REG_CFG_COMMIT;
      lines_at_read = lines_accepted;
      ring_expect_data = make_frame(1'b0, 1'b1, hop, address, value);
    end
  endfunction

  // CFG_COMMIT reads 1 from a commit until the core has taken it
  function automatic void check_commit_read(logic [47:0] frame);
    if (frame[47:32] != ring_expect_data[47:32] || frame[31:1] != '0 || (frame[0] && !commit_pending))
      fail($sformatf("CFG_COMMIT read returned %h with%s a commit in flight", frame, commit_pending ? "" : "out"));
    if (!frame[0])
      commit_pending = 1'b0;
  endfunction

  // node model, output check and frame driver
  task automatic ring_step();
    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_cycle > 2 && ring_out_valid)
        fail("ring_out_valid during ring reset");
      ring_edges = 0;
      ring_expect_valid = 1'b0;
      reset_ring_registers();
    end else begin
      if (ring_edges < 1000)
        ring_edges++;
      if (ring_out_valid != ring_expect_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b, %0d ring_clk edges after ring reset",
                       ring_out_valid, ring_expect_valid, ring_edges));
      end else if (ring_out_valid) begin
        if (ring_expect_commit)
          check_commit_read(ring_out_data);
        else if (ring_expect_counter ? ring_out_data[47:32] != ring_expect_data[47:32]
                                     : ring_out_data != ring_expect_data)
          fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expect_data));
        ring_rx.push_back(ring_out_data);
      end
      ring_expect_valid = 1'b0;
      if (ring_edges >= 3 && ring_in_valid)
        node_take(ring_in_data);
    end

    if (ring_tx.size() > 0) begin
      next_ring_in_valid = 1'b1;
      next_ring_in_data = ring_tx.pop_front();
    end else begin
      next_ring_in_valid = 1'b0;
      next_ring_in_data = 48'(random64());
    end
  endtask

  // ring master
  task automatic queue_write(logic [7:0] address, logic [31:0] data);
    ring_pending.push_back(make_frame(1'b1, 1'b0, 6'd0, address, data));
  endtask

  task automatic queue_read(logic [7:0] address);
    ring_pending.push_back(make_frame(1'b0, 1'b0, 6'd0, address, 32'(random64())));
  endtask

  // sends the queued frames back to back and keeps what returns in ring_result
  task automatic ring_flush();
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_rx.delete();
    foreach (ring_pending[i])
      ring_tx.push_back(ring_pending[i]);
    ring_pending.delete();
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    ring_result = ring_rx;
    ring_rx.delete();
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    queue_write(address, data);
    ring_flush();
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    queue_read(address);
    ring_flush();
    data = '0;
    if (ring_result.size() != 1)
      fail($sformatf("read of register %h returned %0d frames", address, ring_result.size()));
    else
      data = ring_result[0][31:0];
  endtask

  // a consumer pointer reaches the core within 8 ring_clk cycles when nothing else waits
  task automatic wait_pointer_copy();
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic wait_commit_clear(string what);
    logic [31:0] value;

    do begin
      ring_read(REG_CFG_COMMIT, value);
      if (value[0] && ring_cycle - commit_cycle > COMMIT_LIMIT) begin
        fail($sformatf("CFG_COMMIT still reads 1 %0d ring_clk cycles after %s", ring_cycle - commit_cycle, what));
        return;
      end
    end while (value[0]);
  endtask

  // commit what the ring domain holds and wait until the core works from it
  task automatic commit_config();
    // registers written while an earlier commit is in flight may miss it, so that one ends first
    if (commit_pending)
      wait_commit_clear("an earlier commit");

    queue_write(REG_CFG_COMMIT, 32'd1);
    queue_read(REG_CFG_COMMIT);
    ring_flush();
    if (ring_result.size() != 2)
      fail($sformatf("a commit and its read returned %0d frames", ring_result.size()));
    else if (ring_result[1][0] != 1'b1)
      fail("CFG_COMMIT reads 0 in the ring_clk cycle after the commit");
    wait_commit_clear("the commit");
    land_commit();
  endtask

  // configuration
  logic config_win_enable [4];
  logic [39:0] config_win_base [4];
  logic [39:0] config_win_limit [4];
  logic [45:0] config_ring_base;
  logic [4:0] config_ring_size;
  logic [15:0] config_coal_tick;
  logic [4:0] config_epoch_log2;
  logic [2:0] config_age_limit;
  logic [15:0] config_run_idle;

  task automatic default_config();
    config_win_enable[0] = 1'b1;
    config_win_base[0] = 40'h00_0010_0000;
    config_win_limit[0] = 40'h00_001F_FFFF;
    config_win_enable[1] = 1'b1;
    config_win_base[1] = 40'h7F_FFFF_0000;
    config_win_limit[1] = 40'h7F_FFFF_FFFF;
    config_win_enable[2] = 1'b0;
    config_win_base[2] = 40'h00_0000_0000;
    config_win_limit[2] = 40'hFF_FFFF_FFFF;
    config_win_enable[3] = 1'b1;
    config_win_base[3] = 40'hFF_FFFF_FF00;
    config_win_limit[3] = 40'hFF_FFFF_FFFF;
    config_ring_base = 46'h0000_AB40_0000;
    config_ring_size = 5'd20;
    config_coal_tick = 16'd256;
    config_epoch_log2 = 5'd10;
    config_age_limit = 3'd2;
    config_run_idle = 16'd64;
  endtask

  task automatic queue_window(int index);
    logic [7:0] address;

    address = 8'h10 + 8'(4 * index);
    queue_write(address, config_win_base[index][31:0]);
    queue_write(address + 8'd1, {config_win_enable[index], 23'd0, config_win_base[index][39:32]});
    queue_write(address + 8'd2, config_win_limit[index][31:0]);
    queue_write(address + 8'd3, {24'd0, config_win_limit[index][39:32]});
  endtask

  task automatic queue_config();
    for (int i = 0; i < 4; i++)
      queue_window(i);
    queue_write(REG_RING_BASE_LO, config_ring_base[31:0]);
    queue_write(REG_RING_BASE_HI, {18'd0, config_ring_base[45:32]});
    queue_write(REG_RING_SIZE, {27'd0, config_ring_size});
    queue_write(REG_COAL_TICK, {16'd0, config_coal_tick});
    queue_write(REG_EPOCH, {21'd0, config_age_limit, 3'd0, config_epoch_log2});
    queue_write(REG_RUN_IDLE, {16'd0, config_run_idle});
  endtask

  // the core copy now holds the configuration in both views
  function automatic void adopt_config();
    for (int view = 0; view < 2; view++) begin
      for (int i = 0; i < 4; i++) begin
        win_enable[view][i] = config_win_enable[i];
        win_base[view][i] = config_win_base[i];
        win_limit[view][i] = config_win_limit[i];
      end
    end
    ring_base_model = config_ring_base;
    ring_size_model = (config_ring_size > 5'd20) ? 20 : int'(config_ring_size);
    ring_base_staged = ring_base_model;
    ring_size_staged = ring_size_model;
  endfunction

  task automatic program_config();
    queue_config();
    ring_flush();
    commit_config();
  endtask

  task automatic write_register_settled(logic [7:0] address, logic [31:0] data);
    ring_write(address, data);
    if (address == REG_RING_CONS)
      wait_pointer_copy();
    else
      commit_config();
  endtask

  // host consumer
  bit consumer_enable = 1'b0;
  int consumer_interval = 8;

  task automatic host_consumer();
    logic [20:0] value;

    forever begin
      repeat (consumer_interval) @(posedge ring_clk);
      value = producer_pointer;
      if (consumer_enable && rst_n && !pointer_from_copy && value != ring_registers[REG_RING_CONS][20:0])
        ring_write(REG_RING_CONS, {11'd0, value});
    end
  endtask

  // counters after the shadows have caught up
  logic [31:0] counter_value [8];

  task automatic check_counters(bit expect_full);
    logic [31:0] value [8];
    longint misses;

    repeat (100) @(posedge ring_clk);
    for (int i = 0; i < 8; i++)
      queue_read(REG_CNT_COH_RECORDS + 8'(i));
    ring_flush();
    if (ring_result.size() != 8) begin
      fail($sformatf("counter reads returned %0d frames", ring_result.size()));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      value[i] = ring_result[i][31:0];
      counter_value[i] = value[i];
    end
    $display("counters at %t: coh %0d dma %0d untracked %0d hits %0d evictions %0d ranges %0d lines %0d full %0d",
             $realtime, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);

    if (value[0] != 32'(records_accepted[0]))
      fail($sformatf("CNT_COH_RECORDS %0d, %0d records accepted", value[0], records_accepted[0]));
    if (value[1] != 32'(records_accepted[1]))
      fail($sformatf("CNT_DMA_RECORDS %0d, %0d records accepted", value[1], records_accepted[1]));
    if (counts_exact && value[2] != 32'(untracked_records))
      fail($sformatf("CNT_UNTRACKED %0d, expected %0d", value[2], untracked_records));
    if (value[5] != 32'(records_logged))
      fail($sformatf("CNT_RANGES %0d, %0d range and group records logged", value[5], records_logged));
    if (value[6] != 32'(lines_accepted))
      fail($sformatf("CNT_LINES %0d, %0d lines accepted", value[6], lines_accepted));
    if (expect_full && longint'(value[7]) < full_cycles)
      fail($sformatf("CNT_FULL_CYCLES %0d, below the %0d cycles in which lines waited on a full ring", value[7],
                     full_cycles));
    if (!expect_full && value[7] != 0)
      fail($sformatf("CNT_FULL_CYCLES %0d with a ring that was never full", value[7]));

    if (counts_exact) begin
      if (longint'(value[3]) > group_events)
        fail($sformatf("CNT_COAL_HITS %0d above the %0d group events", value[3], group_events));
      misses = group_events - longint'(value[3]);
      if (longint'(value[4]) > misses)
        fail($sformatf("CNT_EVICTIONS %0d above the %0d coalescer misses", value[4], misses));
      if (misses > 0 && value[4] == 0)
        fail("CNT_EVICTIONS is 0 after a drain with coalescer misses");
      if (value[5] > value[4])
        fail($sformatf("CNT_RANGES %0d above the %0d evictions, which give one record each at most", value[5],
                       value[4]));
    end
  endtask
