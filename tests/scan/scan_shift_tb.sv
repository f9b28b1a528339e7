// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Checked = 256;
  localparam int MaxCycles = 16384;
  localparam real HalfPeriod = 20.0;

  logic       test_clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // Functional inputs change every cycle. Scan flops load SCD while scan_en is 1, so nothing they carry may
  // reach a chain.
  logic [31:0] noise;

  valemount_des dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .hclk          (1'b0),
    .hresetn       (1'b1),
    .ahb_hsel      (noise[0]),
    .ahb_haddr     (noise[13:2]),
    .ahb_htrans    (noise[15:14]),
    .ahb_hwrite    (noise[16]),
    .ahb_hsize     (noise[19:17]),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (~noise),
    .ahb_hready    (noise[20]),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .test_clk      (test_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .gpio_in       (noise[31:24]),
    .fwd_clk       (1'b0),
    .fwd_rst_n     (1'b1),
    .phy_rx_data   ({noise[15:0], noise[31:16]}),
    .phy_rx_valid  (noise[21]),
    .bc_clk        (1'b0),
    .bc_rst_n      (1'b1),
    .phy_tx_data   (),
    .phy_tx_valid  (),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .m_axis_tdest  (),
    .m_axis_tvalid (),
    .m_axis_tready (noise[22])
  );

  logic [7:0]  sent [MaxCycles];
  int          length [Chains];
  int          compared [Chains];
  int          mismatches [Chains];
  int          first_mismatch [Chains];
  int          cycles;
  int          value;
  string       key;
  int          passed;
  int          failed;
  logic [31:0] state;
  logic        expected;

  initial begin
    test_clk = 1'b0;
    scan_in = 8'd0;
    noise = 32'd0;
    state = 32'h2545_f491;
    if ($value$plusargs("seed=%d", state)) begin
      if (state == 0) state = 32'h2545_f491;
    end

    // read the chain lengths
    cycles = 0;
    for (int c = 0; c < Chains; c++) begin
      length[c] = 0;
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      key = $sformatf("length%0d=%%d", c);
      if ($value$plusargs(key, value)) length[c] = value;
      if (length[c] + Checked > cycles) cycles = length[c] + Checked;
    end
    if (cycles > MaxCycles) begin
      $display("scan_shift: longest chain needs %0d cycles, the testbench holds %0d", cycles, MaxCycles);
      cycles = MaxCycles;
    end
    $display("scan_shift: shifting %0d cycles of test_clk through %0d chains", cycles, Chains);

    // shift a pseudo-random pattern, checking each scan_out once its chain is full
    #(4 * HalfPeriod);
    for (int t = 0; t < cycles; t++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sent[t] = state[7:0];
      scan_in = sent[t];
      noise = {state[15:0], state[31:16]} ^ 32'h5a5a_c3c3;
      #(HalfPeriod);
      for (int c = 0; c < Chains; c++) begin
        if (length[c] > 0 && t >= length[c]) begin
          expected = sent[t - length[c]][c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0) first_mismatch[c] = t - length[c];
            mismatches[c]++;
          end
        end
      end
      test_clk = 1'b1;
      #(HalfPeriod);
      test_clk = 1'b0;
      if ((t + 1) % 512 == 0) $display("scan_shift: %0d of %0d cycles shifted", t + 1, cycles);
    end

    // report each chain
    passed = 0;
    failed = 0;
    for (int c = 0; c < Chains; c++) begin
      if (length[c] == 0) begin
        $display("scan_shift: chain %0d FAIL no length given", c);
        failed++;
      end else if (mismatches[c] == 0 && compared[c] >= Checked) begin
        $display("scan_shift: chain %0d PASS %0d flops, %0d bits compared", c, length[c], compared[c]);
        passed++;
      end else begin
        $display("scan_shift: chain %0d FAIL %0d flops, %0d of %0d bits wrong, first at bit %0d", c, length[c],
                 mismatches[c], compared[c], first_mismatch[c]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
