// Two-stage synchronizer

module sync_cell #(
  parameter int unsigned      WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture_q;
  logic [WIDTH-1:0] stable_q;

  // capture and settle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= RESET_VALUE;
      stable_q  <= RESET_VALUE;
    end else begin
      capture_q <= d;
      stable_q  <= capture_q;
    end
  end

  assign q = stable_q;

endmodule
