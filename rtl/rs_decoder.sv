// RS(132,128) decoder

module rs_decoder (
  input  logic        clk,
  input  logic [7:0]  bank_clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_header,
  input  logic        in_lock_start,
  output logic        fifo_read,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_header,
  output logic        out_lock_start,
  output logic        out_parity,
  output logic        out_codeword_start,
  output logic        out_bad,
  output logic        ev_corrected,
  output logic [1:0]  ev_symbols,
  output logic        ev_uncorrectable,
  output logic [7:0]  bank_busy,
  output logic        busy
);

  localparam logic [5:0] LAST_WORD     = 6'd32;
  localparam logic [1:0] LAST_CODEWORD = 2'd3;

  // A codeword leaves 42 cycles after its parity word arrives, so up to
  // 32 + 39 words wait behind the head register. The pointers must never
  // meet from behind, which needs 72 entries, and two more are spare.
  localparam int unsigned BUFFER_DEPTH = 74;

  logic        input_valid;
  logic [31:0] input_data;
  logic        input_header;
  logic        input_lock_start;

  logic        in_frame;
  logic [5:0]  write_word;
  logic [1:0]  write_codeword;
  logic        abort;
  logic        clear;
  logic        take_header;
  logic        take_word;
  logic        write_last;

  logic            syndrome_valid;
  logic [3:0][7:0] syndrome;

  logic       load;
  logic [7:0] locator1_start;
  logic [7:0] locator2_start;
  logic [7:0] forney_start;
  logic [7:0] forney_offset;
  logic [1:0] error_count;
  logic       solve_failed;

  logic            result_valid;
  logic            result_bad;
  logic [1:0]      result_count;
  logic [1:0][7:0] result_position;
  logic [1:0][7:0] result_value;
  logic            result_taken;

  logic        head_valid;
  logic [33:0] head_data;
  logic        head_header;
  logic        buffer_busy;
  logic [7:0]  bank_reach;

  logic [5:0]  read_word;
  logic        read_first;
  logic        read_last;
  logic        release_header;
  logic        release_word;
  logic        release_any;
  logic [31:0] correction;

  assign fifo_read = in_valid;

  // register the FIFO word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid & !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_data       <= in_data;
      input_header     <= in_header;
      input_lock_start <= in_lock_start;
    end
  end

  // A header inside a codeword breaks the frame count, so everything in
  // flight is discarded as by a flush and the decoder waits for a header.
  assign abort       = input_valid & input_header & (write_word != 6'd0);
  assign clear       = flush | abort;
  assign take_header = input_valid & input_header & !clear;
  assign take_word   = input_valid & !input_header & in_frame & !flush;
  assign write_last  = write_word == LAST_WORD;

  // count the codeword words of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame       <= 1'b0;
      write_word     <= '0;
      write_codeword <= '0;
    end else if (clear) begin
      in_frame       <= 1'b0;
      write_word     <= '0;
      write_codeword <= '0;
    end else if (take_header) begin
      in_frame       <= 1'b1;
      write_codeword <= '0;
    end else if (take_word) begin
      if (write_last) begin
        write_word     <= '0;
        write_codeword <= write_codeword + 2'd1;
        in_frame       <= write_codeword != LAST_CODEWORD;
      end else begin
        write_word <= write_word + 6'd1;
      end
    end
  end

  // syndromes
  rs_syndrome u_syndrome (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (clear),
    .word_valid     (take_word),
    .word_first     (write_word == 6'd0),
    .word_last      (write_last),
    .word_data      (input_data),
    .syndrome_valid (syndrome_valid),
    .syndrome       (syndrome)
  );

  // key equation
  rs_key_equation u_key_equation (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (clear),
    .syndrome_valid (syndrome_valid),
    .syndrome       (syndrome),
    .load           (load),
    .locator1_start (locator1_start),
    .locator2_start (locator2_start),
    .forney_start   (forney_start),
    .forney_offset  (forney_offset),
    .error_count    (error_count),
    .solve_failed   (solve_failed)
  );

  // Chien search and Forney
  rs_chien_forney u_chien_forney (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (clear),
    .load            (load),
    .locator1_start  (locator1_start),
    .locator2_start  (locator2_start),
    .forney_start    (forney_start),
    .forney_offset   (forney_offset),
    .error_count     (error_count),
    .solve_failed    (solve_failed),
    .result_taken    (result_taken),
    .result_valid    (result_valid),
    .result_bad      (result_bad),
    .result_count    (result_count),
    .result_position (result_position),
    .result_value    (result_value)
  );

  // delay buffer
  rs_delay_buffer #(
    .WIDTH     (34),
    .DEPTH     (BUFFER_DEPTH),
    .BANK_SIZE (10)
  ) u_delay_buffer (
    .clk        (clk),
    .bank_clk   (bank_clk),
    .rst_n      (rst_n),
    .flush      (clear),
    .write      (take_header | take_word),
    .write_data ({input_header, input_lock_start, input_data}),
    .read       (release_any),
    .head_valid (head_valid),
    .head_data  (head_data),
    .bank_reach (bank_reach),
    .busy       (buffer_busy)
  );

  // Only a FIFO word taken in this cycle is written in the next one.
  assign bank_busy = in_valid ? bank_reach : 8'd0;

  // release a codeword once its search has ended
  assign head_header    = head_data[33];
  assign read_first     = read_word == 6'd0;
  assign read_last      = read_word == LAST_WORD;
  assign release_header = head_valid & head_header;
  assign release_word   = head_valid & !head_header & (!read_first | result_valid);
  assign release_any    = release_header | release_word;
  assign result_taken   = release_word & read_last;

  // count the released codeword words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (clear) begin
      read_word <= '0;
    end else if (release_word) begin
      read_word <= read_last ? 6'd0 : read_word + 6'd1;
    end
  end

  // build the correction of the head word
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0] position;
    logic       hit0;
    logic       hit1;

    assign position = {read_word, 2'(lane)};
    assign hit0     = !head_header & (result_count != 2'd0) & (result_position[0] == position);
    assign hit1     = !head_header & result_count[1] & (result_position[1] == position);

    assign correction[31 - 8 * lane -: 8] = (result_value[0] & {8{hit0}}) ^ (result_value[1] & {8{hit1}});
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid          <= 1'b0;
      out_data           <= '0;
      out_header         <= 1'b0;
      out_lock_start     <= 1'b0;
      out_parity         <= 1'b0;
      out_codeword_start <= 1'b0;
      out_bad            <= 1'b0;
      ev_corrected       <= 1'b0;
      ev_symbols         <= 2'd0;
      ev_uncorrectable   <= 1'b0;
    end else if (clear) begin
      out_valid          <= 1'b0;
      out_header         <= 1'b0;
      out_lock_start     <= 1'b0;
      out_parity         <= 1'b0;
      out_codeword_start <= 1'b0;
      out_bad            <= 1'b0;
      ev_corrected       <= 1'b0;
      ev_symbols         <= 2'd0;
      ev_uncorrectable   <= 1'b0;
    end else begin
      out_valid          <= release_any;
      out_header         <= release_header;
      out_lock_start     <= release_header & head_data[32];
      out_parity         <= release_word & read_last;
      out_codeword_start <= release_word & read_first;
      out_bad            <= release_word & result_bad;
      ev_corrected       <= release_word & read_first & (result_count != 2'd0);
      ev_symbols         <= (release_word & read_first) ? result_count : 2'd0;
      ev_uncorrectable   <= release_word & read_first & result_bad;
      if (release_any) begin
        out_data <= head_data[31:0] ^ correction;
      end
    end
  end

  // The syndrome, key equation and search stages need no term of their own,
  // because the words of their codeword wait in the buffer until the result
  // has been taken.
  assign busy = in_valid
              | input_valid
              | buffer_busy
              | out_valid
              | (flush & in_frame);

endmodule
