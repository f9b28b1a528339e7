// Line buffer SRAM wrapper

module line_buffer_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // The macro draws its clock energy on every edge whatever its select, so each port clock runs only in the
  // cycles in which that port is selected. The enable is the select itself and meets the gate's latch at the
  // same edge at which the macro samples it.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Port 0 only writes and port 1 only reads, so dout0 is left open.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (!write),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (!read),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
