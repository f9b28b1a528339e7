// Back-channel slot control

module slot_control (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        slot_toggle,
  input  logic        bc_reset_in_core_n,
  input  logic [63:0] head,
  input  logic        empty,
  input  logic [7:0]  gpio_value,
  input  logic [7:0]  gpio_mask,
  input  logic        ack,
  output logic        pop,
  output logic        capture,
  output logic [71:0] frame_hold,
  output logic        slot_request,
  output logic        ev_slot_granted,
  output logic        ev_slot_missed,
  output logic        ev_command_frame,
  output logic        busy
);

  localparam logic [7:0] TYPE_COMMAND = 8'h01;
  localparam logic [7:0] TYPE_GPIO    = 8'h02;

  logic        toggle_synced;
  logic        ack_synced;
  logic        toggle_seen_q;
  logic [2:0]  warmup_q;
  logic        armed;
  logic        slot_edge;
  logic        transfer_open;
  logic        grant;
  logic        miss;
  logic        request_q;
  logic [71:0] frame_q;
  logic        granted_q;
  logic        missed_q;
  logic        command_q;

  // bring the toggle and the acknowledge in on the free root
  sync_cell u_toggle_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (slot_toggle),
    .q     (toggle_synced)
  );

  sync_cell u_ack_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_synced)
  );

  // The aligner keeps running through a core reset, so the toggle level seen first
  // after reset is adopted and not taken as a slot. The wait matches the GPIO
  // sampler, so that the first frame carries a settled GPIO value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup_q <= '0;
    end else if (!armed) begin
      warmup_q <= warmup_q + 3'd1;
    end
  end

  assign armed = warmup_q[2];

  // detect the slot edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_synced;
    end
  end

  assign slot_edge = armed & (toggle_synced ^ toggle_seen_q);

  // decide the slot
  assign transfer_open = request_q | ack_synced;
  assign grant         = slot_edge & !transfer_open & bc_reset_in_core_n;
  assign miss          = slot_edge & !grant;
  assign pop           = grant & !empty;
  assign capture       = grant & empty;

  // load the frame
  always_ff @(posedge clk) begin
    if (grant) begin
      if (empty) begin
        frame_q <= {TYPE_GPIO, gpio_value, gpio_mask, 48'h0};
      end else begin
        frame_q <= {TYPE_COMMAND, head};
      end
    end
  end

  // run the four-phase request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (!bc_reset_in_core_n) begin
      request_q <= 1'b0;
    end else if (grant) begin
      request_q <= 1'b1;
    end else if (ack_synced) begin
      request_q <= 1'b0;
    end
  end

  // register the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_q <= 1'b0;
      missed_q  <= 1'b0;
      command_q <= 1'b0;
    end else begin
      granted_q <= grant;
      missed_q  <= miss;
      command_q <= pop;
    end
  end

  assign frame_hold       = frame_q;
  assign slot_request     = request_q;
  assign ev_slot_granted  = granted_q;
  assign ev_slot_missed   = missed_q;
  assign ev_command_frame = command_q;

  assign busy = !armed | (toggle_synced ^ toggle_seen_q) | transfer_open | granted_q | missed_q | command_q;

endmodule
