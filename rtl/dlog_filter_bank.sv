module dlog_filter_bank
  import dlog_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic in_valid,
  output logic in_ready,
  input dlog_group_t in_ev,

  output logic ev_valid,
  input logic ev_ready,
  output dlog_group_t ev_out,

  input logic [2:0] epoch,
  input logic [2:0] cfg_age_limit,

  input logic sweep_req,
  output logic sweep_done,
  output logic init_done,
  output logic idle,
  output logic evict_empty,
  output logic [2:0] cnt_evict
);

  localparam int EVICT_DEPTH = 24;
  localparam int IN_DEPTH = 4;
  localparam int SET_W = $clog2(SETS);
  localparam logic [SET_W-1:0] LAST_SET = SET_W'(SETS - 1);

  typedef struct packed {
    logic valid;
    logic [2:0] epoch;
    logic [GROUP_W-1:0] group;
    logic [DOMAIN_W-1:0] domain;
    logic [7:0] bitmap;
    logic [2:0] spare;
  } way_entry_t;

  typedef struct packed {
    logic [SET_W-1:0] set;
    dlog_group_t ev;
  } request_t;

  // input fifo
  // bit 0 of the hash chose this bank upstream
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] in_hash;
  /* verilator lint_on UNUSEDSIGNAL */
  request_t in_request;
  request_t head;
  logic head_valid;
  logic issue_update;

  assign in_hash = dlog_hash(in_ev.group);
  assign in_request.set = in_hash[7:1];
  assign in_request.ev = in_ev;

  dlog_filter_in_fifo #(
    .WIDTH($bits(request_t)),
    .DEPTH(IN_DEPTH)
  ) in_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_request),
    .out_valid(head_valid),
    .out_pop(issue_update),
    .out_data(head)
  );

  // epoch and age limit
  logic [2:0] epoch_now;
  logic [2:0] age_limit;
  logic [2:0] age_limit_next;

  assign age_limit_next = cfg_age_limit == 3'd0 ? 3'd1 : cfg_age_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_now <= '0;
      age_limit <= 3'd1;
    end else begin
      epoch_now <= epoch;
      age_limit <= age_limit_next;
    end
  end

  // way rams
  logic read_enable;
  logic [SET_W-1:0] read_set;
  way_entry_t [WAYS-1:0] read_data;
  logic [WAYS-1:0] write_enable;
  logic [SET_W-1:0] write_set;
  way_entry_t [WAYS-1:0] write_data;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    dlog_way_ram ram (
      .clk(clk),
      .rd_en(read_enable),
      .rd_addr(read_set),
      .rd_data(read_data[w]),
      .wr_en(write_enable[w]),
      .wr_addr(write_set),
      .wr_data(write_data[w]),
      .wr_mask({64{1'b1}})
    );
  end

  // initialization
  logic [SET_W-1:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 1'b1;
      if (init_set == LAST_SET) begin
        init_done <= 1'b1;
      end
    end
  end

  // eviction credits
  // Every issue reserves room for four evictions, and F3 hands back what it did not use.
  logic [4:0] credit;
  logic [2:0] evict_count;
  logic f3_valid;
  logic evict_pop;
  logic [4:0] credit_kept;

  assign evict_pop = ev_valid && ev_ready;
  assign credit_kept = credit
                     + (f3_valid ? 5'd4 - 5'(evict_count) : 5'd0)
                     - (read_enable ? 5'd4 : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'(EVICT_DEPTH);
    end else begin
      credit <= evict_pop ? credit_kept + 1'b1 : credit_kept;
    end
  end

  // F0 issue
  logic can_issue;
  logic issue_sweep;
  logic issue_drain;
  logic [SET_W-1:0] sweep_set;
  logic [SET_W-1:0] drain_set;
  logic drain_issued;

  assign can_issue = init_done && credit >= 5'd4;
  assign issue_update = can_issue && head_valid;
  assign issue_drain = can_issue && !head_valid && sweep_req && !drain_issued;
  assign issue_sweep = can_issue && !head_valid && !sweep_req;
  assign read_enable = issue_update || issue_drain || issue_sweep;

  always_comb begin
    if (head_valid) begin
      read_set = head.set;
    end else if (sweep_req) begin
      read_set = drain_set;
    end else begin
      read_set = sweep_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      drain_set <= '0;
      drain_issued <= 1'b0;
    end else begin
      if (issue_sweep) begin
        sweep_set <= sweep_set + 1'b1;
      end
      if (!sweep_req) begin
        drain_set <= '0;
        drain_issued <= 1'b0;
      end else if (issue_drain) begin
        drain_set <= drain_set + 1'b1;
        if (drain_set == LAST_SET) begin
          drain_issued <= 1'b1;
        end
      end
    end
  end

  // F1 read data
  logic f1_valid;
  logic f1_update;
  logic f1_drain;
  logic f1_last;
  logic [SET_W-1:0] f1_set;
  dlog_group_t f1_ev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_update <= 1'b0;
      f1_drain <= 1'b0;
      f1_last <= 1'b0;
    end else begin
      f1_valid <= read_enable;
      f1_update <= issue_update;
      f1_drain <= issue_drain;
      f1_last <= issue_drain && drain_set == LAST_SET;
    end
  end

  always_ff @(posedge clk) begin
    f1_set <= read_set;
    f1_ev <= head.ev;
  end

  // forwarding into F1
  // The operation in F3 writes after this read, and the one before it writes at the same
  // edge as this read. Either replaces the read data when it touched the same set.
  logic f2_valid;
  logic f2_update;
  logic [SET_W-1:0] f2_set;
  dlog_group_t f2_ev;
  logic [SET_W-1:0] f3_set;
  way_entry_t [WAYS-1:0] f3_state;
  logic written_valid;
  logic [SET_W-1:0] written_set;
  way_entry_t [WAYS-1:0] written_state;
  logic f3_match;
  logic written_match;
  way_entry_t [WAYS-1:0] forward_state;
  way_entry_t [WAYS-1:0] base_next;
  logic same_set_next;
  logic same_key_next;

  assign f3_match = f3_valid && f3_set == f1_set;
  assign written_match = written_valid && written_set == f1_set;
  assign forward_state = f3_match ? f3_state : written_state;
  assign base_next = (f3_match || written_match) ? forward_state : read_data;

  // equality with the operation ahead, used one cycle later in F2
  assign same_set_next = f1_valid && f2_valid && f1_set == f2_set;
  assign same_key_next = same_set_next && f1_update && f2_update
                         && f1_ev.domain == f2_ev.domain && f1_ev.group == f2_ev.group;

  // F2 registers
  logic f2_drain;
  logic f2_last;
  logic f2_same_set;
  logic f2_same_key;
  way_entry_t [WAYS-1:0] base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_update <= 1'b0;
      f2_drain <= 1'b0;
      f2_last <= 1'b0;
      f2_same_set <= 1'b0;
      f2_same_key <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
      f2_update <= f1_update;
      f2_drain <= f1_drain;
      f2_last <= f1_last;
      f2_same_set <= same_set_next;
      f2_same_key <= same_key_next;
    end
  end

  always_ff @(posedge clk) begin
    f2_set <= f1_set;
    f2_ev <= f1_ev;
    base <= base_next;
  end

  // F2 compare against the registered base
  logic [WAYS-1:0][2:0] base_age;
  logic [WAYS-1:0] base_aged;
  logic [WAYS-1:0] base_hit;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      base_age[w] = epoch_now - base[w].epoch;
      base_aged[w] = base[w].valid && base_age[w] >= age_limit;
      base_hit[w] = base[w].valid && base[w].group == f2_ev.group && base[w].domain == f2_ev.domain;
    end
  end

  // F2 correction by the operation in F3
  // Ways that the operation ahead left alone equal the base. Only its target and its
  // evictions are corrected here, which keeps the key compare out of the F3 to F2 loop.
  logic [WAYS-1:0] f3_target;
  logic [WAYS-1:0] f3_evict;
  way_entry_t f3_new;
  logic [2:0] f3_new_age;
  logic f3_new_aged;
  logic [WAYS-1:0] ahead_target;
  logic [WAYS-1:0] ahead_clear;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_aged;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0][2:0] way_age;
  way_entry_t [WAYS-1:0] way_entry;

  always_comb begin
    way_entry_t selected;
    for (int w = 0; w < WAYS; w++) begin
      ahead_target[w] = f2_same_set && f3_target[w];
      ahead_clear[w] = f2_same_set && f3_evict[w] && !f3_target[w];
      way_valid[w] = ahead_target[w] || (!ahead_clear[w] && base[w].valid);
      way_aged[w] = ahead_target[w] ? f3_new_aged : !ahead_clear[w] && base_aged[w];
      way_age[w] = ahead_target[w] ? f3_new_age : base_age[w];
      way_hit[w] = f2_update && (ahead_target[w] ? f2_same_key : !ahead_clear[w] && base_hit[w]);
      selected = ahead_target[w] ? f3_new : base[w];
      selected.valid = way_valid[w];
      way_entry[w] = selected;
    end
  end

  // victim choice
  logic hit;
  logic [WAYS-1:0] lowest_invalid;
  logic [WAYS-1:0] oldest;
  logic [WAYS-1:0] victim;
  logic older_or_equal [WAYS][WAYS];

  assign hit = |way_hit;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        older_or_equal[i][j] = way_age[i] >= way_age[j];
      end
    end
  end

  // greatest age, lowest index on a tie
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < WAYS; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] && !older_or_equal[j][i];
        end else if (j > i) begin
          oldest[i] = oldest[i] && older_or_equal[i][j];
        end
      end
    end
  end

  assign lowest_invalid[0] = !way_valid[0];
  assign lowest_invalid[1] = way_valid[0] && !way_valid[1];
  assign lowest_invalid[2] = &way_valid[1:0] && !way_valid[2];
  assign lowest_invalid[3] = &way_valid[2:0] && !way_valid[3];

  assign victim = &way_valid ? oldest : lowest_invalid;

  // F2 result
  logic [WAYS-1:0] target_next;
  logic [WAYS-1:0] evict_next;
  way_entry_t new_next;
  logic [7:0] hit_bitmap;
  logic [2:0] new_age_next;

  // Hit and victim arrive late, so they meet the operation flags in the last gates.
  logic do_update;
  logic do_sweep;
  logic do_drain;
  logic [WAYS-1:0] update_evict;
  logic [WAYS-1:0] sweep_evict;

  assign do_update = f2_valid && f2_update;
  assign do_sweep = f2_valid && !f2_update && !f2_drain;
  assign do_drain = f2_valid && f2_drain;
  assign update_evict = {WAYS{!hit}} & victim & way_valid;
  // the sweep evicts the lowest aged way of its set, one eviction a visit
  assign sweep_evict = way_aged & ~(way_aged - 1'b1);
  assign target_next = {WAYS{do_update}} & (way_hit | ({WAYS{!hit}} & victim));
  assign evict_next = ({WAYS{do_update}} & update_evict)
                    | ({WAYS{do_sweep}} & sweep_evict)
                    | ({WAYS{do_drain}} & way_valid);

  always_comb begin
    hit_bitmap = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_bitmap = hit_bitmap | (way_hit[w] ? way_entry[w].bitmap : 8'h00);
    end
  end

  always_comb begin
    new_next.valid = 1'b1;
    new_next.epoch = epoch_now;
    new_next.group = f2_ev.group;
    new_next.domain = f2_ev.domain;
    new_next.bitmap = f2_ev.bitmap | hit_bitmap;
    new_next.spare = '0;
  end

  // age of the new entry as the next operation will see it
  assign new_age_next = epoch - epoch_now;

  // F3 registers
  logic f3_update;
  logic f3_last;
  way_entry_t [WAYS-1:0] f3_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
      f3_update <= 1'b0;
      f3_last <= 1'b0;
      f3_target <= '0;
      f3_evict <= '0;
    end else begin
      f3_valid <= f2_valid;
      f3_update <= f2_update;
      f3_last <= f2_last;
      f3_target <= target_next;
      f3_evict <= evict_next;
    end
  end

  always_ff @(posedge clk) begin
    f3_set <= f2_set;
    f3_old <= way_entry;
    f3_new <= new_next;
    f3_new_age <= new_age_next;
    f3_new_aged <= new_age_next >= age_limit_next;
  end

  // state of the set after F3
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (f3_target[w]) begin
        f3_state[w] = f3_new;
      end else if (f3_evict[w]) begin
        f3_state[w] = '0;
      end else begin
        f3_state[w] = f3_old[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_set <= f3_set;
    written_state <= f3_state;
  end

  // F3 write
  // Evicted ways are written as all zero to leave no stale key behind an invalid entry.
  assign write_set = init_done ? f3_set : init_set;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      write_enable[w] = rst_n && (!init_done || f3_target[w] || f3_evict[w]);
      write_data[w] = f3_target[w] ? f3_new : '0;
    end
  end

  // eviction push, lowest way first
  logic [WAYS-1:0][1:0] evict_rank;
  dlog_group_t [3:0] push_data;

  always_comb begin
    evict_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      evict_rank[w] = evict_count[1:0];
      evict_count = evict_count + 3'(f3_evict[w]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push_data[k] = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (f3_evict[w] && evict_rank[w] == k[1:0]) begin
          push_data[k] = push_data[k] | {f3_old[w].domain, f3_old[w].group, f3_old[w].bitmap};
        end
      end
    end
  end

  dlog_filter_evict_fifo #(
    .DEPTH(EVICT_DEPTH)
  ) evict_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_count(evict_count),
    .push_data(push_data),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_out(ev_out)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n || !sweep_req) begin
      sweep_done <= 1'b0;
    end else if (f3_valid && f3_last) begin
      sweep_done <= 1'b1;
    end
  end

  assign cnt_evict = evict_count;
  assign evict_empty = !ev_valid;
  assign idle = !head_valid && !(f1_valid && f1_update) && !(f2_valid && f2_update)
                && !(f3_valid && f3_update);

endmodule
