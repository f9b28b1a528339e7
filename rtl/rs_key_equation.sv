// Reed-Solomon key equation for two errors

module rs_key_equation (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            syndrome_valid,
  input  logic [3:0][7:0] syndrome,
  output logic            load,
  output logic [7:0]      locator1_start,
  output logic [7:0]      locator2_start,
  output logic [7:0]      forney_start,
  output logic [7:0]      forney_offset,
  output logic [1:0]      error_count,
  output logic            solve_failed
);

  import rs_pkg::*;

  // The search starts at symbol 0, the coefficient of x^131, so its terms
  // begin at sigma1 alpha^-131, sigma2 alpha^-262 and S0 alpha^131 / sigma1.
  localparam logic [7:0] LOCATOR1_FIRST = alpha_power(124);
  localparam logic [7:0] LOCATOR2_FIRST = alpha_power(248);
  localparam logic [7:0] FORNEY_FIRST   = alpha_power(131);

  logic       stage1_valid;
  logic [7:0] stage1_determinant;
  logic [7:0] stage1_numerator1;
  logic [7:0] stage1_numerator2;
  logic [7:0] stage1_s0;
  logic [7:0] stage1_s1;
  logic       stage1_s0_zero;
  logic       stage1_all_zero;

  logic       stage2_valid;
  logic [7:0] stage2_inverse_determinant;
  logic [7:0] stage2_inverse_s0;
  logic [7:0] stage2_numerator1;
  logic [7:0] stage2_numerator2;
  logic [7:0] stage2_s0;
  logic [7:0] stage2_s1;
  logic       stage2_two_errors;
  logic [1:0] stage2_count;
  logic       stage2_failed;

  logic       stage3_valid;
  logic [7:0] stage3_sigma1;
  logic [7:0] stage3_sigma2;
  logic [7:0] stage3_s0;
  logic [7:0] stage3_s1;
  logic [1:0] stage3_count;
  logic       stage3_failed;

  logic       stage4_valid;
  logic [7:0] stage4_inverse_sigma1;
  logic [7:0] stage4_locator1;
  logic [7:0] stage4_locator2;
  logic [7:0] stage4_scaled_s0;
  logic [7:0] stage4_s0;
  logic [7:0] stage4_s1;
  logic [1:0] stage4_count;
  logic       stage4_failed;

  logic [7:0] inverse_determinant;
  logic [7:0] inverse_s0;
  logic [7:0] inverse_sigma1;
  logic       two_errors;
  logic       one_error;
  logic [7:0] sigma1_numerator;
  logic [7:0] sigma1_scale;

  // advance the stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= syndrome_valid & !flush;
      stage2_valid <= stage1_valid & !flush;
      stage3_valid <= stage2_valid & !flush;
      stage4_valid <= stage3_valid & !flush;
    end
  end

  // stage 1: determinant and numerators of sigma
  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      stage1_determinant <= gf_square(syndrome[1]) ^ gf_multiply(syndrome[0], syndrome[2]);
      stage1_numerator1  <= gf_multiply(syndrome[1], syndrome[2]) ^ gf_multiply(syndrome[0], syndrome[3]);
      stage1_numerator2  <= gf_square(syndrome[2]) ^ gf_multiply(syndrome[1], syndrome[3]);
      stage1_s0          <= syndrome[0];
      stage1_s1          <= syndrome[1];
      stage1_s0_zero     <= syndrome[0] == 8'h00;
      stage1_all_zero    <= syndrome == '0;
    end
  end

  // stage 2: classify and invert the divisors
  gf_inverse u_inverse_determinant (
    .value   (stage1_determinant),
    .inverse (inverse_determinant)
  );

  gf_inverse u_inverse_s0 (
    .value   (stage1_s0),
    .inverse (inverse_s0)
  );

  assign two_errors = stage1_determinant != 8'h00;
  assign one_error  = !two_errors & !stage1_s0_zero & (stage1_numerator2 == 8'h00);

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_inverse_determinant <= inverse_determinant;
      stage2_inverse_s0          <= inverse_s0;
      stage2_numerator1          <= stage1_numerator1;
      stage2_numerator2          <= stage1_numerator2;
      stage2_s0                  <= stage1_s0;
      stage2_s1                  <= stage1_s1;
      stage2_two_errors          <= two_errors;
      stage2_count               <= {two_errors, one_error};
      stage2_failed              <= !(two_errors | one_error | stage1_all_zero);
    end
  end

  // stage 3: locator coefficients
  assign sigma1_numerator = stage2_two_errors ? stage2_numerator1 : stage2_s1;
  assign sigma1_scale     = stage2_two_errors ? stage2_inverse_determinant : stage2_inverse_s0;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_sigma1 <= gf_multiply(sigma1_numerator, sigma1_scale);
      stage3_sigma2 <= gf_multiply(stage2_numerator2, stage2_inverse_determinant) & {8{stage2_two_errors}};
      stage3_s0     <= stage2_s0;
      stage3_s1     <= stage2_s1;
      stage3_count  <= stage2_count;
      stage3_failed <= stage2_failed;
    end
  end

  // stage 4: invert sigma1 and scale the first Chien terms
  gf_inverse u_inverse_sigma1 (
    .value   (stage3_sigma1),
    .inverse (inverse_sigma1)
  );

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_inverse_sigma1 <= inverse_sigma1;
      stage4_locator1       <= gf_multiply(stage3_sigma1, LOCATOR1_FIRST);
      stage4_locator2       <= gf_multiply(stage3_sigma2, LOCATOR2_FIRST);
      stage4_scaled_s0      <= gf_multiply(stage3_s0, FORNEY_FIRST);
      stage4_s0             <= stage3_s0;
      stage4_s1             <= stage3_s1;
      stage4_count          <= stage3_count;
      stage4_failed         <= stage3_failed;
    end
  end

  // stage 5: Forney terms, registered by the search
  assign load           = stage4_valid;
  assign locator1_start = stage4_locator1;
  assign locator2_start = stage4_locator2;
  assign forney_start   = gf_multiply(stage4_scaled_s0, stage4_inverse_sigma1);
  assign forney_offset  = gf_multiply(stage4_s1, stage4_inverse_sigma1) ^ stage4_s0;
  assign error_count    = stage4_count;
  assign solve_failed   = stage4_failed;

endmodule
