// Regional clock gates

module gate_bank (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [8:0] permit,
  input  logic       busy_decoder,
  input  logic       busy_demux,
  input  logic [3:0] bus_next,
  input  logic [3:0] busy_line,
  input  logic [3:0] line_reading,
  input  logic       busy_output,
  input  logic [3:0] desc_valid,
  input  logic       line_end,
  input  logic       busy_control,
  input  logic       busy_counters,
  input  logic [7:0] busy_bank,
  output logic [8:0] region_clk,
  output logic [7:0] bank_clk
);

  logic [8:0]  busy_region;
  logic [16:0] enable_q;

  // collect the busy terms of each region
  assign busy_region[0] = busy_decoder;
  assign busy_region[1] = busy_decoder | busy_demux;

  for (genvar c = 0; c < 4; c++) begin : g_line
    assign busy_region[2+c] = bus_next[c] | busy_line[c] | line_reading[c];
  end

  // A line end on the demux bus commits a line in the next edge, and the port must see that edge to grant it at once.
  assign busy_region[6] = busy_output | (|desc_valid) | line_end;
  assign busy_region[7] = busy_control;
  assign busy_region[8] = busy_counters;

  // register the enables on the ungated root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '1;
    end else begin
      enable_q <= {~{8{permit[0]}} | busy_bank, ~permit | busy_region};
    end
  end

  // gate each region
  clock_gate u_gate0 (.clk(clk), .enable(enable_q[0]), .scan_en(scan_en), .gclk(region_clk[0]));
  clock_gate u_gate1 (.clk(clk), .enable(enable_q[1]), .scan_en(scan_en), .gclk(region_clk[1]));
  clock_gate u_gate2 (.clk(clk), .enable(enable_q[2]), .scan_en(scan_en), .gclk(region_clk[2]));
  clock_gate u_gate3 (.clk(clk), .enable(enable_q[3]), .scan_en(scan_en), .gclk(region_clk[3]));
  clock_gate u_gate4 (.clk(clk), .enable(enable_q[4]), .scan_en(scan_en), .gclk(region_clk[4]));
  clock_gate u_gate5 (.clk(clk), .enable(enable_q[5]), .scan_en(scan_en), .gclk(region_clk[5]));
  clock_gate u_gate6 (.clk(clk), .enable(enable_q[6]), .scan_en(scan_en), .gclk(region_clk[6]));
  clock_gate u_gate7 (.clk(clk), .enable(enable_q[7]), .scan_en(scan_en), .gclk(region_clk[7]));
  clock_gate u_gate8 (.clk(clk), .enable(enable_q[8]), .scan_en(scan_en), .gclk(region_clk[8]));

  // gate each bank of the codeword delay buffer, a part of region 0 with its permit bit
  clock_gate u_gate9 (.clk(clk), .enable(enable_q[9]), .scan_en(scan_en), .gclk(bank_clk[0]));
  clock_gate u_gate10 (.clk(clk), .enable(enable_q[10]), .scan_en(scan_en), .gclk(bank_clk[1]));
  clock_gate u_gate11 (.clk(clk), .enable(enable_q[11]), .scan_en(scan_en), .gclk(bank_clk[2]));
  clock_gate u_gate12 (.clk(clk), .enable(enable_q[12]), .scan_en(scan_en), .gclk(bank_clk[3]));
  clock_gate u_gate13 (.clk(clk), .enable(enable_q[13]), .scan_en(scan_en), .gclk(bank_clk[4]));
  clock_gate u_gate14 (.clk(clk), .enable(enable_q[14]), .scan_en(scan_en), .gclk(bank_clk[5]));
  clock_gate u_gate15 (.clk(clk), .enable(enable_q[15]), .scan_en(scan_en), .gclk(bank_clk[6]));
  clock_gate u_gate16 (.clk(clk), .enable(enable_q[16]), .scan_en(scan_en), .gclk(bank_clk[7]));

endmodule
