// Video output port

module output_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       desc_valid,
  input  logic [3:0][10:0] desc_words,
  input  logic [3:0]       desc_frame_start,
  input  logic [3:0][63:0] rd_data,
  input  logic             m_axis_tready,
  output logic [3:0]       rd_en,
  output logic [3:0]       desc_pop,
  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic             m_axis_tuser,
  output logic [1:0]       m_axis_tdest,
  output logic             m_axis_tvalid,
  output logic             busy
);

  typedef struct packed {
    logic       last;
    logic       user;
    logic       half;
    logic [1:0] dest;
  } beat_tag_t;

  logic        reading_q;
  logic [1:0]  channel_q;
  logic [1:0]  last_grant_q;
  logic [9:0]  entries_left_q;
  logic        final_entry_q;
  logic        line_odd_q;
  logic        line_frame_q;
  logic        first_beat_q;
  logic [3:0]  rd_en_q;
  logic [3:0]  desc_pop_q;
  beat_tag_t   issue_tag_q;
  logic        fetch_valid_q;
  beat_tag_t   fetch_tag_q;
  logic [1:0]  count_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [7:0]  out_keep_q;
  logic        out_last_q;
  logic        out_user_q;
  logic [1:0]  out_dest_q;
  logic [63:0] skid_data_q [2];
  beat_tag_t   skid_tag_q [2];
  logic [1:0]  skid_count_q;
  logic        skid_write_slot_q;
  logic        skid_read_slot_q;

  // grant round-robin, skipping a channel whose pop is still in flight
  logic [3:0]  candidates;
  logic        grant;
  logic [1:0]  grant_channel;
  logic [10:0] grant_words;
  logic [9:0]  grant_entries;

  assign candidates = desc_valid & ~desc_pop_q;

  always_comb begin
    grant         = 1'b0;
    grant_channel = last_grant_q;
    for (int i = 4; i >= 1; i--) begin
      if (candidates[2'(last_grant_q + 2'(i))]) begin
        grant         = !reading_q;
        grant_channel = 2'(last_grant_q + 2'(i));
      end
    end
  end

  assign grant_words   = desc_words[grant_channel];
  assign grant_entries = grant_words[10:1] + 10'(grant_words[0]);

  // Issue one read a cycle while room is left. count_q holds the beats in the output register,
  // the skid buffer and the SRAM read pipeline, and a read is issued only while at most two of
  // them remain after this cycle's transfer, so the three places never overflow.
  logic      consume;
  logic      issue;
  beat_tag_t issue_tag;

  assign consume        = out_valid_q && m_axis_tready;
  assign issue          = reading_q && ((count_q != 2'd3) || consume);
  assign issue_tag.last = final_entry_q;
  assign issue_tag.user = first_beat_q && line_frame_q;
  assign issue_tag.half = final_entry_q && line_odd_q;
  assign issue_tag.dest = channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q      <= 1'b0;
      channel_q      <= '0;
      last_grant_q   <= 2'd3;
      entries_left_q <= '0;
      final_entry_q  <= 1'b0;
      line_odd_q     <= 1'b0;
      line_frame_q   <= 1'b0;
      first_beat_q   <= 1'b0;
      rd_en_q        <= '0;
      desc_pop_q     <= '0;
      issue_tag_q    <= '0;
    end else begin
      rd_en_q    <= '0;
      desc_pop_q <= '0;
      if (grant) begin
        reading_q      <= 1'b1;
        channel_q      <= grant_channel;
        last_grant_q   <= grant_channel;
        entries_left_q <= grant_entries;
        final_entry_q  <= (grant_entries == 10'd1);
        line_odd_q     <= grant_words[0];
        line_frame_q   <= desc_frame_start[grant_channel];
        first_beat_q   <= 1'b1;
      end
      if (issue) begin
        rd_en_q[channel_q] <= 1'b1;
        issue_tag_q        <= issue_tag;
        entries_left_q     <= entries_left_q - 10'd1;
        final_entry_q      <= (entries_left_q == 10'd2);
        first_beat_q       <= 1'b0;
        if (final_entry_q) begin
          reading_q             <= 1'b0;
          desc_pop_q[channel_q] <= 1'b1;
        end
      end
    end
  end

  // follow the read through the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_tag_q   <= '0;
      count_q       <= '0;
    end else begin
      fetch_valid_q <= |rd_en_q;
      fetch_tag_q   <= issue_tag_q;
      count_q       <= count_q + 2'(issue) - 2'(consume);
    end
  end

  // take the arriving beat, clearing the upper half after the last word of an odd line
  logic [1:0]  fetch_channel;
  logic [63:0] fetch_data;
  logic [63:0] arrive_data;

  assign fetch_channel = fetch_tag_q.dest;
  assign fetch_data    = rd_data[fetch_channel];
  assign arrive_data   = {fetch_data[63:32] & {32{!fetch_tag_q.half}}, fetch_data[31:0]};

  // Write every arriving beat into the free skid slot and let only the pointers follow TREADY,
  // so that the wide skid enables stay off the TREADY input path.
  logic        out_free;
  logic        from_skid;
  logic        keep_arrival;
  logic [1:0]  skid_count_next;
  logic [63:0] skid_head_data;
  beat_tag_t   skid_head_tag;

  assign out_free        = !out_valid_q || m_axis_tready;
  assign from_skid       = out_free && (skid_count_q != 2'd0);
  assign keep_arrival    = fetch_valid_q && !(out_free && (skid_count_q == 2'd0));
  assign skid_count_next = skid_count_q - 2'(from_skid) + 2'(keep_arrival);
  assign skid_head_data  = skid_data_q[skid_read_slot_q];
  assign skid_head_tag   = skid_tag_q[skid_read_slot_q];

  // Choose the next beat from registers alone, and let TREADY only enable the output register, so that the
  // input's path ends on one enable term.
  logic        next_from_skid;
  logic        next_valid;
  logic [63:0] next_data;
  beat_tag_t   next_tag;
  logic        out_load;

  assign next_from_skid = skid_count_q != 2'd0;
  assign next_valid     = next_from_skid || fetch_valid_q;
  assign next_data      = next_from_skid ? skid_head_data : arrive_data;
  assign next_tag       = next_from_skid ? skid_head_tag : fetch_tag_q;
  assign out_load       = out_free && next_valid;

  // load the output register from the skid buffer, else from the arriving beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
      out_keep_q <= '0;
      out_last_q <= 1'b0;
      out_user_q <= 1'b0;
      out_dest_q <= '0;
    end else if (out_load) begin
      out_data_q <= next_data;
      out_keep_q <= {{4{!next_tag.half}}, 4'hF};
      out_last_q <= next_tag.last;
      out_user_q <= next_tag.user;
      out_dest_q <= next_tag.dest;
    end
  end

  // move the skid pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q      <= '0;
      skid_write_slot_q <= 1'b0;
      skid_read_slot_q  <= 1'b0;
    end else begin
      skid_count_q      <= skid_count_next;
      skid_write_slot_q <= skid_write_slot_q ^ keep_arrival;
      skid_read_slot_q  <= skid_read_slot_q ^ from_skid;
    end
  end

  // fill the skid slot, which holds data only and needs no reset
  always_ff @(posedge clk) begin
    if (fetch_valid_q) begin
      skid_data_q[skid_write_slot_q] <= arrive_data;
      skid_tag_q[skid_write_slot_q]  <= fetch_tag_q;
    end
  end

  assign rd_en         = rd_en_q;
  assign desc_pop      = desc_pop_q;
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tkeep  = out_keep_q;
  assign m_axis_tlast  = out_last_q;
  assign m_axis_tuser  = out_user_q;
  assign m_axis_tdest  = out_dest_q;
  assign m_axis_tvalid = out_valid_q;
  assign busy          = reading_q || (count_q != 2'd0) || (|desc_pop_q);

endmodule
