// Forward word FIFO

module fwd_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        write,
  input  logic [33:0] wdata,
  input  logic        rd_clk,
  input  logic        rd_clk_free,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        read,
  output logic [33:0] rdata,
  output logic        empty,
  output logic        busy
);

  // convert between binary and Gray code
  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [33:0] storage_q [16];
  logic [4:0]  read_gray_q;

  // The write pointer is held in Gray code alone. A fwd reset clears the aligner but not this
  // pointer, so a write cut short by it can change one bit only and still leaves a valid pointer.
  logic [4:0] write_gray_q;
  logic [4:0] write_binary;
  logic [4:0] read_gray_sync;
  logic       full;
  logic       accept;

  assign write_binary = to_binary(write_gray_q);
  assign full         = (write_gray_q == {~read_gray_sync[4:3], read_gray_sync[2:0]});
  assign accept       = write && !full && !wr_clear;

  // advance the write pointer, dropping a write when full
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_gray_q <= '0;
    end else if (wr_clear) begin
      write_gray_q <= '0;
    end else if (accept) begin
      write_gray_q <= to_gray(write_binary + 5'd1);
    end
  end

  // store the entry
  always_ff @(posedge wr_clk) begin
    if (accept) begin
      storage_q[write_binary[3:0]] <= wdata;
    end
  end

  // synchronize the read pointer into the write domain
  sync_cell #(.WIDTH(5)) u_read_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  // synchronize the write pointer into the read domain
  logic [4:0] write_gray_sync;
  logic [4:0] write_gray_late_q;

  sync_cell #(.WIDTH(5)) u_write_gray_sync (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  // Judge empty one free-running cycle after the pointer is synchronized, so that busy can wake
  // the gated read clock before the first word may be taken.
  always_ff @(posedge rd_clk_free or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_late_q <= '0;
    end else begin
      write_gray_late_q <= write_gray_sync;
    end
  end

  // Advance the read pointer. A fwd reset leaves the write side as it is, and the clear empties the
  // FIFO by taking the synchronized write pointer.
  logic [4:0] read_binary_q;
  logic       pop;

  assign empty = rd_clear || (read_gray_q == write_gray_late_q);
  assign pop   = read && !empty;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (rd_clear) begin
      read_binary_q <= to_binary(write_gray_late_q);
      read_gray_q   <= write_gray_late_q;
    end else if (pop) begin
      read_binary_q <= read_binary_q + 5'd1;
      read_gray_q   <= to_gray(read_binary_q + 5'd1);
    end
  end

  // Clear the flag bits while empty, because the storage has no reset and a four-state
  // simulation would otherwise show unknown header flags to the decoder.
  logic [33:0] entry;

  assign entry = storage_q[read_binary_q[3:0]];
  assign rdata = {entry[33:32] & {2{!empty}}, entry[31:0]};
  assign busy  = (write_gray_sync != read_gray_q) || (write_gray_late_q != read_gray_q);

endmodule
