// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 'x;
  logic [2:0]  ahb_hsize = 'x;
  logic [2:0]  ahb_hburst = 'x;
  logic [3:0]  ahb_hprot = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        test_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;
  logic [7:0]  gpio_in = 'x;
  logic        fwd_clk = 1'b0;
  logic        fwd_rst_n = 1'b0;
  logic [31:0] phy_rx_data = 'x;
  logic        phy_rx_valid = 1'b0;
  logic        bc_clk = 1'b0;
  logic        bc_rst_n = 1'b0;
  wire  [7:0]  phy_tx_data;
  wire         phy_tx_valid;
  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire  [1:0]  m_axis_tdest;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  valemount_des dut (.*);

  // clocks at their constrained periods
  always #6.6665 core_clk = ~core_clk;
  always #8.0    fwd_clk = ~fwd_clk;
  always #20.0   bc_clk = ~bc_clk;
  always #10.0   hclk = ~hclk;
  always #20.0   test_clk = ~test_clk;

  // control outputs whose value is defined after reset
  wire [5:0] control = {ahb_hreadyout, ahb_hresp, m_axis_tvalid, phy_tx_valid, m_axis_tlast, m_axis_tuser};

  integer errors = 0;
  integer checks = 0;

  initial begin
    $display("xcheck: resets asserted, data inputs unknown");
    #1200;
    core_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    $display("xcheck: resets released at %0t ns", $time);

    // wait for the reset synchronizers
    #200;
    $display("xcheck: checking control outputs for 4 us");
    repeat (300) begin
      @(negedge core_clk);
      checks = checks + 1;
      // Icarus misreads $isunknown on a concatenation of nets, so test the reduction XOR.
      if ((^control) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("xcheck: unknown control output at %0t ns: hreadyout=%b hresp=%b tvalid=%b tx_valid=%b tlast=%b tuser=%b",
                   $time, ahb_hreadyout, ahb_hresp, m_axis_tvalid, phy_tx_valid, m_axis_tlast, m_axis_tuser);
      end
      if ((^scan_out) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("xcheck: unknown scan_out at %0t ns: %b", $time, scan_out);
      end
    end
    if (errors == 0)
      $display("xcheck: %0d samples, no unknown control output", checks);
    else
      $display("xcheck: %0d of %0d samples had an unknown control output", errors, checks);
    $display("xcheck: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
