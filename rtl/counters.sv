// Event counters and snapshot

module counters (
  input  logic             clk,
  input  logic             clk_free,
  input  logic             rst_n,
  input  logic             hresetn_in_core_n,
  input  logic             ev_frame,
  input  logic             ev_header_error,
  input  logic             ev_sequence_gap,
  input  logic             ev_lock,
  input  logic             ev_corrected,
  input  logic [1:0]       ev_symbols,
  input  logic             ev_uncorrectable,
  input  logic             ev_pointer_mismatch,
  input  logic             ev_packet_dropped,
  input  logic [3:0]       ev_committed,
  input  logic [2:0]       ev_lines_dropped_error,
  input  logic [3:0]       ev_overflow,
  input  logic             ev_response_dropped,
  input  logic             ev_slot_granted,
  input  logic             ev_slot_missed,
  input  logic             ev_command_frame,
  input  logic             in_step,
  input  logic [6:0]       queue_level,
  input  logic [31:0]      camera_gpio,
  input  logic             snapshot_request,
  output logic             snapshot_ack,
  output logic [15:0][31:0] counter_shadow,
  output logic [31:0]      core_status_shadow,
  output logic [31:0]      camera_gpio_shadow,
  output logic             busy
);

  logic [15:0][2:0]  increment;
  logic [15:0][2:0]  increment_q;
  logic [15:0][31:0] count_q;
  logic [15:0][31:0] counter_shadow_q;
  logic [31:0]       core_status_shadow_q;
  logic [31:0]       camera_gpio_shadow_q;
  logic              response_overflow_q;
  logic [31:0]       core_status;
  logic              request_synced;
  logic              capture;
  logic              ack_q;

  // sum the events of each counter
  assign increment[0]  = {2'b00, ev_frame};
  assign increment[1]  = {2'b00, ev_header_error};
  assign increment[2]  = {2'b00, ev_sequence_gap};
  assign increment[3]  = {2'b00, ev_lock};
  assign increment[4]  = {2'b00, ev_corrected};
  assign increment[5]  = ev_corrected ? {1'b0, ev_symbols} : 3'd0;
  assign increment[6]  = {2'b00, ev_uncorrectable};
  assign increment[7]  = {2'b00, ev_pointer_mismatch};
  assign increment[8]  = {2'b00, ev_packet_dropped};
  assign increment[9]  = 3'(ev_committed[0]) + 3'(ev_committed[1]) + 3'(ev_committed[2]) + 3'(ev_committed[3]);
  assign increment[10] = ev_lines_dropped_error;
  assign increment[11] = 3'(ev_overflow[0]) + 3'(ev_overflow[1]) + 3'(ev_overflow[2]) + 3'(ev_overflow[3]);
  assign increment[12] = {2'b00, ev_response_dropped};
  assign increment[13] = {2'b00, ev_slot_granted};
  assign increment[14] = {2'b00, ev_slot_missed};
  assign increment[15] = {2'b00, ev_command_frame};

  // Register the sums first, so that events from distant regions do not share a cycle
  // with the 32-bit adders. Every counter and the overflow flag lag by the same cycle.
  // The sums are registered on the free root, so that this region's clock has to run
  // only in the cycle after an event.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // count and wrap
  for (genvar i = 0; i < 16; i++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q[i] <= '0;
      end else if (increment_q[i] != 3'd0) begin
        count_q[i] <= count_q[i] + 32'(increment_q[i]);
      end
    end
  end

  // An overflow in the capture cycle belongs to the next snapshot, as for the counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_overflow_q <= 1'b0;
    end else if (increment_q[12][0]) begin
      response_overflow_q <= 1'b1;
    end else if (capture) begin
      response_overflow_q <= 1'b0;
    end
  end

  assign core_status = {17'd0, queue_level, 6'd0, response_overflow_q, in_step};

  // bring the snapshot request in on the free root
  sync_cell u_request_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (request_synced)
  );

  assign capture = request_synced & !ack_q & hresetn_in_core_n;

  // Capture everything in one cycle. The shadows have no reset, because the AHB slave reads them
  // without a synchronizer. Its valid flag masks them until the first capture after a reset.
  always_ff @(posedge clk) begin
    if (capture) begin
      counter_shadow_q     <= count_q;
      core_status_shadow_q <= core_status;
      camera_gpio_shadow_q <= camera_gpio;
    end
  end

  // acknowledge the capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (!hresetn_in_core_n) begin
      ack_q <= 1'b0;
    end else if (capture) begin
      ack_q <= 1'b1;
    end else if (!request_synced) begin
      ack_q <= 1'b0;
    end
  end

  assign snapshot_ack       = ack_q;
  assign counter_shadow     = counter_shadow_q;
  assign core_status_shadow = core_status_shadow_q;
  assign camera_gpio_shadow = camera_gpio_shadow_q;

  // An event in this cycle is counted at the end of the next one, from its registered sum.
  assign busy = (|increment) | capture | (ack_q & !(request_synced & hresetn_in_core_n));

endmodule
