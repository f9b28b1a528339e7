// AHB-Lite register slave

module ahb_slave (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              core_reset_in_hclk_n,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,
  output logic              push_request,
  output logic [63:0]       push_entry,
  input  logic              push_ack,
  input  logic              push_result,
  output logic              config_request,
  output logic [3:0]        config_channel_enable,
  output logic [8:0]        config_gate_permit,
  input  logic              config_ack,
  output logic              snapshot_request,
  input  logic              snapshot_ack,
  input  logic [15:0][31:0] counter_shadow,
  input  logic [31:0]       core_status_shadow,
  input  logic [31:0]       camera_gpio_shadow,
  output logic              response_read,
  input  logic [31:0]       response_data,
  input  logic              response_empty,
  input  logic [3:0]        response_level
);

  localparam logic [31:0] ID_VALUE = 32'h5644_0100;

  localparam logic [5:0] INDEX_ID          = 6'd0;
  localparam logic [5:0] INDEX_CONFIG      = 6'd1;
  localparam logic [5:0] INDEX_CLOCK_GATE  = 6'd2;
  localparam logic [5:0] INDEX_STATUS      = 6'd3;
  localparam logic [5:0] INDEX_CMD_LOW     = 6'd4;
  localparam logic [5:0] INDEX_CMD_HIGH    = 6'd5;
  localparam logic [5:0] INDEX_RESPONSE    = 6'd6;
  localparam logic [5:0] INDEX_SNAPSHOT    = 6'd7;
  localparam logic [5:0] INDEX_CORE_STATUS = 6'd32;
  localparam logic [5:0] INDEX_CAMERA_GPIO = 6'd33;

  localparam logic [3:0] CHANNEL_ENABLE_RESET = 4'hF;
  localparam logic [8:0] GATE_PERMIT_RESET    = 9'h000;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_LOW,
    READ_WAIT,
    CONFIG_WAIT,
    PUSH_WAIT,
    PUSH_RESULT,
    SNAPSHOT_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } phase_t;

  phase_t      phase_q;
  phase_t      phase_next;
  phase_t      start_phase;
  logic        ready_q;
  logic        resp_q;
  logic [5:0]  index_q;
  logic [31:0] hrdata_q;

  logic        core_up;
  logic [1:0]  copy_settled_q;
  logic        transfer;
  logic [5:0]  index;
  logic        shape_ok;
  logic        mapped;
  logic        writable;
  logic        needs_core;
  logic        refused;

  logic [31:0] cmd_low_q;
  logic        low_commit;
  logic        push_request_q;
  logic [63:0] push_entry_q;
  logic        push_result_q;
  logic        push_ack_synced;
  logic        push_raise;
  logic        push_done;

  logic [3:0]  channel_enable_q;
  logic [8:0]  gate_permit_q;
  logic [3:0]  hold_channel_enable_q;
  logic [8:0]  hold_gate_permit_q;
  logic        config_request_q;
  logic        config_ack_synced;
  logic        config_commit;
  logic        config_pending;

  logic        snapshot_request_q;
  logic        snapshot_valid_q;
  logic        snapshot_ack_synced;
  logic        snapshot_raise;
  logic        snapshot_done;

  logic        read_lost;
  logic        read_load;
  logic [31:0] status;
  logic [31:0] read_value;

  assign core_up = core_reset_in_hclk_n;

  // The core reset copy restarts at 1 with hresetn and needs two edges to show a core
  // still in reset, so a configuration is not committed before then.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      copy_settled_q <= 2'b00;
    end else begin
      copy_settled_q <= {copy_settled_q[0], 1'b1};
    end
  end

  // bring the core acknowledges in
  sync_cell u_push_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (push_ack),
    .q     (push_ack_synced)
  );

  sync_cell u_config_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_ack),
    .q     (config_ack_synced)
  );

  sync_cell u_snapshot_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snapshot_ack),
    .q     (snapshot_ack_synced)
  );

  // decode the address phase
  assign transfer = hsel & htrans[1] & hready;
  assign index    = haddr[7:2];
  assign shape_ok = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign mapped   = (haddr[11:8] == 4'd0) & ((index[5:3] == 3'b000) | (index[5:4] == 2'b01) | (index[5:1] == 5'b10000));

  assign writable = (index == INDEX_CONFIG)
                  | (index == INDEX_CLOCK_GATE)
                  | (index == INDEX_CMD_LOW)
                  | (index == INDEX_CMD_HIGH)
                  | (index == INDEX_SNAPSHOT);

  assign needs_core = hwrite ? (writable & (index != INDEX_CMD_LOW)) : (index == INDEX_RESPONSE);

  assign refused = !shape_ok
                 | !mapped
                 | (hwrite & !writable)
                 | (needs_core & !core_up)
                 | (!hwrite & (index == INDEX_RESPONSE) & response_empty);

  always_comb begin
    if (refused) begin
      start_phase = ERROR_FIRST;
    end else if (!hwrite) begin
      start_phase = READ_WAIT;
    end else if (index == INDEX_CMD_LOW) begin
      start_phase = WRITE_LOW;
    end else if (index == INDEX_CMD_HIGH) begin
      start_phase = PUSH_WAIT;
    end else if (index == INDEX_SNAPSHOT) begin
      start_phase = SNAPSHOT_WAIT;
    end else begin
      start_phase = CONFIG_WAIT;
    end
  end

  // name the steps of each crossing
  assign low_commit     = (phase_q == WRITE_LOW);
  assign read_lost      = (index_q == INDEX_RESPONSE) & !core_up;
  assign read_load      = (phase_q == READ_WAIT) & !read_lost;
  assign response_read  = (phase_q == READ_WAIT) & (index_q == INDEX_RESPONSE);
  assign config_commit  = (phase_q == CONFIG_WAIT) & core_up & copy_settled_q[1] & !config_request_q & !config_ack_synced;
  assign push_raise     = (phase_q == PUSH_WAIT) & core_up & !push_request_q & !push_ack_synced;
  assign push_done      = (phase_q == PUSH_WAIT) & core_up & push_request_q & push_ack_synced;
  assign snapshot_raise = (phase_q == SNAPSHOT_WAIT) & core_up & !snapshot_request_q & !snapshot_ack_synced;
  assign snapshot_done  = (phase_q == SNAPSHOT_WAIT) & core_up & snapshot_request_q & snapshot_ack_synced;

  // sequence the data phase
  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      IDLE, WRITE_LOW, ERROR_SECOND: begin
        if (transfer) begin
          phase_next = start_phase;
        end else begin
          phase_next = IDLE;
        end
      end
      READ_WAIT: begin
        if (read_lost) begin
          phase_next = ERROR_FIRST;
        end else begin
          phase_next = IDLE;
        end
      end
      CONFIG_WAIT: begin
        if (!core_up) begin
          phase_next = ERROR_FIRST;
        end else if (config_commit) begin
          phase_next = IDLE;
        end
      end
      PUSH_WAIT: begin
        if (!core_up) begin
          phase_next = ERROR_FIRST;
        end else if (push_done) begin
          phase_next = PUSH_RESULT;
        end
      end
      PUSH_RESULT: begin
        if (push_result_q && core_up) begin
          phase_next = IDLE;
        end else begin
          phase_next = ERROR_FIRST;
        end
      end
      SNAPSHOT_WAIT: begin
        if (!core_up) begin
          phase_next = ERROR_FIRST;
        end else if (snapshot_done) begin
          phase_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        phase_next = ERROR_SECOND;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_q <= IDLE;
      ready_q <= 1'b1;
      resp_q  <= 1'b0;
    end else begin
      phase_q <= phase_next;
      ready_q <= (phase_next == IDLE) | (phase_next == WRITE_LOW) | (phase_next == ERROR_SECOND);
      resp_q  <= (phase_next == ERROR_FIRST) | (phase_next == ERROR_SECOND);
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      index_q <= '0;
    end else if (transfer) begin
      index_q <= index;
    end
  end

  // hold the low command word
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cmd_low_q <= '0;
    end else if (low_commit) begin
      cmd_low_q <= hwdata;
    end
  end

  // push the command entry
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      push_request_q <= 1'b0;
      push_result_q  <= 1'b0;
    end else if (!core_up) begin
      push_request_q <= 1'b0;
    end else if (push_raise) begin
      push_request_q <= 1'b1;
    end else if (push_done) begin
      push_request_q <= 1'b0;
      push_result_q  <= push_result;
    end
  end

  // The entry has no reset, so that a push already seen by the core never carries a
  // half-cleared entry when hresetn falls.
  always_ff @(posedge hclk) begin
    if (push_raise) begin
      push_entry_q <= {hwdata, cmd_low_q};
    end
  end

  // update the configuration
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      channel_enable_q <= CHANNEL_ENABLE_RESET;
      gate_permit_q    <= GATE_PERMIT_RESET;
      config_request_q <= 1'b0;
    end else if (!core_up) begin
      channel_enable_q <= CHANNEL_ENABLE_RESET;
      gate_permit_q    <= GATE_PERMIT_RESET;
      config_request_q <= 1'b0;
    end else if (config_commit) begin
      config_request_q <= 1'b1;
      if (index_q == INDEX_CONFIG) begin
        channel_enable_q <= hwdata[3:0];
      end else begin
        gate_permit_q <= hwdata[8:0];
      end
    end else if (config_ack_synced) begin
      config_request_q <= 1'b0;
    end
  end

  // Both fields cross together from their own hold, which hresetn leaves alone.
  always_ff @(posedge hclk) begin
    if (config_commit) begin
      if (index_q == INDEX_CONFIG) begin
        hold_channel_enable_q <= hwdata[3:0];
        hold_gate_permit_q    <= gate_permit_q;
      end else begin
        hold_channel_enable_q <= channel_enable_q;
        hold_gate_permit_q    <= hwdata[8:0];
      end
    end
  end

  assign config_pending = config_request_q | config_ack_synced;

  // request the snapshot
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_request_q <= 1'b0;
      snapshot_valid_q   <= 1'b0;
    end else if (!core_up) begin
      snapshot_request_q <= 1'b0;
      snapshot_valid_q   <= 1'b0;
    end else if (snapshot_raise) begin
      snapshot_request_q <= 1'b1;
      snapshot_valid_q   <= 1'b0;
    end else if (snapshot_done) begin
      snapshot_request_q <= 1'b0;
      snapshot_valid_q   <= 1'b1;
    end
  end

  // select the read data
  assign status = {24'd0, response_level, 2'b00, config_pending, !core_up};

  always_comb begin
    read_value = '0;
    if (index_q[5:4] == 2'b01) begin
      read_value = counter_shadow[index_q[3:0]] & {32{snapshot_valid_q}};
    end else begin
      case (index_q)
        INDEX_ID:          read_value = ID_VALUE;
        INDEX_CONFIG:      read_value = {28'd0, channel_enable_q};
        INDEX_CLOCK_GATE:  read_value = {23'd0, gate_permit_q};
        INDEX_STATUS:      read_value = status;
        INDEX_CMD_LOW:     read_value = cmd_low_q;
        INDEX_RESPONSE:    read_value = response_data;
        INDEX_CORE_STATUS: read_value = core_status_shadow & {32{snapshot_valid_q}};
        INDEX_CAMERA_GPIO: read_value = camera_gpio_shadow & {32{snapshot_valid_q}};
        default:           read_value = '0;
      endcase
    end
  end

  // register the read data
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else if (read_load) begin
      hrdata_q <= read_value;
    end else begin
      hrdata_q <= '0;
    end
  end

  assign hreadyout             = ready_q;
  assign hresp                 = resp_q;
  assign hrdata                = hrdata_q;
  assign push_request          = push_request_q;
  assign push_entry            = push_entry_q;
  assign config_request        = config_request_q;
  assign config_channel_enable = hold_channel_enable_q;
  assign config_gate_permit    = hold_gate_permit_q;
  assign snapshot_request      = snapshot_request_q;

endmodule
