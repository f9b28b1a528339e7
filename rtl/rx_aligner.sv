// Forward link aligner

module rx_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        toggle_rst_n,
  input  logic        core_reset_in_fwd_n,
  input  logic [31:0] phy_rx_data,
  input  logic        phy_rx_valid,
  output logic        fifo_write,
  output logic [33:0] fifo_wdata,
  output logic        slot_toggle
);

  localparam logic [31:0] MARKER    = 32'h1ACFFC1D;
  localparam logic [7:0]  LAST_WORD = 8'd133;

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    VERIFY = 2'd1,
    LOCK   = 2'd2
  } state_t;

  // compute the header check, CRC-8 over 24 bits
  function automatic logic [7:0] header_check(input logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ bits[i]}} & 8'h07);
    end
    return crc;
  endfunction

  // register the raw word
  logic [31:0] raw_q;
  logic [31:0] previous_q;
  logic        raw_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid_q <= 1'b0;
      raw_q       <= '0;
      previous_q  <= '0;
    end else begin
      raw_valid_q <= phy_rx_valid;
      if (phy_rx_valid) begin
        raw_q      <= phy_rx_data;
        previous_q <= raw_q;
      end
    end
  end

  // compare every offset of the window with the marker
  logic [4:0]  offset_q;
  logic [63:0] window;
  logic [31:0] aligned;
  logic [31:0] match;
  logic [4:0]  lowest_match;

  assign window  = {previous_q, raw_q};
  assign aligned = window[6'd63 - 6'(offset_q) -: 32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      match[k] = (window[63-k -: 32] == MARKER);
    end
  end

  // pick the lowest matching offset
  always_comb begin
    lowest_match = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (match[k]) begin
        lowest_match = 5'(k);
      end
    end
  end

  // register the aligned word and the match results
  logic        window_valid_q;
  logic [31:0] aligned_q;
  logic        any_match_q;
  logic [4:0]  lowest_match_q;
  logic        expected_match_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q   <= 1'b0;
      aligned_q        <= '0;
      any_match_q      <= 1'b0;
      lowest_match_q   <= '0;
      expected_match_q <= 1'b0;
    end else begin
      window_valid_q <= raw_valid_q;
      if (raw_valid_q) begin
        aligned_q        <= aligned;
        any_match_q      <= |match;
        lowest_match_q   <= lowest_match;
        expected_match_q <= match[offset_q];
      end
    end
  end

  // track the frame position and the lock state
  state_t     state_q;
  logic [7:0] position_q;
  logic [1:0] count_q;
  logic       deliver_q;
  logic       lock_pending_q;
  logic       toggle_q;
  logic       at_marker;
  logic       at_header;
  logic       header_good;
  logic       frame_word;
  logic [7:0] position_next;

  assign at_marker     = (position_q == 8'd0);
  assign at_header     = (position_q == 8'd1);
  assign position_next = (position_q == LAST_WORD) ? 8'd0 : position_q + 8'd1;
  assign header_good   = (header_check(aligned_q[31:8]) == aligned_q[7:0]);
  assign frame_word    = window_valid_q && (state_q == LOCK) && deliver_q && !at_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q    <= HUNT;
      offset_q   <= '0;
      position_q <= '0;
      count_q    <= '0;
      deliver_q  <= 1'b0;
    end else if (window_valid_q) begin
      position_q <= position_next;
      case (state_q)
        HUNT: begin
          deliver_q <= 1'b0;
          if (any_match_q) begin
            state_q    <= VERIFY;
            offset_q   <= lowest_match_q;
            position_q <= 8'd1;
            count_q    <= 2'd1;
          end
        end
        VERIFY: begin
          if (at_marker) begin
            if (!expected_match_q) begin
              state_q <= HUNT;
            end else if (count_q == 2'd2) begin
              state_q   <= LOCK;
              count_q   <= 2'd0;
              deliver_q <= 1'b1;
            end else begin
              count_q <= count_q + 2'd1;
            end
          end
        end
        default: begin
          if (at_marker) begin
            if (expected_match_q) begin
              count_q <= 2'd0;
            end else if (count_q == 2'd3) begin
              state_q   <= HUNT;
              deliver_q <= 1'b0;
            end else begin
              count_q <= count_q + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Hold the lock-start flag until a header carrying it is written while the core is out of
  // reset, because the FIFO drops every write during the core reset copy.
  logic lock_gained;

  assign lock_gained = window_valid_q && (state_q == VERIFY) && at_marker && expected_match_q && (count_q == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_pending_q <= 1'b0;
    end else if (lock_gained) begin
      lock_pending_q <= 1'b1;
    end else if (fifo_write && fifo_wdata[33] && core_reset_in_fwd_n) begin
      lock_pending_q <= 1'b0;
    end
  end

  // write the frame words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_wdata <= '0;
    end else begin
      fifo_write <= frame_word;
      if (frame_word) begin
        fifo_wdata <= {at_header && lock_pending_q, at_header, aligned_q};
      end
    end
  end

  // The toggle keeps its level through a fwd reset alone, since the core would take its fall as
  // a slot. Only a reset that also holds the core in reset clears it.
  always_ff @(posedge clk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      toggle_q <= 1'b0;
    end else if (frame_word && at_header && header_good && aligned_q[31]) begin
      toggle_q <= !toggle_q;
    end
  end

  assign slot_toggle = toggle_q;

endmodule
