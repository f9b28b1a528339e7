// Response FIFO, core to hclk

module response_fifo (
  input  logic        wr_clk,
  input  logic        wr_clk_free,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        read,
  output logic [31:0] rdata,
  output logic        empty,
  output logic [3:0]  level
);

  logic [31:0] entry_q [8];
  logic [3:0]  write_gray_q;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray_synced;
  logic [3:0]  write_binary_synced;
  logic        write_taken;
  logic [3:0]  read_gray_q;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray_synced;
  logic        read_taken;

  // convert a Gray pointer to binary
  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
  endfunction

  // exchange the Gray pointers
  sync_cell #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (wr_clk_free),
    .rst_n (wr_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_synced)
  );

  sync_cell #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_synced)
  );

  // Each pointer is held in Gray code alone and is reset only while both resets are asserted.
  // A reset of one side alone cuts a write or read short, which can change one bit only, and the
  // other side's clear empties the FIFO by taking the synchronized pointer of the side that stayed.
  assign write_binary = to_binary(write_gray_q);
  assign full         = (write_gray_q == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_taken  = write & !full & !wr_clear;

  always_ff @(posedge wr_clk) begin
    if (write_taken) begin
      entry_q[write_binary[2:0]] <= wdata;
    end
  end

  // The clear needs no busy term, because the same AHB reset copy returns every gate
  // permit to 0 and so keeps this gated clock running.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_gray_q <= '0;
    end else if (wr_clear) begin
      write_gray_q <= read_gray_synced;
    end else if (write_taken) begin
      write_gray_q <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
  end

  // read side
  assign read_binary = to_binary(read_gray_q);
  assign empty       = rd_clear | (read_gray_q == write_gray_synced);
  assign read_taken  = read & !empty;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_gray_q <= '0;
    end else if (rd_clear) begin
      read_gray_q <= write_gray_synced;
    end else if (read_taken) begin
      read_gray_q <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
    end
  end

  assign rdata = entry_q[read_binary[2:0]];

  // count the entries from the synchronized write pointer
  assign write_binary_synced = to_binary(write_gray_synced);
  assign level               = rd_clear ? 4'd0 : write_binary_synced - read_binary;

endmodule
