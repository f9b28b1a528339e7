// GPIO sampler

module gpio_sampler (
  input  logic       clk,
  input  logic       clk_free,
  input  logic       rst_n,
  input  logic [7:0] gpio_in,
  input  logic       capture,
  output logic [7:0] value,
  output logic [7:0] change_mask,
  output logic       busy
);

  logic [7:0] synced;
  logic [7:0] settled_q;
  logic [7:0] value_q;
  logic [7:0] mask_q;
  logic [2:0] warmup_q;
  logic       armed;
  logic [7:0] change;

  // synchronize the pins on the free root
  sync_cell #(
    .WIDTH (8)
  ) u_gpio_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (gpio_in),
    .q     (synced)
  );

  // The gated logic reads one free-running stage later, so that busy can wake the
  // region clock one edge before a change reaches it and no short pulse is lost.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      settled_q <= '0;
    end else begin
      settled_q <= synced;
    end
  end

  // wait for the synchronizer to fill after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup_q <= '0;
    end else if (!armed) begin
      warmup_q <= warmup_q + 3'd1;
    end
  end

  assign armed = warmup_q[2];

  // track the value and collect changes
  assign change = settled_q ^ value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= '0;
    end else begin
      value_q <= settled_q;
    end
  end

  // Take the level after reset as the start, not as a change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (!armed) begin
      mask_q <= '0;
    end else if (capture) begin
      mask_q <= change;
    end else begin
      mask_q <= mask_q | change;
    end
  end

  assign value       = value_q;
  assign change_mask = mask_q;
  assign busy        = !armed | (|(synced ^ settled_q)) | (|change);

endmodule
