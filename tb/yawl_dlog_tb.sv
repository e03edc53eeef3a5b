`timescale 1ns/1ps

module yawl_dlog_tb;

  typedef struct packed {
    logic [11:0] domain;
    logic [11:0] len;
    logic [51:0] addr;
  } write_t;

  typedef enum int {
    LOG_ALWAYS,
    LOG_RANDOM,
    LOG_AFTER_VALID,
    LOG_DELAYED,
    LOG_LOW,
    LOG_PATTERN
  } log_mode_t;

  localparam int MAX_ERRORS = 20;

  // dut inputs change a quarter period after the rising edge, never at it, because a thread resumed
  // at the edge can commit before the design samples, and in a netlist a latch clock gate races it
  localparam real INPUT_DELAY = 0.25;
  localparam real RING_PERIOD = 10.0;

  // a range record that leaves the log channel within this many cycles of a write cannot hold
  // that write, since ingress, coalescer and filter alone take longer, so it does not clear the page
  localparam int MIN_LATENCY = 8;

  // clocks
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ring_clk is offset by 3.7 ns so that its edges never meet those of clk
  initial begin
    #3.7;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // resets and dut inputs
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] port_valid = 2'b00;
  write_t port_write [2];
  logic log_ready = 1'b0;
  logic hoff_req = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic scan_mode = 1'b0;

  // values for the next edge, applied after INPUT_DELAY
  logic [1:0] next_port_valid = 2'b00;
  write_t next_port_write [2];
  logic next_log_ready = 1'b0;
  logic next_ring_in_valid = 1'b0;
  logic [47:0] next_ring_in_data = '0;

  // dut outputs
  logic wr_coh_ready;
  logic wr_dma_ready;
  logic [1:0] port_ready;
  logic log_valid;
  logic [51:6] log_addr;
  logic [511:0] log_data;
  logic hoff_ack;
  logic [20:0] hoff_prod_ptr;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [15:0] scan_out;

  assign port_ready = {wr_dma_ready, wr_coh_ready};

  yawl_dlog dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .wr_coh_valid   (port_valid[0]),
    .wr_coh_ready   (wr_coh_ready),
    .wr_coh_addr    (port_write[0].addr),
    .wr_coh_domain  (port_write[0].domain),
    .wr_coh_len     (port_write[0].len),
    .wr_dma_valid   (port_valid[1]),
    .wr_dma_ready   (wr_dma_ready),
    .wr_dma_addr    (port_write[1].addr),
    .wr_dma_domain  (port_write[1].domain),
    .wr_dma_len     (port_write[1].len),
    .log_valid      (log_valid),
    .log_ready      (log_ready),
    .log_addr       (log_addr),
    .log_data       (log_data),
    .hoff_req       (hoff_req),
    .hoff_ack       (hoff_ack),
    .hoff_prod_ptr  (hoff_prod_ptr),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // errors and end of run
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // xorshift generator, so that a seed gives the same run on every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  `include "scoreboard.svh"
  `include "register_ring.svh"
  `include "traffic.svh"
  `include "tests.svh"

  // checks and drivers in a fixed order
  always @(posedge clk) begin
    cycle++;
    core_reset_step();
    follow_full_copy();
    handoff_step();
    log_step();
    driver_step(0);
    driver_step(1);

    #(clk_period * INPUT_DELAY);
    port_valid = next_port_valid;
    port_write = next_port_write;
    log_ready = next_log_ready;
  end

  // ring clock edge
  always @(posedge ring_clk) begin
    ring_step();

    #(RING_PERIOD * INPUT_DELAY);
    ring_in_valid = next_ring_in_valid;
    ring_in_data = next_ring_in_data;
  end

  task automatic run_test(string test);
    start_watchdog(test);
    if (test == "workload")
      test_workload();
    else if (test == "random")
      test_random();
    else if (test == "ready_after_valid")
      test_ready_after_valid();
    else if (test == "collide")
      test_collide();
    else if (test == "long_run")
      test_long_run();
    else if (test == "ring_full")
      test_ring_full();
    else if (test == "drain")
      test_drain();
    else if (test == "core_reset")
      test_core_reset();
    else if (test == "ring_reset")
      test_ring_reset();
    else if (test == "windows")
      test_windows();
    else if (test == "registers")
      test_registers();
    else if (test == "cases")
      test_cases();
    else if (test == "ring_reprogram")
      test_ring_reprogram();
    else if (test == "core_reset_cons")
      test_core_reset_cons();
    else if (test == "gap_groups")
      test_gap_groups();
    else if (test == "sweep_stall")
      test_sweep_stall();
    else if (test == "window_edge")
      test_window_edge();
    else if (test == "drain_reset")
      test_drain_reset();
    else if (test == "run_chain")
      test_run_chain();
    else if (test == "run_idle")
      test_run_idle();
    else if (test == "bank_stall")
      test_bank_stall();
    else if (test == "log_bursts")
      test_log_bursts();
    else if (test == "drain_full_ring")
      test_drain_full_ring();
    else
      fail($sformatf("unknown test %s", test));
  endtask

  // +test= takes one name or several separated by commas, run in turn from power-up
  initial begin
    string tests;
    string names [$];
    int seed;
    int start;
    int errors_before;

    $timeformat(-9, 3, " ns", 12);
    port_write[0] = '0;
    port_write[1] = '0;
    next_port_write = port_write;
    default_config();
    adopt_config();
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end
    end
    fork
      host_consumer();
    join_none

    foreach (names[i]) begin
      $display("test %s", names[i]);
      errors_before = errors;
      run_test(names[i]);
      $display("test %s: %0d errors", names[i], errors - errors_before);
    end
    finish_bench();
  end

endmodule
