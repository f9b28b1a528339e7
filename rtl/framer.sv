// Back-channel framer

module framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_in_bc_n,
  input  logic        request,
  input  logic [71:0] frame_hold,
  output logic        ack,
  output logic [7:0]  phy_tx_data,
  output logic        phy_tx_valid
);

  localparam logic [7:0]  START_BYTE = 8'h7E;
  localparam logic [3:0]  LAST_BYTE  = 4'd11;
  localparam logic [15:0] CRC_INIT   = 16'hFFFF;

  logic        request_synced;
  logic        ack_q;
  logic        active_q;
  logic [3:0]  index_q;
  logic [71:0] frame_q;
  logic [15:0] crc_q;
  logic [7:0]  data_q;
  logic        frame_done;
  logic        take;
  logic        send_frame;
  logic        send_check;
  logic [7:0]  next_byte;
  logic [15:0] crc_next;

  // CRC-16/CCITT over one byte, most significant bit first
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] state;
    state = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      state = state[15] ? ((state << 1) ^ 16'h1021) : (state << 1);
    end
    return state;
  endfunction

  // bring the request in
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Take a request at once when idle, or in the cycle of the last byte, so that the
  // next frame follows without a gap.
  assign frame_done = !active_q | (index_q == LAST_BYTE);
  assign take       = request_synced & !ack_q & core_reset_in_bc_n & frame_done;

  // Bytes 1 to 9 come from the top of the frame register, 10 and 11 from the CRC.
  assign send_frame = active_q & (index_q < 4'd9);
  assign send_check = active_q & (index_q >= 4'd9) & (index_q < LAST_BYTE);

  always_comb begin
    if (take) begin
      next_byte = START_BYTE;
    end else if (send_frame) begin
      next_byte = frame_q[71:64];
    end else if (send_check) begin
      next_byte = crc_q[15:8];
    end else begin
      next_byte = 8'h00;
    end
  end

  assign crc_next = crc_byte(crc_q, frame_q[71:64]);

  // step through the bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      index_q  <= '0;
    end else if (take) begin
      active_q <= 1'b1;
      index_q  <= '0;
    end else if (frame_done) begin
      active_q <= 1'b0;
      index_q  <= '0;
    end else begin
      index_q <= index_q + 4'd1;
    end
  end

  // hold the frame and shift out one byte a cycle
  always_ff @(posedge clk) begin
    if (take) begin
      frame_q <= frame_hold;
    end else if (send_frame) begin
      frame_q <= {frame_q[63:0], 8'h00};
    end
  end

  // accumulate the check and shift it out
  always_ff @(posedge clk) begin
    if (take) begin
      crc_q <= CRC_INIT;
    end else if (send_frame) begin
      crc_q <= crc_next;
    end else if (send_check) begin
      crc_q <= {crc_q[7:0], 8'h00};
    end
  end

  // register the PHY outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q       <= 8'h00;
      phy_tx_valid <= 1'b0;
    end else begin
      data_q       <= next_byte;
      phy_tx_valid <= take | send_frame | send_check;
    end
  end

  // acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (!core_reset_in_bc_n) begin
      ack_q <= 1'b0;
    end else if (take) begin
      ack_q <= 1'b1;
    end else if (!request_synced) begin
      ack_q <= 1'b0;
    end
  end

  assign ack         = ack_q;
  assign phy_tx_data = data_q;

endmodule
