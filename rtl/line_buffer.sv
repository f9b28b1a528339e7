// Channel line buffer

module line_buffer #(
  parameter int unsigned CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  lb_abort,
  input  logic        lb_start,
  input  logic        lb_valid,
  input  logic        lb_end,
  input  logic [1:0]  lb_channel,
  input  logic [31:0] lb_data,
  input  logic        lb_frame_start,
  input  logic        rd_en,
  input  logic        desc_pop,
  output logic        desc_valid,
  output logic [10:0] desc_words,
  output logic        desc_frame_start,
  output logic [63:0] rd_data,
  output logic        ev_committed,
  output logic        ev_overflow,
  output logic        line_held,
  output logic        busy
);

  // Entry pointers carry a wrap bit above the 9-bit SRAM address.
  logic [9:0]  write_entry_q;
  logic [9:0]  read_entry_q;
  logic [9:0]  line_first_q;
  logic [8:0]  odd_address_q;
  logic        line_open_q;
  logic        line_discard_q;
  logic        odd_next_q;
  logic [10:0] line_words_q;
  logic        line_frame_q;
  logic [10:0] queue_words_q [4];
  logic        queue_frame_q [4];
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [2:0]  queue_count_q;
  logic        ev_committed_q;
  logic        ev_overflow_q;

  // decode the bus for this channel
  logic selected;
  logic abort;
  logic start;
  logic word;
  logic finish;

  assign selected = (lb_channel == 2'(CHANNEL));
  assign abort    = lb_abort[CHANNEL];
  assign start    = lb_start && selected;
  assign word     = lb_valid && selected;
  assign finish   = lb_end && selected;

  // The demux never sends a word or a line end in the cycle in which it aborts or starts a line
  // of the same channel, so the word path reads registered state only. Such a word would land in
  // a free entry and be dropped with the line.
  logic reopen;

  assign reopen = abort || start;

  // write the word
  logic        full;
  logic        accept;
  logic        write_even;
  logic        write_odd;
  logic        overflow_word;
  logic [10:0] words_plus_one;

  assign full           = (write_entry_q[9] != read_entry_q[9]) && (write_entry_q[8:0] == read_entry_q[8:0]);
  assign accept         = word && line_open_q && !line_discard_q;
  assign write_even     = accept && !odd_next_q && !full;
  assign write_odd      = accept && odd_next_q;
  assign overflow_word  = accept && !odd_next_q && full;
  assign words_plus_one = line_words_q + 11'd1;

  // commit at the line end
  logic closing;
  logic queue_full;
  logic overflow_end;
  logic commit;
  logic overflow;

  assign closing      = finish && line_open_q && !line_discard_q && !overflow_word && !reopen;
  assign queue_full   = queue_count_q[2];
  assign overflow_end = closing && queue_full;
  assign commit       = closing && !queue_full && ((line_words_q != 11'd0) || write_even || write_odd);
  assign overflow     = (overflow_word && !reopen) || overflow_end;

  // update the open line, abort and start first
  logic [9:0] line_base;

  assign line_base = line_open_q ? line_first_q : write_entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry_q  <= '0;
      line_first_q   <= '0;
      odd_address_q  <= '0;
      line_open_q    <= 1'b0;
      line_discard_q <= 1'b0;
      odd_next_q     <= 1'b0;
      line_words_q   <= '0;
      line_frame_q   <= 1'b0;
    end else if (reopen) begin
      write_entry_q  <= line_base;
      line_first_q   <= line_base;
      line_open_q    <= start;
      line_discard_q <= 1'b0;
      odd_next_q     <= 1'b0;
      line_words_q   <= '0;
      line_frame_q   <= lb_frame_start;
    end else begin
      if (overflow || (closing && !commit)) begin
        write_entry_q <= line_first_q;
      end else if (write_even) begin
        write_entry_q <= write_entry_q + 10'd1;
      end
      if (write_even) begin
        odd_address_q <= write_entry_q[8:0];
        line_words_q  <= words_plus_one;
      end
      if (write_odd) begin
        line_words_q <= words_plus_one;
      end
      if (finish) begin
        line_open_q <= 1'b0;
      end
      line_discard_q <= line_discard_q || overflow_word;
      odd_next_q     <= (odd_next_q && !write_odd) || write_even;
    end
  end

  // queue the committed lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
      for (int i = 0; i < 4; i++) begin
        queue_words_q[i] <= '0;
        queue_frame_q[i] <= 1'b0;
      end
    end else begin
      if (commit) begin
        queue_words_q[queue_tail_q] <= (write_even || write_odd) ? words_plus_one : line_words_q;
        queue_frame_q[queue_tail_q] <= line_frame_q;
        queue_tail_q                <= queue_tail_q + 2'd1;
      end
      if (desc_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(commit) - 3'(desc_pop);
    end
  end

  // advance the read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry_q <= '0;
    end else if (rd_en) begin
      read_entry_q <= read_entry_q + 10'd1;
    end
  end

  // register the event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_committed_q <= 1'b0;
      ev_overflow_q  <= 1'b0;
    end else begin
      ev_committed_q <= commit;
      ev_overflow_q  <= overflow;
    end
  end

  // keep even and odd words in separate SRAMs at the same entry
  line_buffer_sram u_sram_even (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (write_even),
    .write_address (write_entry_q[8:0]),
    .write_data    (lb_data),
    .read          (rd_en),
    .read_address  (read_entry_q[8:0]),
    .read_data     (rd_data[31:0])
  );

  line_buffer_sram u_sram_odd (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (write_odd),
    .write_address (odd_address_q),
    .write_data    (lb_data),
    .read          (rd_en),
    .read_address  (read_entry_q[8:0]),
    .read_data     (rd_data[63:32])
  );

  assign desc_valid       = (queue_count_q != 3'd0);
  assign desc_words       = queue_words_q[queue_head_q];
  assign desc_frame_start = queue_frame_q[queue_head_q];
  assign ev_committed     = ev_committed_q;
  assign ev_overflow      = ev_overflow_q;
  assign line_held        = line_open_q && !line_discard_q;
  // Words, starts, ends and aborts come only on the bus, whose cycles the gate bank sees
  // coming, so an open line alone needs no clock. An event registered at this edge keeps
  // the clock for the next one, which ends its pulse.
  assign busy             = desc_valid || ev_committed_q || ev_overflow_q || commit || overflow;

endmodule
