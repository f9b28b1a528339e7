// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic capture_q;
  logic stable_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      capture_q <= 1'b0;
      stable_q  <= 1'b0;
    end else begin
      capture_q <= 1'b1;
      stable_q  <= capture_q;
    end
  end

  // Scan takes the pin directly so that the tester controls every reset.
  assign rst_n_out = scan_mode ? rst_n_in : stable_q;

endmodule
