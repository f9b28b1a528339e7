// Reed-Solomon syndromes

module rs_syndrome (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            word_valid,
  input  logic            word_first,
  input  logic            word_last,
  input  logic [31:0]     word_data,
  output logic            syndrome_valid,
  output logic [3:0][7:0] syndrome
);

  import rs_pkg::*;

  logic [3:0][7:0] syndrome_next;

  // fold four symbols into each syndrome by Horner's rule
  for (genvar j = 0; j < 4; j++) begin : g_root
    localparam logic [7:0] WORD_SHIFT = alpha_power(4 * j);
    localparam logic [7:0] SHIFT0     = alpha_power(3 * j);
    localparam logic [7:0] SHIFT1     = alpha_power(2 * j);
    localparam logic [7:0] SHIFT2     = alpha_power(j);

    logic [7:0] previous;

    assign previous = word_first ? 8'h00 : syndrome[j];

    assign syndrome_next[j] = gf_multiply(previous, WORD_SHIFT)
                            ^ gf_multiply(word_data[31:24], SHIFT0)
                            ^ gf_multiply(word_data[23:16], SHIFT1)
                            ^ gf_multiply(word_data[15:8], SHIFT2)
                            ^ word_data[7:0];
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (word_valid) begin
      syndrome <= syndrome_next;
    end
  end

  // mark the parity word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= word_valid & word_last & !flush;
    end
  end

endmodule
