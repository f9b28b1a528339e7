// Configuration receiver

module config_sync (
  input  logic       clk,
  input  logic       clk_free,
  input  logic       rst_n,
  input  logic       hresetn_in_core_n,
  input  logic       config_request,
  input  logic [3:0] config_channel_enable,
  input  logic [8:0] config_gate_permit,
  output logic       config_ack,
  output logic [3:0] channel_enable,
  output logic [8:0] gate_permit,
  output logic       busy
);

  localparam logic [3:0] CHANNEL_ENABLE_RESET = 4'hF;
  localparam logic [8:0] GATE_PERMIT_RESET    = 9'h000;

  logic       request_synced;
  logic       take;
  logic       ack_q;
  logic [3:0] channel_enable_q;
  logic [8:0] gate_permit_q;
  logic       at_reset_value;

  // bring the request in on the free root
  sync_cell u_request_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (request_synced)
  );

  assign take = request_synced & !ack_q & hresetn_in_core_n;

  // copy the held fields and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q            <= 1'b0;
      channel_enable_q <= CHANNEL_ENABLE_RESET;
      gate_permit_q    <= GATE_PERMIT_RESET;
    end else if (!hresetn_in_core_n) begin
      ack_q            <= 1'b0;
      channel_enable_q <= CHANNEL_ENABLE_RESET;
      gate_permit_q    <= GATE_PERMIT_RESET;
    end else if (take) begin
      ack_q            <= 1'b1;
      channel_enable_q <= config_channel_enable;
      gate_permit_q    <= config_gate_permit;
    end else if (!request_synced) begin
      ack_q <= 1'b0;
    end
  end

  assign at_reset_value = (channel_enable_q == CHANNEL_ENABLE_RESET) & (gate_permit_q == GATE_PERMIT_RESET);

  assign config_ack     = ack_q;
  assign channel_enable = channel_enable_q;
  assign gate_permit    = gate_permit_q;

  // The AHB reset copy clears this region, so its clock must run until the fields are back.
  assign busy = take | (ack_q & !(request_synced & hresetn_in_core_n)) | (!hresetn_in_core_n & !at_reset_value);

endmodule
