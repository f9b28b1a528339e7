// Line buffer SRAM wrapper

module line_buffer_sram (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 only writes and port 1 only reads, so dout0 is left open.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!write),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
