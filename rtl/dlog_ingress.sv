module dlog_ingress
  import dlog_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rec_valid,
  output logic rec_ready,
  input  logic [51:0] rec_addr,
  input  logic [DOMAIN_W-1:0] rec_domain,
  input  logic [11:0] rec_len,
  input  logic accept_en,

  input  logic [3:0] cfg_win_en,
  input  logic [3:0][PAGE_W-1:0] cfg_win_base,
  input  logic [3:0][PAGE_W-1:0] cfg_win_limit,

  output logic ev_valid,
  input  logic ev_ready,
  output dlog_group_t ev,
  output logic ev_bank,

  output logic busy,
  output logic cnt_record,
  output logic cnt_untracked
);

  typedef struct packed {
    logic [51:0] addr;
    logic [DOMAIN_W-1:0] domain;
    logic [11:0] len;
  } record_t;

  record_t port_record;
  record_t head_q;
  record_t spare_q;
  logic head_valid_q;
  logic spare_valid_q;
  logic ready_q;

  logic push;
  logic pop;
  logic head_from_spare;
  logic head_from_port;
  logic head_load;
  logic spare_load;
  logic head_open;
  logic spare_open;
  logic head_valid_next;
  logic spare_valid_next;
  logic head_clk;
  logic spare_clk;

  logic [PAGE_W-1:0] first_page;
  logic spans_two;
  logic top_page;
  logic [3:0] first_in_window;
  logic [3:0] next_in_window;
  logic first_tracked;
  logic next_tracked;
  logic [7:0] first_onehot;
  logic [7:0] first_bitmap;
  logic first_event;
  logic second_event;
  logic [GROUP_W-1:0] first_group;
  logic [3:0] byte_full;
  logic [3:0] byte_full_q;
  logic [4:0] byte_carry;
  logic [GROUP_W-1:0] second_group;

  dlog_group_t first_q;
  logic first_bank_q;
  logic [GROUP_W-1:0] second_group_q;
  logic second_bank_q;
  logic first_valid_q;
  logic first_silent_q;
  logic offer_first;
  logic first_leave;
  logic second_leave;
  logic second_valid_q;
  logic slots_free;
  logic slot_clk;
  logic second_clk;

  // skid buffer
  assign port_record.addr = rec_addr;
  assign port_record.domain = rec_domain;
  assign port_record.len = rec_len;

  assign rec_ready = ready_q && accept_en;
  assign push = rec_valid && rec_ready;
  assign pop = head_valid_q && slots_free;

  assign head_from_spare = pop && spare_valid_q;
  assign head_from_port = push && (!head_valid_q || (pop && !spare_valid_q));
  assign head_load = head_from_spare || head_from_port;
  assign spare_load = push && head_valid_q && (!pop || spare_valid_q);
  assign head_valid_next = head_load || (head_valid_q && !pop);
  assign spare_valid_next = spare_load || (spare_valid_q && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      ready_q <= !(head_valid_next && spare_valid_next);
    end
  end

  // The record ports stay out of the clock-gate enables, whose check falls at the gate's early
  // clock pin. Each gate opens whenever its register may take a record, and a record loaded
  // without a push is never marked valid.
  assign head_open = pop || !head_valid_q;
  assign spare_open = head_valid_q && !spare_valid_q && !pop;

  dlog_clock_gate head_gate (
    .clk      (clk),
    .enable   (head_open),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : port_record;
  end

  dlog_clock_gate spare_gate (
    .clk      (clk),
    .enable   (spare_open),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= port_record;
  end

  // pages of the head record
  assign first_page = head_q.addr[51:12];
  assign spans_two = head_q.len > ~head_q.addr[11:0];
  assign top_page = &first_page;

  // window check
  // the second page is tested through first_page (strict upper bound, increment-equal
  // lower bound, wrap at the top page) to keep a 40-bit increment out of this path
  for (genvar i = 0; i < 4; i++) begin : g_window
    logic above_base;
    logic next_above_base;
    logic below_limit;
    logic within_limit;

    assign above_base = first_page >= cfg_win_base[i];
    assign next_above_base = (above_base && !top_page)
                           || increment_equal(first_page, cfg_win_base[i]);
    assign below_limit = first_page < cfg_win_limit[i];
    assign within_limit = first_page <= cfg_win_limit[i];

    assign first_in_window[i] = cfg_win_en[i] && above_base && within_limit;
    assign next_in_window[i] = cfg_win_en[i] && next_above_base && (below_limit || top_page);
  end

  assign first_tracked = |first_in_window;
  assign next_tracked = spans_two && |next_in_window;

  // group split
  assign first_onehot = 8'b1 << first_page[2:0];
  assign first_bitmap = ({8{first_tracked}} & first_onehot)
                      | ({8{next_tracked}} & {first_onehot[6:0], 1'b0});
  assign first_event = first_tracked || (next_tracked && !first_onehot[7]);
  assign second_event = next_tracked && first_onehot[7];
  assign first_group = first_page[39:3];

  for (genvar b = 0; b < 4; b++) begin : g_byte_full
    assign byte_full[b] = &first_group[8*b+7:8*b];
  end

  // result slots
  // a record that crosses a group boundary fills both slots, and the head waits for both.
  // when only its second page is tracked, the first slot stays silent for one cycle.
  assign offer_first = first_valid_q && !first_silent_q;
  assign first_leave = first_valid_q && (first_silent_q || ev_ready);
  assign second_leave = !first_valid_q && second_valid_q && ev_ready;
  assign slots_free = !(first_valid_q && !first_leave) && !(second_valid_q && !second_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      first_silent_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else if (pop) begin
      first_valid_q <= first_tracked || next_tracked;
      first_silent_q <= !first_event;
      second_valid_q <= second_event;
    end else begin
      if (first_leave) begin
        first_valid_q <= 1'b0;
      end
      if (second_leave) begin
        second_valid_q <= 1'b0;
      end
    end
  end

  dlog_clock_gate slot_gate (
    .clk      (clk),
    .enable   (pop),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    first_q.domain <= head_q.domain;
    first_q.group <= first_group;
    first_q.bitmap <= first_bitmap;
    first_bank_q <= bank_of(first_group);
    byte_full_q <= byte_full;
  end

  // second group
  // the increment takes its own cycle from the first slot, and its byte carries come
  // from flags registered with the slot to keep the ripple within a byte
  assign byte_carry[0] = 1'b1;

  for (genvar b = 0; b < 4; b++) begin : g_byte_carry
    assign byte_carry[b+1] = byte_carry[b] && byte_full_q[b];
    assign second_group[8*b+:8] = first_q.group[8*b+:8] + {7'd0, byte_carry[b]};
  end

  assign second_group[36:32] = first_q.group[36:32] + {4'd0, byte_carry[4]};

  dlog_clock_gate second_gate (
    .clk      (clk),
    .enable   (first_valid_q && second_valid_q),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_group_q <= second_group;
    second_bank_q <= bank_of(second_group);
  end

  assign ev_valid = offer_first || (!first_valid_q && second_valid_q);
  assign ev.domain = first_q.domain;
  assign ev.group = first_valid_q ? first_q.group : second_group_q;
  assign ev.bitmap = first_valid_q ? first_q.bitmap : 8'b0000_0001;
  assign ev_bank = first_valid_q ? first_bank_q : second_bank_q;

  // status and counter pulses
  assign busy = head_valid_q || spare_valid_q || first_valid_q || second_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_record <= 1'b0;
      cnt_untracked <= 1'b0;
    end else begin
      cnt_record <= push;
      cnt_untracked <= pop && !first_tracked && !next_tracked;
    end
  end

  // only the bank bit of the hash is used here
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic bank_of(input logic [GROUP_W-1:0] group);
    logic [7:0] hash;
    hash = dlog_hash(group);
    return hash[0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // x + 1 == y (mod 2^n) without a carry chain, as the carry into bit i is x[i] ^ y[i]
  function automatic logic increment_equal(input logic [PAGE_W-1:0] x, input logic [PAGE_W-1:0] y);
    logic [PAGE_W-1:0] carry;
    logic equal;
    carry = x ^ y;
    equal = carry[0];
    for (int i = 1; i < PAGE_W; i++) begin
      equal = equal && (carry[i] == (x[i-1] && carry[i-1]));
    end
    return equal;
  endfunction

endmodule
