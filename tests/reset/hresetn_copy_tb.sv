// Core copy of hresetn

`timescale 1ns/1ps

module hresetn_copy_tb;

  localparam logic [11:0] CONFIG     = 12'h004;
  localparam logic [11:0] CLOCK_GATE = 12'h008;
  localparam logic [11:0] STATUS     = 12'h00C;

  // sample this long after a clock edge
  localparam real SETTLE = 0.01;

  // clocks
  logic core_clk = 1'b0;
  logic fwd_clk = 1'b0;
  logic bc_clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  real core_period = 13.333;
  real fwd_period = 16.0;
  real bc_period = 40.0;
  real hclk_period = 20.0;
  real test_period = 40.0;
  real core_edge_time = -1.0;
  real hclk_edge_time = -1.0;
  int hclk_edges = 0;

  // resets and static inputs
  logic core_rst_n = 1'b0;
  logic fwd_rst_n = 1'b0;
  logic bc_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // dut ports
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

  // observed signals
  logic register_q;
  logic core_copy_n;
  logic [3:0] core_channel_enable;
  logic [8:0] core_gate_permit;

  assign register_q          = dut.u_clock_reset.hresetn_hclk_q;
  assign core_copy_n         = dut.u_clock_reset.hresetn_in_core_n;
  assign core_channel_enable = dut.u_config.channel_enable;
  assign core_gate_permit    = dut.u_config.gate_permit;

  // run settings
  int seed;
  int pulses;

  // results
  int pulses_done = 0;
  int first_accesses = 0;
  int updates_applied = 0;
  int ambiguous = 0;
  int assert_edges_min = 99;
  int assert_edges_max = 0;
  real release_phase_min = 1.0e9;
  real release_phase_max = -1.0;
  real register_rise_time = -1.0;
  real core_copy_rise_time = -1.0;

  function automatic void fail(input string text);
    $display("[%10.3f ns] RESET FAIL pulse %0d: %s", $realtime, pulses_done, text);
    $finish;
  endfunction

  // Slow hclk by up to 40 ps so that its edges walk across the core_clk period from pulse to pulse. At exactly
  // 20 ns the two clocks repeat one phase relation every 40 ns at 75 MHz and every 100 ns at 90 MHz.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 13.333;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("pulses=%d", pulses)) begin
      pulses = 40;
    end
    void'($urandom(seed));
    fwd_period = 16.0 + 0.001 * $urandom_range(80);
    bc_period = 40.0 + 0.001 * $urandom_range(200);
    hclk_period = 20.0 + 0.001 * $urandom_range(40);
    $display("hresetn_copy: core_clk %.3f ns, hclk %.3f ns, fwd_clk %.3f ns, bc_clk %.3f ns, seed %0d, %0d pulses",
             core_period, hclk_period, fwd_period, bc_period, seed, pulses);
    fork
      begin
        #(0.001 * $urandom_range(13000));
        forever begin
          core_edge_time = $realtime;
          core_clk = 1'b1;
          #(core_period / 2.0);
          core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(0.001 * $urandom_range(16000));
        forever begin
          fwd_clk = 1'b1;
          #(fwd_period / 2.0);
          fwd_clk = 1'b0;
          #(fwd_period / 2.0);
        end
      end
      begin
        #(0.001 * $urandom_range(40000));
        forever begin
          bc_clk = 1'b1;
          #(bc_period / 2.0);
          bc_clk = 1'b0;
          #(bc_period / 2.0);
        end
      end
      begin
        #(0.001 * $urandom_range(20000));
        forever begin
          hclk_edge_time = $realtime;
          hclk_edges++;
          hclk = 1'b1;
          #(hclk_period / 2.0);
          hclk = 1'b0;
          #(hclk_period / 2.0);
        end
      end
      begin
        #(0.001 * $urandom_range(40000));
        forever begin
          test_clk = 1'b1;
          #(test_period / 2.0);
          test_clk = 1'b0;
          #(test_period / 2.0);
        end
      end
    join_none
  end

  // note when each copy rises
  always @(posedge register_q) begin
    register_rise_time = $realtime;
  end

  always @(posedge core_copy_n) begin
    core_copy_rise_time = $realtime;
  end

  // the register holds its value between hclk edges
  always @(register_q) begin
    if ($realtime > 0.0 && register_q !== 1'b0 && $realtime != hclk_edge_time) begin
      fail($sformatf("hresetn_hclk_q went to %b away from an hclk edge", register_q));
    end
  end

  // collect AHB protocol failures
  initial begin
    forever begin
      #50;
      if (u_ahb.failed) begin
        fail({"AHB: ", u_ahb.failure});
      end
    end
  end

  // watchdog
  initial begin
    #1;
    #(5000.0 + 2500.0 * pulses);
    fail("watchdog");
  end

  // Wait for the first core_clk edge after a time and settle. The caller is at most SETTLE past that time, so
  // at most one edge can have passed already.
  task automatic core_edge_after(input real time_ns, output real edge_ns);
    if (!(core_edge_time > time_ns)) begin
      @(posedge core_clk);
    end
    edge_ns = core_edge_time;
    if (edge_ns + SETTLE > $realtime) begin
      #(edge_ns + SETTLE - $realtime);
    end
  endtask

  // assert hresetn in the low phase of hclk, away from every hclk edge
  task automatic assert_hresetn();
    int edges_before;
    real fall_time;
    int edges;

    if (core_copy_n !== 1'b1 || register_q !== 1'b1) begin
      fail($sformatf("copies not released before the pulse (hresetn_hclk_q %b, hresetn_in_core_n %b)", register_q,
                     core_copy_n));
    end
    @(negedge hclk);
    #(1.0 + 0.001 * $urandom_range(7000));
    edges_before = hclk_edges;
    hresetn = 1'b0;
    fall_time = $realtime;
    #(SETTLE);
    if (hclk_edges != edges_before) begin
      fail("an hclk edge came between the fall of hresetn and the check");
    end
    if (register_q !== 1'b0) begin
      fail($sformatf("hresetn_hclk_q is %b %.3f ns after hresetn fell, without an hclk edge", register_q, SETTLE));
    end

    // the core copy asserts within two core_clk edges
    edges = 0;
    while (core_copy_n !== 1'b0 && edges < 2) begin
      core_edge_after(fall_time, fall_time);
      edges++;
    end
    if (core_copy_n !== 1'b0) begin
      fail("hresetn_in_core_n still high two core_clk edges after hresetn fell");
    end
    if (edges < assert_edges_min) assert_edges_min = edges;
    if (edges > assert_edges_max) assert_edges_max = edges;
  endtask

  // Release hresetn just after an hclk edge, as the fabric does, and start the AHB transfers in the same
  // address phase, so that the first edge that samples them is the first edge after the release.
  task automatic release_hresetn(input logic [3:0] channel_enable, input logic [8:0] gate_permit);
    real release_time;
    real edge_time;
    real first_core;
    real second_core;
    logic [31:0] status;

    @(posedge hclk);
    #(0.5 + 0.001 * $urandom_range(1500));
    if (register_q !== 1'b0) begin
      fail("hresetn_hclk_q rose while hresetn was low");
    end
    u_ahb.clear();
    u_ahb.add(CONFIG, 1'b1, {28'h0, channel_enable});
    u_ahb.add(CLOCK_GATE, 1'b1, {23'h0, gate_permit});
    u_ahb.add(CONFIG, 1'b0, 0);
    u_ahb.add(CLOCK_GATE, 1'b0, 0);
    hresetn = 1'b1;
    release_time = $realtime;
    fork
      u_ahb.run(1'b1);
    join_none
    #(SETTLE);
    if (register_q !== 1'b0) begin
      fail("hresetn_hclk_q rose with the pin, before an hclk edge");
    end

    // the register rises on the first hclk edge
    @(posedge hclk);
    edge_time = $realtime;
    #(SETTLE);
    if (register_q !== 1'b1) begin
      fail("hresetn_hclk_q still low after the first hclk edge after the release");
    end
    if (register_rise_time != edge_time) begin
      fail($sformatf("hresetn_hclk_q rose at %.3f ns, the first hclk edge was at %.3f ns", register_rise_time,
                     edge_time));
    end

    // The core copy releases on the second core_clk edge after the register. A core_clk edge at the very time
    // of the register's rise could take either value, so that pulse is left out of this count.
    if (core_edge_time == edge_time) begin
      ambiguous++;
    end else begin
      core_edge_after(edge_time, first_core);
      if (first_core - edge_time < release_phase_min) release_phase_min = first_core - edge_time;
      if (first_core - edge_time > release_phase_max) release_phase_max = first_core - edge_time;
      if (core_copy_n !== 1'b0) begin
        fail($sformatf("hresetn_in_core_n released at the first core_clk edge after hresetn_hclk_q rose (%.3f ns after it)",
                       first_core - edge_time));
      end
      core_edge_after(first_core, second_core);
      if (core_copy_n !== 1'b1) begin
        fail("hresetn_in_core_n still low at the second core_clk edge after hresetn_hclk_q rose");
      end
      if (core_copy_rise_time != second_core) begin
        fail($sformatf("hresetn_in_core_n rose at %.3f ns, away from the second core_clk edge at %.3f ns",
                       core_copy_rise_time, second_core));
      end
    end

    // the first transfers are served
    wait (!u_ahb.busy);
    for (int i = 0; i < 4; i++) begin
      if (!u_ahb.list_done[i] || u_ahb.list_error[i]) begin
        fail($sformatf("transfer %0d of the first address phases after the release got %s", i,
                       u_ahb.list_done[i] ? "ERROR" : "no response"));
      end
    end
    if (u_ahb.list_rdata[2] !== {28'h0, channel_enable} || u_ahb.list_rdata[3] !== {23'h0, gate_permit}) begin
      fail($sformatf("CONFIG read %08h (wrote %h), CLOCK_GATE read %08h (wrote %h)", u_ahb.list_rdata[2],
                     channel_enable, u_ahb.list_rdata[3], gate_permit));
    end
    first_accesses++;

    // the update reaches the core once its copy has released
    for (int waited = 0; core_channel_enable !== channel_enable || core_gate_permit !== gate_permit; waited++) begin
      if (waited == 1000) begin
        fail($sformatf("core configuration %h %h, written %h %h, 1 us after the release", core_channel_enable,
                       core_gate_permit, channel_enable, gate_permit));
      end
      #1;
    end
    do begin
      ahb_read(STATUS, status);
    end while (status[1]);
    updates_applied++;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    u_ahb.read(address, data, error);
    if (error) begin
      fail($sformatf("read of %03h got ERROR", address));
    end
  endtask

  // power-up, then hresetn alone
  initial begin
    logic [3:0] channel_enable;
    logic [8:0] gate_permit;
    int length;

    #2;
    #(1000.0 + $urandom_range(300));
    core_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    bc_rst_n = 1'b1;
    repeat (20) @(posedge hclk);
    u_ahb.checking = 1'b1;
    release_hresetn(4'h5, 9'h0A5);
    pulses_done++;

    for (int k = 0; k < pulses; k++) begin
      repeat ($urandom_range(3, 20)) @(posedge hclk);
      assert_hresetn();

      // hold for at least the minimum length of 1.0 us
      length = $urandom_range(50, 70);
      repeat (length) @(posedge hclk);
      if (core_channel_enable !== 4'hF || core_gate_permit !== 9'h000) begin
        fail($sformatf("core configuration %h %h in reset, expected F 000", core_channel_enable, core_gate_permit));
      end
      do begin
        channel_enable = 4'($urandom);
        gate_permit = 9'($urandom);
      end while (channel_enable == 4'hF && gate_permit == 9'h000);
      release_hresetn(channel_enable, gate_permit);
      pulses_done++;
    end

    $display("PROBE hresetn_copy releases %0d first_accesses %0d updates %0d ambiguous %0d assert_edges %0d..%0d release_phase_ns %.3f..%.3f",
             pulses_done, first_accesses, updates_applied, ambiguous, assert_edges_min, assert_edges_max,
             release_phase_min, release_phase_max);
    if (pulses_done - ambiguous < pulses / 2) begin
      fail($sformatf("only %0d of %0d releases were judged", pulses_done - ambiguous, pulses_done));
    end
    $display("[%10.3f ns] RESET PASS", $realtime);
    $finish;
  end

endmodule
