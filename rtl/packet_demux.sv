// Packet demultiplexer

module packet_demux (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_header,
  input  logic        in_lock_start,
  input  logic        in_parity,
  input  logic        in_codeword_start,
  input  logic        in_bad,
  input  logic [3:0]  channel_enable,
  input  logic [3:0]  line_held,
  input  logic        resp_full,
  output logic [3:0]  lb_abort,
  output logic        lb_start,
  output logic        lb_valid,
  output logic        lb_end,
  output logic [1:0]  lb_channel,
  output logic [31:0] lb_data,
  output logic        lb_frame_start,
  output logic [3:0]  lb_next,
  output logic        resp_write,
  output logic [31:0] resp_data,
  output logic [31:0] camera_gpio,
  output logic        in_step,
  output logic        ev_frame,
  output logic        ev_header_error,
  output logic        ev_sequence_gap,
  output logic        ev_lock,
  output logic        ev_pointer_mismatch,
  output logic        ev_packet_dropped,
  output logic [2:0]  ev_lines_dropped_error,
  output logic        ev_response_dropped,
  output logic        busy
);

  localparam logic [3:0] TYPE_VIDEO    = 4'd1;
  localparam logic [3:0] TYPE_RESPONSE = 4'd2;
  localparam logic [3:0] TYPE_GPIO     = 4'd3;

  // compute the header check, CRC-8 over 24 bits
  function automatic logic [7:0] header_check(input logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ bits[i]}} & 8'h07);
    end
    return crc;
  endfunction

  // parse state, in the decision stage
  logic        active_q;
  logic        seeking_q;
  logic [11:0] remaining_q;
  logic        at_header_q;
  logic        last_q;
  logic        packet_write_q;
  logic [1:0]  packet_channel_q;
  logic        packet_end_q;
  logic        packet_response_q;
  logic        packet_gpio_q;
  logic [3:0]  open_q;
  logic [3:0]  has_word_q;
  logic        sequence_known_q;
  logic [14:0] sequence_expected_q;

  // register the word and decode its fields
  logic        word_valid_q;
  logic [31:0] word_q;
  logic        header_q;
  logic        lock_start_q;
  logic        payload_q;
  logic        bad_start_q;
  logic        check_good_q;
  logic        sequence_match_q;
  logic [14:0] sequence_next_q;
  logic        pointer_valid_q;
  logic        pointer_zero_q;
  logic        pointer_one_q;
  logic        pointer_none_q;
  logic        video_q;
  logic        response_q;
  logic        gpio_q;
  logic [3:0]  channel_select_q;
  logic        enabled_q;
  logic        length_zero_q;
  logic        length_one_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q     <= 1'b0;
      word_q           <= '0;
      header_q         <= 1'b0;
      lock_start_q     <= 1'b0;
      payload_q        <= 1'b0;
      bad_start_q      <= 1'b0;
      check_good_q     <= 1'b0;
      sequence_match_q <= 1'b0;
      sequence_next_q  <= '0;
      pointer_valid_q  <= 1'b0;
      pointer_zero_q   <= 1'b0;
      pointer_one_q    <= 1'b0;
      pointer_none_q   <= 1'b0;
      video_q          <= 1'b0;
      response_q       <= 1'b0;
      gpio_q           <= 1'b0;
      channel_select_q <= '0;
      enabled_q        <= 1'b0;
      length_zero_q    <= 1'b0;
      length_one_q     <= 1'b0;
    end else begin
      word_valid_q <= in_valid && !flush;
      if (in_valid) begin
        word_q           <= in_data;
        header_q         <= in_header;
        lock_start_q     <= in_lock_start;
        payload_q        <= !in_header && !in_parity && !in_bad;
        bad_start_q      <= !in_header && in_bad && in_codeword_start;
        check_good_q     <= (header_check(in_data[31:8]) == in_data[7:0]);
        sequence_match_q <= (in_data[30:16] == sequence_expected_q);
        sequence_next_q  <= in_data[30:16] + 15'd1;
        pointer_valid_q  <= !in_data[15];
        pointer_zero_q   <= (in_data[15:8] == 8'd0);
        pointer_one_q    <= (in_data[15:8] == 8'd1);
        pointer_none_q   <= in_data[15];
        video_q          <= (in_data[31:28] == TYPE_VIDEO);
        response_q       <= (in_data[31:28] == TYPE_RESPONSE);
        gpio_q           <= (in_data[31:28] == TYPE_GPIO);
        channel_select_q <= 4'b0001 << in_data[27:26];
        enabled_q        <= channel_enable[in_data[27:26]];
        length_zero_q    <= (in_data[11:0] == 12'd0);
        length_one_q     <= (in_data[11:0] == 12'd1);
      end
    end
  end

  logic [1:0] word_channel;
  logic       line_start_flag;
  logic       line_end_flag;
  logic       frame_start_flag;

  assign word_channel     = word_q[27:26];
  assign line_start_flag  = word_q[25];
  assign line_end_flag    = word_q[24];
  assign frame_start_flag = word_q[23];

  // Apply the frame header rules. The expected pointer is the number of words still due in the
  // open packet, or 255 when the packet runs past this frame.
  logic stepping;
  logic big_remainder;
  logic pointer_match;
  logic header_word;
  logic sequence_gap;
  logic mismatch;
  logic header_restart;
  logic resume;
  logic restart;
  logic packet_open;

  assign stepping       = active_q && !seeking_q;
  assign big_remainder  = |remaining_q[11:7];
  assign pointer_match  = big_remainder ? pointer_none_q : (word_q[15:8] == {1'b0, remaining_q[6:0]});
  assign header_word    = word_valid_q && header_q && !flush;
  assign sequence_gap   = header_word && check_good_q && !lock_start_q && sequence_known_q && !sequence_match_q;
  assign mismatch       = header_word && check_good_q && !lock_start_q && !sequence_gap && stepping && !pointer_match;
  assign header_restart = lock_start_q || !check_good_q || sequence_gap || mismatch;
  assign resume         = header_word && check_good_q && (header_restart || !active_q || seeking_q) && pointer_valid_q;
  assign restart        = flush || (header_word && header_restart) || (word_valid_q && bad_start_q);
  assign packet_open    = stepping && !at_header_q;

  // apply the packet header rules
  logic packet_header;
  logic payload_word;
  logic video_header;
  logic channel_open;
  logic channel_has_word;
  logic disabled_drop;
  logic repeated_start;
  logic zero_line;
  logic open_line;
  logic continue_line;
  logic end_at_header;

  assign packet_header    = word_valid_q && payload_q && active_q && at_header_q && !flush;
  assign payload_word     = word_valid_q && payload_q && active_q && !at_header_q && !flush;
  assign video_header     = packet_header && video_q;
  assign channel_open     = |(open_q & channel_select_q);
  assign channel_has_word = |(has_word_q & channel_select_q);
  assign disabled_drop    = video_header && !enabled_q && channel_open;
  assign repeated_start   = video_header && enabled_q && line_start_flag && channel_open;
  assign zero_line        = video_header && enabled_q && length_zero_q && line_end_flag
                            && (line_start_flag || (channel_open && !channel_has_word));
  assign open_line        = video_header && enabled_q && line_start_flag && !zero_line;
  assign continue_line    = video_header && enabled_q && !line_start_flag && channel_open;
  assign end_at_header    = continue_line && length_zero_q && line_end_flag && channel_has_word;

  // route the payload words
  logic line_word;
  logic line_last;
  logic response_word;

  assign line_word     = payload_word && !seeking_q && packet_write_q;
  assign line_last     = line_word && last_q && packet_end_q;
  assign response_word = payload_word && !seeking_q && packet_response_q;

  // collect the lines to drop, close and open
  logic [3:0] abort_lines;
  logic [3:0] close_lines;
  logic [3:0] opened_lines;
  logic [3:0] packet_channel_select;

  assign packet_channel_select = 4'b0001 << packet_channel_q;
  assign abort_lines  = restart ? open_q
                      : (channel_select_q & {4{disabled_drop || repeated_start || (zero_line && channel_open)}});
  assign close_lines  = (channel_select_q & {4{zero_line || end_at_header}})
                      | (packet_channel_select & {4{line_last}});
  assign opened_lines = channel_select_q & {4{open_line}};

  // advance the parse state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q            <= 1'b0;
      seeking_q           <= 1'b0;
      remaining_q         <= '0;
      at_header_q         <= 1'b1;
      last_q              <= 1'b0;
      packet_write_q      <= 1'b0;
      packet_channel_q    <= '0;
      packet_end_q        <= 1'b0;
      packet_response_q   <= 1'b0;
      packet_gpio_q       <= 1'b0;
      open_q              <= '0;
      has_word_q          <= '0;
      sequence_known_q    <= 1'b0;
      sequence_expected_q <= '0;
    end else begin
      if (resume) begin
        active_q       <= 1'b1;
        seeking_q      <= 1'b1;
        remaining_q    <= {5'd0, word_q[14:8]};
        at_header_q    <= pointer_zero_q;
        last_q         <= pointer_one_q;
        packet_write_q <= 1'b0;
      end else if (restart || (header_word && seeking_q)) begin
        active_q       <= 1'b0;
        seeking_q      <= 1'b0;
        packet_write_q <= 1'b0;
      end else if (packet_header) begin
        seeking_q         <= 1'b0;
        remaining_q       <= word_q[11:0];
        at_header_q       <= length_zero_q;
        last_q            <= length_one_q;
        packet_write_q    <= (open_line || continue_line) && !length_zero_q;
        packet_channel_q  <= word_channel;
        packet_end_q      <= line_end_flag;
        packet_response_q <= response_q;
        packet_gpio_q     <= gpio_q;
      end else if (payload_word) begin
        remaining_q <= remaining_q - 12'd1;
        at_header_q <= last_q;
        last_q      <= (remaining_q == 12'd2);
      end

      open_q     <= (open_q & ~abort_lines & ~close_lines) | opened_lines;
      has_word_q <= (has_word_q & ~opened_lines) | (packet_channel_select & {4{line_word}});

      if (flush || (header_word && lock_start_q)) begin
        sequence_known_q <= 1'b0;
      end
      if (header_word && check_good_q) begin
        sequence_known_q    <= 1'b1;
        sequence_expected_q <= sequence_next_q;
      end
    end
  end

  // drive the line buffer bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_abort       <= '0;
      lb_start       <= 1'b0;
      lb_valid       <= 1'b0;
      lb_end         <= 1'b0;
      lb_channel     <= '0;
      lb_data        <= '0;
      lb_frame_start <= 1'b0;
    end else begin
      lb_abort <= abort_lines;
      lb_start <= open_line;
      lb_valid <= line_word;
      lb_end   <= line_last || end_at_header;
      if (video_header) begin
        lb_channel     <= word_channel;
        lb_frame_start <= frame_start_flag;
      end
      if (line_word) begin
        lb_channel <= packet_channel_q;
        lb_data    <= word_q;
      end
    end
  end

  // A line buffer needs its clock only for the bus cycles that carry its channel, so the gate
  // bank registers which channel the bus will carry in the next cycle.
  logic       bus_next;
  logic [1:0] channel_next;

  assign bus_next     = open_line || line_word || end_at_header;
  assign channel_next = line_word ? packet_channel_q : word_channel;

  for (genvar c = 0; c < 4; c++) begin : g_next
    assign lb_next[c] = abort_lines[c] || (bus_next && (channel_next == 2'(c)));
  end

  // capture responses and the camera GPIO status
  logic response_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending_q <= 1'b0;
      resp_data          <= '0;
      camera_gpio        <= '0;
    end else begin
      response_pending_q <= response_word;
      if (response_word) begin
        resp_data <= word_q;
      end
      if (payload_word && !seeking_q && packet_gpio_q) begin
        camera_gpio <= word_q;
      end
    end
  end

  // Qualify the write with the FIFO's full flag in the cycle in which it lands, so that
  // back-to-back responses never overrun the last free entry.
  assign resp_write = response_pending_q && !resp_full;

  // Count an aborted line only where its buffer still holds it, since a line dropped for room
  // has already counted as an overflow.
  logic [3:0] lost_lines;
  logic       zero_extra_q;

  assign lost_lines = lb_abort & line_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame               <= 1'b0;
      ev_header_error        <= 1'b0;
      ev_sequence_gap        <= 1'b0;
      ev_lock                <= 1'b0;
      ev_pointer_mismatch    <= 1'b0;
      ev_packet_dropped      <= 1'b0;
      ev_response_dropped    <= 1'b0;
      ev_lines_dropped_error <= '0;
      zero_extra_q           <= 1'b0;
    end else begin
      ev_frame               <= header_word && check_good_q;
      ev_header_error        <= header_word && !check_good_q;
      ev_sequence_gap        <= sequence_gap;
      ev_lock                <= header_word && lock_start_q;
      ev_pointer_mismatch    <= mismatch;
      ev_packet_dropped      <= restart && packet_open;
      ev_response_dropped    <= response_pending_q && resp_full;
      zero_extra_q           <= zero_line && line_start_flag;
      ev_lines_dropped_error <= 3'(lost_lines[0]) + 3'(lost_lines[1]) + 3'(lost_lines[2]) + 3'(lost_lines[3])
                                + 3'(zero_extra_q);
    end
  end

  // keep the region clock running while work is pending
  logic flush_work;

  assign flush_work = flush && (active_q || sequence_known_q || (|open_q));
  assign in_step    = stepping;
  assign busy       = in_valid || word_valid_q || flush_work || (|lb_abort) || lb_start || lb_valid || lb_end
                      || response_pending_q || ev_frame || ev_header_error || ev_sequence_gap || ev_lock
                      || ev_pointer_mismatch || ev_packet_dropped || ev_response_dropped || zero_extra_q
                      || (|ev_lines_dropped_error);

endmodule
