// Idle activity bench

`timescale 1ns/1ps

module idle_tb;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CONFIG     = 12'h004;
  localparam logic [11:0] CLOCK_GATE = 12'h008;

  // core_clk at the grade's period, the other clocks at the periods of the workload run with seed 1
  real core_period = 0.0;
  real fwd_period = 16.078;
  real bc_period = 40.144;
  real hclk_period = 20.0;
  real test_period = 40.0;
  real settle_ns = 2000.0;
  real window_ns = 25000.0;
  string activity_file;

  logic core_clk = 1'b0;
  logic fwd_clk = 1'b0;
  logic bc_clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;

  logic core_rst_n = 1'b0;
  logic fwd_rst_n = 1'b0;
  logic bc_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;
  logic [7:0]  phy_tx_data;
  logic        phy_tx_valid;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [1:0]  m_axis_tdest;
  logic        m_axis_tvalid;

  // The core_clk period has no default, so that a run can never fall back to the other grade's period.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("IDLE FAIL no core_clk period given (+period_ns=NS)");
      $finish;
    end
    void'($value$plusargs("fwd_ns=%f", fwd_period));
    void'($value$plusargs("bc_ns=%f", bc_period));
    void'($value$plusargs("window_ns=%f", window_ns));
    if (!$value$plusargs("activity=%s", activity_file)) begin
      activity_file = "idle.saif";
    end
  end

  // free-running clocks with fixed start phases
  initial begin
    #1;
    fork
      forever begin #(core_period / 2.0) core_clk = ~core_clk; end
      begin #3.1; forever begin #(fwd_period / 2.0) fwd_clk = ~fwd_clk; end end
      begin #7.7; forever begin #(bc_period / 2.0) bc_clk = ~bc_clk; end end
      begin #5.3; forever begin #(hclk_period / 2.0) hclk = ~hclk; end end
      begin #11.9; forever begin #(test_period / 2.0) test_clk = ~test_clk; end end
    join_none
  end

  valemount_des dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_clk      (test_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .gpio_in       (8'h00),
    .fwd_clk       (fwd_clk),
    .fwd_rst_n     (fwd_rst_n),
    .phy_rx_data   (32'h0),
    .phy_rx_valid  (1'b0),
    .bc_clk        (bc_clk),
    .bc_rst_n      (bc_rst_n),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_valid  (phy_tx_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // results
  int errors = 0;
  bit watching = 1'b0;

  function automatic void note(input string text);
    $display("[%10.1f ns] idle: %s", $realtime, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("[%10.1f ns] idle: FAIL %s", $realtime, text);
  endfunction

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    u_ahb.read(address, data, error);
    if (error || data !== expected) begin
      fail($sformatf("register %03h reads %08h (%s), expected %08h", address, data, error ? "ERROR" : "OKAY",
                     expected));
    end
  endtask

  // no output transfer while idle
  always @(posedge core_clk) begin
    if (watching && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid is %b with no forward traffic", m_axis_tvalid));
    end
  end

  always @(posedge bc_clk) begin
    if (watching && phy_tx_valid !== 1'b0) begin
      fail($sformatf("phy_tx_valid is %b with no slot granted", phy_tx_valid));
    end
  end

  initial begin
    logic error;
    note($sformatf("core %.3f ns, fwd %.3f ns, bc %.3f ns, hclk %.3f ns", core_period, fwd_period, bc_period,
                   hclk_period));

    // reset every domain
    #1200;
    core_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    note("resets released");

    // configure as the workload run does
    expect_register(ID, 32'h56440100);
    u_ahb.write(CLOCK_GATE, 32'h1FF, error);
    if (error) begin
      fail("CLOCK_GATE write gave ERROR");
    end
    expect_register(CLOCK_GATE, 32'h1FF);
    expect_register(CONFIG, 32'hF);
    note("configured: CLOCK_GATE 1ff, CONFIG f (every channel enabled)");

    // let the configuration cross and the gates settle
    #(settle_ns);
    watching = 1'b1;
    note($sformatf("window of %.0f ns starts, activity to %s", window_ns, activity_file));
    $dumpfile(activity_file);
    $dumpvars(0, dut);
    for (int step = 1; step <= 5; step++) begin
      #(window_ns / 5.0);
      note($sformatf("window %0d%% done", step * 20));
    end
    watching = 1'b0;

    // The dump counts the time before it started as low, so print the window start for the power script.
    if (errors == 0) begin
      $display("IDLE PASS window %.0f ns from %.1f ns", window_ns, $realtime - window_ns);
    end else begin
      $display("IDLE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
