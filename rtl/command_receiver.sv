// Command push receiver

module command_receiver (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        hresetn_in_core_n,
  input  logic        push_request,
  input  logic [63:0] push_entry,
  input  logic        push_accepted,
  output logic        push,
  output logic [63:0] push_data,
  output logic        push_ack,
  output logic        push_result,
  output logic        busy
);

  logic request_synced;
  logic ack_q;
  logic result_q;

  // bring the request in on the free root
  sync_cell u_request_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (push_request),
    .q     (request_synced)
  );

  // A request still high while the AHB reset copy is low is left alone, so that
  // clearing the acknowledge never reads as a new push.
  assign push      = request_synced & !ack_q & hresetn_in_core_n;
  assign push_data = push_entry;

  // acknowledge and hold the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (!hresetn_in_core_n) begin
      ack_q <= 1'b0;
    end else if (push) begin
      ack_q <= 1'b1;
    end else if (!request_synced) begin
      ack_q <= 1'b0;
    end
  end

  // The result has no reset, because the AHB slave takes it on its synchronized copy of the
  // acknowledge, which still reads high for two hclk edges after a core reset.
  always_ff @(posedge clk) begin
    if (push) begin
      result_q <= push_accepted;
    end
  end

  assign push_ack    = ack_q;
  assign push_result = result_q;
  assign busy        = push | (ack_q & !(request_synced & hresetn_in_core_n));

endmodule
