module dlog_ring_writer
  import dlog_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] rec_valid,
  output logic rec_ready,
  input  dlog_record_t [1:0] rec,

  input  logic marker_req,
  output logic marker_done,

  output logic log_valid,
  input  logic log_ready,
  output logic [51:6] log_addr,
  output logic [511:0] log_data,

  input  logic [45:0] cfg_ring_base,
  input  logic [4:0] cfg_ring_size_log2,
  input  logic [20:0] cfg_ring_cons,
  input  logic cfg_ready,
  output logic [20:0] prod_ptr,

  output logic cnt_line,
  output logic cnt_full
);

  dlog_record_t [6:0] slot_q;
  logic [2:0] fill_q;
  logic [20:0] line_number_q;
  logic marker_sent_q;
  logic [20:0] marker_ptr_q;

  logic line_valid_q;
  logic [511:0] line_q;
  logic write_half_q;

  logic [7:0] write_ptr_q;
  logic [7:0] read_ptr_q;
  logic read_half_q;
  logic read_wait_low_q;
  logic read_wait_high_q;
  logic [255:0] read_low_q;
  logic [255:0] read_high_q;
  logic read_full_q;

  logic [20:0] issue_ptr_q;
  logic [20:0] issue_next_q;
  logic [20:0] prod_ptr_q;
  logic [20:0] prod_next_q;
  logic room;

  // staging state
  logic stage_has_line;
  logic stage_full;
  logic staging_empty;

  assign stage_has_line = write_ptr_q != read_ptr_q;
  assign stage_full = write_ptr_q == {!read_ptr_q[7], read_ptr_q[6:0]};
  assign staging_empty = !stage_has_line
                      && !read_half_q
                      && !read_wait_low_q
                      && !read_wait_high_q
                      && !read_full_q;

  // output register loads
  logic output_free;
  logic load_from_read;
  logic cut_through;
  logic output_load;

  assign output_free = !log_valid || log_ready;
  assign load_from_read = read_full_q && output_free && room;
  assign cut_through = line_valid_q && staging_empty && output_free && room;
  assign output_load = load_from_read || cut_through;

  // staging port, writes first
  // A line is written while it waits for the output register, and becomes a staged
  // line only if it has not cut through by the time its second half is written.
  logic write_op;
  logic read_op;
  logic read_low_ok;
  logic read_high_ok;
  logic commit;
  logic line_leave;
  logic line_free;
  logic [7:0] ram_addr;
  logic [255:0] ram_wr_data;
  logic [255:0] ram_rd_data;

  // The next line's first half may be read while the read-back line still waits only
  // when that line is sure to leave for the output register in this cycle.
  assign write_op = line_valid_q && (write_half_q || !stage_full);
  assign read_low_ok = !read_half_q
                    && stage_has_line
                    && !read_wait_high_q
                    && (!read_full_q || (!log_valid && room));
  assign read_high_ok = read_half_q;
  assign read_op = !write_op && (read_low_ok || read_high_ok);

  assign commit = write_op && write_half_q && !cut_through;
  assign line_leave = cut_through || (write_op && write_half_q);
  assign line_free = !line_valid_q || (write_op && write_half_q);

  assign ram_addr = write_op ? {write_ptr_q[6:0], write_half_q} : {read_ptr_q[6:0], read_half_q};
  assign ram_wr_data = write_half_q ? line_q[511:256] : line_q[255:0];

  dlog_stage_ram stage_ram_low (
    .clk     (clk),
    .enable  (write_op || read_op),
    .write   (write_op),
    .addr    (ram_addr),
    .wr_data (ram_wr_data[127:0]),
    .rd_data (ram_rd_data[127:0])
  );

  dlog_stage_ram stage_ram_high (
    .clk     (clk),
    .enable  (write_op || read_op),
    .write   (write_op),
    .addr    (ram_addr),
    .wr_data (ram_wr_data[255:128]),
    .rd_data (ram_rd_data[255:128])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 8'd0;
      read_ptr_q <= 8'd0;
      write_half_q <= 1'b0;
      read_half_q <= 1'b0;
      read_wait_low_q <= 1'b0;
      read_wait_high_q <= 1'b0;
      read_full_q <= 1'b0;
    end else begin
      if (commit) begin
        write_ptr_q <= write_ptr_q + 8'd1;
      end
      if (line_leave) begin
        write_half_q <= 1'b0;
      end else if (write_op) begin
        write_half_q <= 1'b1;
      end
      if (read_op) begin
        read_half_q <= !read_half_q;
      end
      if (read_op && read_half_q) begin
        read_ptr_q <= read_ptr_q + 8'd1;
      end
      read_wait_low_q <= read_op && !read_half_q;
      read_wait_high_q <= read_op && read_half_q;
      read_full_q <= read_wait_high_q || (read_full_q && !load_from_read);
    end
  end

  // read-back line
  logic read_low_clk;
  logic read_high_clk;

  dlog_clock_gate read_low_gate (
    .clk      (clk),
    .enable   (read_wait_low_q),
    .scan_en  (scan_en),
    .gated_clk(read_low_clk)
  );

  always_ff @(posedge read_low_clk) begin
    read_low_q <= ram_rd_data;
  end

  dlog_clock_gate read_high_gate (
    .clk      (clk),
    .enable   (read_wait_high_q),
    .scan_en  (scan_en),
    .gated_clk(read_high_clk)
  );

  always_ff @(posedge read_high_clk) begin
    read_high_q <= ram_rd_data;
  end

  // line assembly
  logic marker_pending;
  logic take_first;
  logic take_second;
  logic marker_insert;
  logic line_done;
  dlog_record_t marker_record;
  dlog_record_t first_record;
  logic [7:0][63:0] done_line;

  assign marker_pending = marker_req && !marker_sent_q;
  assign rec_ready = !marker_pending && (fill_q <= 3'd5 || line_free);
  assign take_first = rec_ready && rec_valid[0];
  assign take_second = rec_ready && rec_valid[1];
  assign marker_insert = marker_pending && line_free;
  assign line_done = (take_first && fill_q == 3'd7)
                  || (take_second && fill_q == 3'd6)
                  || marker_insert;

  // line_number_q runs one ahead of the lines completed, so the marker carries the
  // producer pointer that the acceptance of its own line gives
  assign marker_record.kind = KIND_MARKER;
  assign marker_record.domain = '0;
  assign marker_record.count = '0;
  assign marker_record.base = PAGE_W'(line_number_q);

  assign first_record = marker_insert ? marker_record : rec[0];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k < 7 && 3'(k) < fill_q) begin
        done_line[k] = slot_q[k];
      end else if (3'(k) == fill_q) begin
        done_line[k] = first_record;
      end else if (3'(k) == fill_q + 3'd1 && take_second) begin
        done_line[k] = rec[1];
      end else begin
        done_line[k] = {KIND_PAD, 62'd0};
      end
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_slot
    logic slot_load;
    logic slot_clk;
    dlog_record_t slot_held_q;

    assign slot_load = (take_first && fill_q == 3'(k))
                    || (take_second && fill_q + 3'd1 == 3'(k));

    dlog_clock_gate slot_gate (
      .clk      (clk),
      .enable   (slot_load),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_held_q <= fill_q == 3'(k) ? rec[0] : rec[1];
    end

    assign slot_q[k] = slot_held_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 3'd0;
      line_number_q <= 21'd1;
      line_valid_q <= 1'b0;
      marker_sent_q <= 1'b0;
      marker_done <= 1'b0;
    end else begin
      if (marker_insert) begin
        fill_q <= 3'd0;
      end else begin
        fill_q <= fill_q + 3'(take_first) + 3'(take_second);
      end
      if (!cfg_ready) begin
        line_number_q <= cfg_ring_cons + 21'd1;
      end else if (line_done) begin
        line_number_q <= line_number_q + 21'd1;
      end
      line_valid_q <= line_done || (line_valid_q && !line_leave);
      if (!marker_req) begin
        marker_sent_q <= 1'b0;
      end else if (marker_insert) begin
        marker_sent_q <= 1'b1;
      end
      marker_done <= marker_req && marker_sent_q && prod_ptr_q == marker_ptr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_insert) begin
      marker_ptr_q <= line_number_q;
    end
  end

  logic line_clk;

  dlog_clock_gate line_gate (
    .clk      (clk),
    .enable   (line_done),
    .scan_en  (scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= done_line;
  end

  // ring address and room
  // The distance to the consumer pointer is subtracted in two registered halves, so it
  // trails the issue pointer by two cycles and at most two lines. The room test adds
  // those lines back with masks instead of another subtraction.
  logic [4:0] size_log2;
  logic [45:0] index_mask;
  logic [20:0] low_mask;
  logic [11:0] used_low_q;
  logic [9:0] used_high_q;
  logic [20:0] used_q;
  logic [1:0] loaded_q;
  logic below_size;
  logic last_slot;
  logic last_two_slots;

  assign size_log2 = cfg_ring_size_log2 > 5'd20 ? 5'd20 : cfg_ring_size_log2;

  always_comb begin
    for (int i = 0; i < 46; i++) begin
      index_mask[i] = i < 20 && 5'(i) < size_log2;
    end
  end

  assign low_mask = index_mask[20:0];
  assign below_size = !(|(used_q & ~low_mask));
  assign last_slot = &(used_q | ~low_mask);
  assign last_two_slots = &(used_q | ~low_mask | 21'd1);
  assign room = below_size
             && !((loaded_q[0] ^ loaded_q[1]) && last_slot)
             && !(loaded_q[0] && loaded_q[1] && last_two_slots);

  // Until the configuration has landed after a reset, the pointers follow the copied consumer
  // pointer, so the ring starts empty at the edge that raises cfg_ready. Each pointer's next value
  // waits in a register, so that log_ready only selects it and stays out of the carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_low_q <= '0;
      used_high_q <= '1;
      used_q <= '1;
      loaded_q <= 2'b00;
      issue_ptr_q <= 21'd0;
      issue_next_q <= 21'd1;
      prod_ptr_q <= 21'd0;
      prod_next_q <= 21'd1;
      log_valid <= 1'b0;
      cnt_line <= 1'b0;
      cnt_full <= 1'b0;
    end else begin
      used_low_q <= {1'b0, issue_ptr_q[10:0]} - {1'b0, cfg_ring_cons[10:0]};
      used_high_q <= issue_ptr_q[20:11] - cfg_ring_cons[20:11];
      used_q <= {used_high_q - 10'(used_low_q[11]), used_low_q[10:0]};
      loaded_q <= {loaded_q[0], output_load};
      if (!cfg_ready) begin
        issue_ptr_q <= cfg_ring_cons;
        issue_next_q <= cfg_ring_cons + 21'd1;
      end else if (output_load) begin
        issue_ptr_q <= issue_next_q;
        issue_next_q <= issue_next_q + 21'd1;
      end
      if (!cfg_ready) begin
        prod_ptr_q <= cfg_ring_cons;
        prod_next_q <= cfg_ring_cons + 21'd1;
      end else if (log_valid && log_ready) begin
        prod_ptr_q <= prod_next_q;
        prod_next_q <= prod_next_q + 21'd1;
      end
      log_valid <= output_load || (log_valid && !log_ready);
      cnt_line <= log_valid && log_ready;
      cnt_full <= !room && (line_valid_q || !staging_empty);
    end
  end

  // output register
  logic output_clk;

  logic output_offer;

  // log_ready stays out of the clock gate's enable, whose check falls at the gate's early clock
  // pin. The gate opens whenever a line can leave, and log_ready only selects the new value.
  assign output_offer = (read_full_q || (line_valid_q && staging_empty)) && room;

  dlog_clock_gate output_gate (
    .clk      (clk),
    .enable   (output_offer),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_free) begin
      log_data <= read_full_q ? {read_high_q, read_low_q} : line_q;
      log_addr <= (cfg_ring_base & ~index_mask) | (46'(issue_ptr_q) & index_mask);
    end
  end

  assign prod_ptr = prod_ptr_q;

endmodule
