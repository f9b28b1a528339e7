// Chien search and Forney values

module rs_chien_forney (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            load,
  input  logic [7:0]      locator1_start,
  input  logic [7:0]      locator2_start,
  input  logic [7:0]      forney_start,
  input  logic [7:0]      forney_offset,
  input  logic [1:0]      error_count,
  input  logic            solve_failed,
  input  logic            result_taken,
  output logic            result_valid,
  output logic            result_bad,
  output logic [1:0]      result_count,
  output logic [1:0][7:0] result_position,
  output logic [1:0][7:0] result_value
);

  import rs_pkg::*;

  localparam logic [5:0] LAST_WORD      = 6'd32;
  localparam logic [7:0] LOCATOR1_STEP  = alpha_power(4);
  localparam logic [7:0] LOCATOR2_STEP  = alpha_power(8);
  localparam logic [7:0] FORNEY_STEP    = alpha_power(251);

  logic       search_active;
  logic [5:0] search_word;
  logic [7:0] locator1_term;
  logic [7:0] locator2_term;
  logic [7:0] forney_term;
  logic [7:0] value_offset;
  logic [1:0] expected_count;
  logic       expected_failed;

  logic [3:0]      root;
  logic [3:0][7:0] value;

  logic            lane_valid;
  logic            lane_first;
  logic            lane_last;
  logic [5:0]      lane_word;
  logic [3:0]      lane_root;
  logic [3:0][7:0] lane_value;
  logic [1:0]      lane_expected_count;
  logic            lane_solve_failed;

  logic [1:0] found_count;
  logic [7:0] first_position;
  logic [7:0] first_value;
  logic [7:0] last_position;
  logic [7:0] last_value;

  logic [1:0] previous_count;
  logic [1:0] roots_here;
  logic [1:0] total_count;
  logic       any_root;
  logic       take_first;
  logic [1:0] lowest_lane;
  logic [1:0] highest_lane;
  logic [7:0] first_position_next;
  logic [7:0] first_value_next;
  logic [7:0] last_position_next;
  logic [7:0] last_value_next;
  logic       codeword_failed;

  // walk the 33 words of a codeword
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_word   <= '0;
    end else if (flush) begin
      search_active <= 1'b0;
      search_word   <= '0;
    end else if (load) begin
      search_active <= 1'b1;
      search_word   <= '0;
    end else if (search_active) begin
      search_active <= search_word != LAST_WORD;
      search_word   <= search_word + 6'd1;
    end
  end

  // step the locator and Forney terms by four positions
  always_ff @(posedge clk) begin
    if (load) begin
      locator1_term   <= locator1_start;
      locator2_term   <= locator2_start;
      forney_term     <= forney_start;
      value_offset    <= forney_offset;
      expected_count  <= error_count;
      expected_failed <= solve_failed;
    end else if (search_active) begin
      locator1_term <= gf_multiply(locator1_term, LOCATOR1_STEP);
      locator2_term <= gf_multiply(locator2_term, LOCATOR2_STEP);
      forney_term   <= gf_multiply(forney_term, FORNEY_STEP);
    end
  end

  // evaluate the locator and error value at each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam logic [7:0] LOCATOR1_SHIFT = alpha_power(lane);
    localparam logic [7:0] LOCATOR2_SHIFT = alpha_power(2 * lane);
    localparam logic [7:0] FORNEY_SHIFT   = alpha_power(255 - lane);

    logic [7:0] locator;

    assign locator = 8'h01
                   ^ gf_multiply(locator1_term, LOCATOR1_SHIFT)
                   ^ gf_multiply(locator2_term, LOCATOR2_SHIFT);

    assign root[lane]  = locator == 8'h00;
    assign value[lane] = gf_multiply(forney_term, FORNEY_SHIFT) ^ value_offset;
  end

  // register the lane results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= search_active & !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (search_active) begin
      lane_first          <= search_word == 6'd0;
      lane_last           <= search_word == LAST_WORD;
      lane_word           <= search_word;
      lane_root           <= root;
      lane_value          <= value;
      lane_expected_count <= expected_count;
      lane_solve_failed   <= expected_failed;
    end
  end

  // pick the first and last root of the word
  assign lowest_lane  = lane_root[0] ? 2'd0 : lane_root[1] ? 2'd1 : lane_root[2] ? 2'd2 : 2'd3;
  assign highest_lane = lane_root[3] ? 2'd3 : lane_root[2] ? 2'd2 : lane_root[1] ? 2'd1 : 2'd0;

  // A degree-2 locator has at most two roots, so two count bits suffice.
  assign previous_count = lane_first ? 2'd0 : found_count;
  assign roots_here     = 2'(lane_root[0]) + 2'(lane_root[1]) + 2'(lane_root[2]) + 2'(lane_root[3]);
  assign total_count    = previous_count + roots_here;
  assign any_root       = lane_root != 4'd0;
  assign take_first     = any_root & (previous_count == 2'd0);

  assign first_position_next = take_first ? {lane_word, lowest_lane} : first_position;
  assign first_value_next    = take_first ? lane_value[lowest_lane] : first_value;
  assign last_position_next  = any_root ? {lane_word, highest_lane} : last_position;
  assign last_value_next     = any_root ? lane_value[highest_lane] : last_value;

  assign codeword_failed = lane_solve_failed | (total_count != lane_expected_count);

  // collect the roots
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      found_count    <= total_count;
      first_position <= first_position_next;
      first_value    <= first_value_next;
      last_position  <= last_position_next;
      last_value     <= last_value_next;
    end
  end

  // hold the result until its codeword has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_bad   <= 1'b0;
      result_count <= 2'd0;
    end else if (flush) begin
      result_valid <= 1'b0;
    end else if (lane_valid & lane_last) begin
      result_valid <= 1'b1;
      result_bad   <= codeword_failed;
      result_count <= codeword_failed ? 2'd0 : lane_expected_count;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid & lane_last) begin
      result_position <= {last_position_next, first_position_next};
      result_value    <= {last_value_next, first_value_next};
    end
  end

endmodule
