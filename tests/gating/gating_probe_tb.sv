// Clock gate probes

`timescale 1ns/1ps

// port names
function automatic string port_name(input int p);
  string half;
  string port;
  half = (p % 4) < 2 ? "even" : "odd";
  port = (p % 2) ? "read" : "write";
  return $sformatf("u_lb%0d.u_sram_%s.%s", p / 4, half, port);
endfunction

module gating_gate_probe #(
  parameter int INDEX = 0,
  parameter bit PORT  = 1'b0
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        enable,
  input  logic        select_n,
  input  logic        scan_en,
  input  logic        reset_n,
  output logic [31:0] counts [16]
);

  // The gated clock must have settled this long after the edge of its source clock.
  localparam real SETTLE = 3.0;
  localparam int WINDOW = 4;

  string name;

  int edges = 0;
  int pulses = 0;
  int selected = 0;
  int mismatches = 0;
  int stray = 0;
  int scan_edges = 0;
  int forced = 0;
  int held_edges = 0;
  int held_misses = 0;
  int resets = 0;
  int mid_access = 0;
  int window_edges = 0;
  int first_accesses = 0;
  int functional_edges = 0;
  int functional_pulses = 0;

  int rises = 0;
  int settled_rises = 0;
  int window = 0;
  bit waiting_first = 1'b0;
  bit last_selected = 1'b0;
  bit low_phase_reset = 1'b0;
  bit armed = 1'b0;
  int reset_edges_seen = 0;

  assign counts = '{edges, pulses, selected, mismatches, stray, scan_edges, forced, held_edges, held_misses, resets,
                    mid_access, window_edges, first_accesses, functional_edges, functional_pulses, 0};

  initial begin
    if (PORT) begin
      name = port_name(INDEX);
    end else begin
      name = $sformatf("u_gate_bank.u_gate%0d", INDEX);
    end
  end

  always @(posedge gclk) begin
    rises++;
  end

  // note the reset level at the start of each low phase
  always @(negedge clk) begin
    low_phase_reset = !reset_n;
  end

  // count reset edges and accesses caught by an assertion
  always @(negedge reset_n) begin
    resets += armed;
    mid_access += armed && last_selected;
    window = WINDOW;
  end

  always @(posedge reset_n) begin
    window = WINDOW;
    waiting_first = 1'b1;
  end

  // compare one edge of the source clock with the gated clock
  task automatic check_edge();
    bit is_selected;
    bit in_scan;
    bit is_enabled;
    bit held;
    bit in_reset;
    bit pulsed;
    int base;

    if (rises != settled_rises) begin
      stray++;
      bench.fail($sformatf("gating: %s pulsed %0d times away from an edge of its clock", name, rises - settled_rises));
    end
    base = rises;
    is_selected = PORT && !select_n;
    in_scan = scan_en;
    is_enabled = enable;
    in_reset = !reset_n;
    held = in_reset && low_phase_reset;
    edges++;
    if (window > 0 || in_reset) begin
      window_edges++;
    end
    if (window > 0) begin
      window--;
    end

    #(SETTLE);
    settled_rises = rises;
    pulsed = rises > base;
    if (rises > base + 1) begin
      stray++;
      bench.fail($sformatf("gating: %s pulsed %0d times on one edge", name, rises - base));
    end
    pulses += pulsed;
    selected += is_selected;
    last_selected = is_selected;
    if (!in_reset && !in_scan) begin
      functional_edges++;
      functional_pulses += pulsed;
    end

    // first access after a release
    if (PORT && is_selected && !in_reset && waiting_first) begin
      waiting_first = 1'b0;
      first_accesses++;
      if (!pulsed) begin
        bench.fail($sformatf("gating: %s first access after a reset release got no clock edge", name));
      end
    end

    // every gate transparent in shift
    if (in_scan) begin
      scan_edges++;
      if (!is_enabled) begin
        forced++;
      end
      if (!pulsed) begin
        bench.fail($sformatf("gating: %s did not pulse with scan_en high (enable %0b)", name, is_enabled));
      end
    end

    // a port clock pulses exactly when its select is low at the edge
    if (PORT && !in_scan && pulsed != is_selected) begin
      mismatches++;
      bench.fail($sformatf("gating: %s %s", name, is_selected ? "selected without a clock edge, the access is lost"
                                                               : "clocked while not selected"));
    end

    // a regional enable is held high through a reset
    if (!PORT && held) begin
      held_edges++;
      if (!pulsed) begin
        held_misses++;
        bench.fail($sformatf("gating: %s stopped in reset, its enable is not held", name));
      end
    end
  endtask

  // A random start state is undefined until two edges in reset have cleared the enables.
  always @(posedge clk) begin
    if (armed) begin
      check_edge();
    end else begin
      reset_edges_seen += !reset_n;
      #(SETTLE);
      settled_rises = rises;
      armed = reset_edges_seen >= 2;
    end
  end

endmodule

module gating_probe_tb;

  localparam real SETTLE = 3.0;
  localparam int PORTS = 16;
  localparam int GATES = 17;
  localparam int BANKS = 8;
  localparam int BANK_SIZE = 10;
  localparam int DEPTH = 74;
  localparam int SHIFT_CYCLES = 12;
  localparam real SHIFT_SPACING = 20000.0;

  valemount_des_tb bench ();

  // port gate pins
  logic [PORTS-1:0] port_clk;
  logic [PORTS-1:0] port_gclk;
  logic [PORTS-1:0] port_enable;
  logic [PORTS-1:0] port_select_n;
  logic [PORTS-1:0] port_reset_n;

`define GATING_PORTS(index, channel, half) \
  assign port_clk[index]          = bench.dut.u_lb``channel.u_sram_``half.u_write_gate.clk; \
  assign port_gclk[index]         = bench.dut.u_lb``channel.u_sram_``half.u_macro.clk0; \
  assign port_enable[index]       = bench.dut.u_lb``channel.u_sram_``half.u_write_gate.enable; \
  assign port_select_n[index]     = bench.dut.u_lb``channel.u_sram_``half.u_macro.csb0; \
  assign port_reset_n[index]      = bench.dut.u_lb``channel.rst_n; \
  assign port_clk[index + 1]      = bench.dut.u_lb``channel.u_sram_``half.u_read_gate.clk; \
  assign port_gclk[index + 1]     = bench.dut.u_lb``channel.u_sram_``half.u_macro.clk1; \
  assign port_enable[index + 1]   = bench.dut.u_lb``channel.u_sram_``half.u_read_gate.enable; \
  assign port_select_n[index + 1] = bench.dut.u_lb``channel.u_sram_``half.u_macro.csb1; \
  assign port_reset_n[index + 1]  = bench.dut.u_lb``channel.rst_n;

  `GATING_PORTS(0, 0, even)
  `GATING_PORTS(2, 0, odd)
  `GATING_PORTS(4, 1, even)
  `GATING_PORTS(6, 1, odd)
  `GATING_PORTS(8, 2, even)
  `GATING_PORTS(10, 2, odd)
  `GATING_PORTS(12, 3, even)
  `GATING_PORTS(14, 3, odd)

  // regional and bank gate pins
  logic [GATES-1:0] gate_clk;
  logic [GATES-1:0] gate_gclk;
  logic [GATES-1:0] gate_enable;

