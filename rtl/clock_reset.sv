// Clock roots and resets

module clock_reset (
  input  logic core_clk,
  input  logic fwd_clk,
  input  logic bc_clk,
  input  logic hclk,
  input  logic test_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic fwd_rst_n,
  input  logic bc_rst_n,
  input  logic hresetn,
  output logic core_root,
  output logic fwd_root,
  output logic bc_root,
  output logic hclk_root,
  output logic core_reset_n,
  output logic fwd_reset_n,
  output logic bc_reset_n,
  output logic ahb_reset_n,
  output logic core_reset_in_fwd_n,
  output logic core_reset_in_bc_n,
  output logic core_reset_in_hclk_n,
  output logic fwd_reset_in_core_n,
  output logic bc_reset_in_core_n,
  output logic hresetn_in_core_n,
  output logic fwd_joint_reset_n,
  output logic core_joint_reset_n,
  output logic hclk_joint_reset_n
);

  // select test_clk at every root in scan
  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (test_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root)
  );

  clock_mux u_fwd_clk_mux (
    .clk_func  (fwd_clk),
    .clk_test  (test_clk),
    .scan_mode (scan_mode),
    .clk_out   (fwd_root)
  );

  clock_mux u_bc_clk_mux (
    .clk_func  (bc_clk),
    .clk_test  (test_clk),
    .scan_mode (scan_mode),
    .clk_out   (bc_root)
  );

  clock_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_test  (test_clk),
    .scan_mode (scan_mode),
    .clk_out   (hclk_root)
  );

  // synchronize release of the domain resets
  reset_sync u_core_reset_sync (
    .clk       (core_root),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_fwd_reset_sync (
    .clk       (fwd_root),
    .rst_n_in  (fwd_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fwd_reset_n)
  );

  reset_sync u_bc_reset_sync (
    .clk       (bc_root),
    .rst_n_in  (bc_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (bc_reset_n)
  );

  // The fabric releases hresetn on an hclk edge, so the hclk logic takes the pin itself.
  assign ahb_reset_n = hresetn;

  // copy core reset into fwd, bc and hclk
  sync_cell u_core_reset_in_fwd (
    .clk   (fwd_root),
    .rst_n (fwd_joint_reset_n),
    .d     (core_rst_n),
    .q     (core_reset_in_fwd_n)
  );

  sync_cell u_core_reset_in_bc (
    .clk   (bc_root),
    .rst_n (bc_reset_n),
    .d     (core_rst_n),
    .q     (core_reset_in_bc_n)
  );

  // Start the hclk copy at 1 (core running) so that an access in the first address
  // phase after hresetn alone is served. With the core in reset the copy falls two
  // hclk edges later and a waiting access ends with ERROR.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_in_hclk (
    .clk   (hclk_root),
    .rst_n (ahb_reset_n),
    .d     (core_rst_n),
    .q     (core_reset_in_hclk_n)
  );

  // copy fwd, bc and AHB resets into core
  sync_cell u_fwd_reset_in_core (
    .clk   (core_root),
    .rst_n (core_reset_n),
    .d     (fwd_rst_n),
    .q     (fwd_reset_in_core_n)
  );

  sync_cell u_bc_reset_in_core (
    .clk   (core_root),
    .rst_n (core_reset_n),
    .d     (bc_rst_n),
    .q     (bc_reset_in_core_n)
  );

  // The core copy of hresetn starts at an hclk register, like the other requests from hclk, so the crossing
  // is bounded from a register and not from the pin, whose arrival is the fabric's 10 ns AHB budget. The
  // register falls with hresetn and rises on the first hclk edge after its release, one hclk cycle (20 ns)
  // later than the pin; the AHB registers themselves still take the pin.
  logic hresetn_hclk_q;

  always_ff @(posedge hclk_root or negedge hresetn) begin
    if (!hresetn) begin
      hresetn_hclk_q <= 1'b0;
    end else begin
      hresetn_hclk_q <= 1'b1;
    end
  end

  // The far side reads the slot toggle and the FIFO pointers through synchronizers, so a reset of
  // their own side alone must not move them while the far side runs. Their resets, and the copies
  // that clear them, assert only while the far side's reset is asserted too.
  reset_sync u_fwd_joint_reset_sync (
    .clk       (fwd_root),
    .rst_n_in  (fwd_rst_n | core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fwd_joint_reset_n)
  );

  // In scan the core pin alone drives it, since hresetn_hclk_q shifts like any other flop.
  reset_sync u_core_joint_reset_sync (
    .clk       (core_root),
    .rst_n_in  (core_rst_n | (hresetn_hclk_q & !scan_mode)),
    .scan_mode (scan_mode),
    .rst_n_out (core_joint_reset_n)
  );

  reset_sync u_hclk_joint_reset_sync (
    .clk       (hclk_root),
    .rst_n_in  (hresetn | core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (hclk_joint_reset_n)
  );

  sync_cell u_hresetn_in_core (
    .clk   (core_root),
    .rst_n (core_joint_reset_n),
    .d     (hresetn_hclk_q),
    .q     (hresetn_in_core_n)
  );

endmodule