`define GATING_REGION(index) \
  assign gate_clk[index]    = bench.dut.u_gate_bank.u_gate``index.clk; \
  assign gate_gclk[index]   = bench.dut.u_gate_bank.u_gate``index.gclk; \
  assign gate_enable[index] = bench.dut.u_gate_bank.u_gate``index.enable;

  `GATING_REGION(0)
  `GATING_REGION(1)
  `GATING_REGION(2)
  `GATING_REGION(3)
  `GATING_REGION(4)
  `GATING_REGION(5)
  `GATING_REGION(6)
  `GATING_REGION(7)
  `GATING_REGION(8)
  `GATING_REGION(9)
  `GATING_REGION(10)
  `GATING_REGION(11)
  `GATING_REGION(12)
  `GATING_REGION(13)
  `GATING_REGION(14)
  `GATING_REGION(15)
  `GATING_REGION(16)

  // one probe per gate
  logic [31:0] port_counts [PORTS][16];
  logic [31:0] gate_counts [GATES][16];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    gating_gate_probe #(
      .INDEX (p),
      .PORT  (1'b1)
    ) u_probe (
      .clk      (port_clk[p]),
      .gclk     (port_gclk[p]),
      .enable   (port_enable[p]),
      .select_n (port_select_n[p]),
      .scan_en  (bench.scan_en),
      .reset_n  (port_reset_n[p]),
      .counts   (port_counts[p])
    );
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    gating_gate_probe #(
      .INDEX (g),
      .PORT  (1'b0)
    ) u_probe (
      .clk      (gate_clk[g]),
      .gclk     (gate_gclk[g]),
      .enable   (gate_enable[g]),
      .select_n (1'b1),
      .scan_en  (bench.scan_en),
      .reset_n  (bench.dut.u_gate_bank.rst_n),
      .counts   (gate_counts[g])
    );
  end

  // codeword buffer writes against the bank clocks
  logic       buffer_clk;
  logic       buffer_write;
  logic       buffer_flush;
  logic       buffer_reset_n;
  logic       region0_permit;
  logic       fifo_valid;
  logic [7:0] bank_clk;

  assign buffer_clk     = bench.dut.u_gate_bank.clk;
  assign buffer_write   = bench.dut.u_decoder.u_delay_buffer.write;
  assign buffer_flush   = bench.dut.u_decoder.u_delay_buffer.flush;
  assign buffer_reset_n = bench.dut.u_decoder.u_delay_buffer.rst_n;
  assign region0_permit = bench.dut.u_gate_bank.permit[0];
  assign fifo_valid     = bench.dut.u_decoder.in_valid;
  assign bank_clk       = bench.dut.u_decoder.u_delay_buffer.bank_clk;

  int pointer = 0;
  int writes [BANKS];
  int bank_pulses [BANKS];
  int permitted_pulses [BANKS];
  int unused_pulses [BANKS];
  int unprompted_pulses = 0;
  int lost_writes = 0;
  int early_writes = 0;
  int first_writes = 0;
  int pointer_errors = 0;
  bit waiting_first_write = 1'b0;
  bit [BANKS-1:0] pulse_history [3];
  bit [BANKS-1:0] write_history [3];
  bit eligible_history [3];
  bit taken_history [3];
  int buffer_reset_edges = 0;
  bit permit_before = 1'b0;
  bit reset_before = 1'b1;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      writes[b] = 0;
      bank_pulses[b] = 0;
      permitted_pulses[b] = 0;
      unused_pulses[b] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      pulse_history[k] = '0;
      write_history[k] = '0;
      eligible_history[k] = 1'b0;
      taken_history[k] = 1'b0;
    end
  end

  // follow the write pointer from the buffer's own controls
  always @(negedge buffer_reset_n) begin
    pointer = 0;
  end

  always @(posedge buffer_reset_n or negedge buffer_flush) begin
    waiting_first_write = 1'b1;
  end

  task automatic check_buffer_edge();
    bit write;
    bit flush;
    bit reset;
    bit scan;
    bit permit;
    bit taken;
    bit region0;
    bit [BANKS-1:0] pulsed;
    bit [BANKS-1:0] written;
    int bank;

    write = buffer_write;
    flush = buffer_flush;
    reset = !buffer_reset_n;
    scan = bench.scan_en;
    taken = fifo_valid;
    permit = permit_before;
    permit_before = region0_permit;
    #(SETTLE);
    region0 = gate_gclk[0];
    pulsed = bank_clk;
    written = '0;
    bank = pointer / BANK_SIZE;

    // every write needs its bank edge
    if (!reset && write && !flush && region0) begin
      written[bank] = 1'b1;
      writes[bank]++;
      if (!pulsed[bank]) begin
        lost_writes++;
        bench.fail($sformatf("gating: write into delay buffer entry %0d lost, bank %0d not clocked", pointer, bank));
      end
      if (waiting_first_write) begin
        first_writes++;
      end
    end
    if (!reset && write && !flush && !region0 && pulsed[bank]) begin
      early_writes++;
    end
    if (!reset && write && region0) begin
      waiting_first_write = 1'b0;
    end

    // move the model pointer
    if (reset || !buffer_reset_n) begin
      pointer = 0;
    end else if (region0 && flush) begin
      pointer = 0;
    end else if (region0 && write) begin
      pointer = (pointer == DEPTH - 1) ? 0 : pointer + 1;
    end
`ifndef GATING_NETLIST
    if (!reset && pointer != int'(bench.dut.u_decoder.u_delay_buffer.write_pointer)) begin
      pointer_errors++;
      bench.fail($sformatf("gating: write pointer model %0d, design %0d", pointer,
                           bench.dut.u_decoder.u_delay_buffer.write_pointer));
    end
`endif

    // bank pulses with region 0 permitted, against writes one cycle either side
    for (int b = 0; b < BANKS; b++) begin
      bank_pulses[b] += pulsed[b];
    end
    pulse_history = '{pulse_history[1], pulse_history[2], pulsed};
    write_history = '{write_history[1], write_history[2], written};
    eligible_history = '{eligible_history[1], eligible_history[2], permit && !reset && !reset_before && !scan};
    taken_history = '{taken_history[1], taken_history[2], taken};
    reset_before = reset;
    if (eligible_history[1]) begin
      for (int b = 0; b < BANKS; b++) begin
        if (pulse_history[1][b]) begin
          permitted_pulses[b]++;
          if (!taken_history[0]) begin
            unprompted_pulses++;
            bench.fail($sformatf("gating: bank %0d clocked with region 0 permitted and no FIFO word taken before", b));
          end else if (!(write_history[0][b] || write_history[1][b] || write_history[2][b])) begin
            unused_pulses[b]++;
          end
        end
      end
    end
  endtask

  // skip a random start until two edges in reset
  always @(posedge buffer_clk) begin
    if (buffer_reset_edges >= 2) begin
      check_buffer_edge();
    end else begin
      buffer_reset_edges += !buffer_reset_n;
      pointer = 0;
      permit_before = region0_permit;
    end
  end

  // shift windows in the scan capture run
  int shift_windows = 0;

  initial begin
    #2;
    if (bench.test_name == "scan_capture") begin
      wait (bench.core_rst_n && bench.hresetn);
      #3000;
      forever begin
        @(negedge bench.test_clk);
        bench.scan_en = 1'b1;
        shift_windows++;
        repeat (SHIFT_CYCLES) @(negedge bench.test_clk);
        bench.scan_en = 1'b0;
        #(SHIFT_SPACING);
      end
    end
  end

  // totals of one column
  function automatic longint port_total(input int column);
    longint total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += port_counts[p][column];
    end
    return total;
  endfunction

  function automatic longint gate_total(input int column);
    longint total = 0;
    for (int g = 0; g < GATES; g++) begin
      total += gate_counts[g][column];
    end
    return total;
  endfunction

  function automatic string percent(input longint part, input longint whole);
    return whole == 0 ? "-" : $sformatf("%.1f", 100.0 * part / whole);
  endfunction

  final begin
    string line;
    longint total_writes = 0;
    longint total_pulses = 0;
    longint total_permitted = 0;
    longint total_unused = 0;

    $display("PROBE clock core_clk_ns %.3f", bench.core_period);
    $display("PROBE port_exact ports %0d edges %0d selected %0d pulses %0d mismatches %0d stray %0d", PORTS,
             port_total(0), port_total(2), port_total(1), port_total(3), port_total(4));
    for (int p = 0; p < PORTS; p++) begin
      $display("gating: port %s edges %0d selected %0d pulses %0d", port_name(p), port_counts[p][0],
               port_counts[p][2], port_counts[p][1]);
    end
    $display("PROBE port_reset resets %0d mid_access %0d window_edges %0d first_accesses %0d", port_total(9),
             port_total(10), port_total(11), port_total(12));

    for (int b = 0; b < BANKS; b++) begin
      total_writes += writes[b];
      total_pulses += bank_pulses[b];
      total_permitted += permitted_pulses[b];
      total_unused += unused_pulses[b];
    end
    $display("PROBE bank_cover writes %0d bank_pulses %0d lost %0d early %0d first_writes %0d pointer_errors %0d",
             total_writes, total_pulses, lost_writes, early_writes, first_writes, pointer_errors);
    line = "";
    for (int b = 0; b < BANKS; b++) begin
      line = {line, $sformatf(" b%0d %0d/%0d/%0d/%0d", b, writes[b], bank_pulses[b], permitted_pulses[b],
                              unused_pulses[b])};
    end
    $display("gating: banks writes/pulses/permitted/unused%s", line);
    $display("PROBE bank_idle permitted_pulses %0d unused %0d unprompted %0d", total_permitted, total_unused,
             unprompted_pulses);

    $display("PROBE gate_hold held_edges %0d misses %0d stray %0d", gate_total(7), gate_total(8), gate_total(4));
    $display("PROBE scan_transparent windows %0d gate_edges %0d forced %0d", shift_windows,
             gate_total(5) + port_total(5), gate_total(6) + port_total(6));

    line = "";
    for (int g = 0; g < GATES; g++) begin
      line = {line, $sformatf(" g%0d %s", g, percent(gate_counts[g][14], gate_counts[g][13]))};
    end
    $display("PROBE gate_share edges %0d%s", gate_counts[0][13], line);
    line = "";
    for (int p = 0; p < PORTS; p++) begin
      line = {line, $sformatf(" %s", percent(port_counts[p][14], port_counts[p][13]))};
    end
    $display("gating: port share, percent of region edges%s", line);
  end

endmodule
