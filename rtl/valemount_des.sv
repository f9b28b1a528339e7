// Valemount-DES top level

module valemount_des #(
  parameter int unsigned CMD_QUEUE_DEPTH = 31
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        test_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [7:0]  gpio_in,
  input  logic        fwd_clk,
  input  logic        fwd_rst_n,
  input  logic [31:0] phy_rx_data,
  input  logic        phy_rx_valid,
  input  logic        bc_clk,
  input  logic        bc_rst_n,
  output logic [7:0]  phy_tx_data,
  output logic        phy_tx_valid,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic [1:0]  m_axis_tdest,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // clock roots and resets
  logic core_root;
  logic fwd_root;
  logic bc_root;
  logic hclk_root;
  logic core_reset_n;
  logic fwd_reset_n;
  logic bc_reset_n;
  logic ahb_reset_n;
  logic core_reset_in_fwd_n;
  logic core_reset_in_bc_n;
  logic core_reset_in_hclk_n;
  logic fwd_reset_in_core_n;
  logic bc_reset_in_core_n;
  logic hresetn_in_core_n;
  logic fwd_joint_reset_n;
  logic core_joint_reset_n;
  logic hclk_joint_reset_n;

  // regional clocks and busy terms
  logic [8:0] region_clk;
  logic [7:0] bank_clk;
  logic [7:0] bank_busy;
  logic [3:0] lb_next;
  logic       fifo_busy;
  logic       decoder_busy;
  logic       demux_busy;
  logic [3:0] line_busy;
  logic       output_busy;
  logic       queue_busy;
  logic       receiver_busy;
  logic       config_busy;
  logic       gpio_busy;
  logic       slot_busy;
  logic       counters_busy;

  // forward path
  logic        fifo_write;
  logic [33:0] fifo_wdata;
  logic        slot_toggle;
  logic        fifo_read;
  logic [33:0] fifo_rdata;
  logic        fifo_empty;

  logic        decoded_valid;
  logic [31:0] decoded_data;
  logic        decoded_header;
  logic        decoded_lock_start;
  logic        decoded_parity;
  logic        decoded_codeword_start;
  logic        decoded_bad;

  logic [3:0]  lb_abort;
  logic [3:0]  line_held;
  logic        lb_start;
  logic        lb_valid;
  logic        lb_end;
  logic [1:0]  lb_channel;
  logic [31:0] lb_data;
  logic        lb_frame_start;

  logic [3:0]       desc_valid;
  logic [3:0][10:0] desc_words;
  logic [3:0]       desc_frame_start;
  logic [3:0][63:0] rd_data;
  logic [3:0]       rd_en;
  logic [3:0]       desc_pop;

  // responses, status and configuration
  logic        resp_write;
  logic [31:0] resp_data;
  logic        resp_full;
  logic        response_read;
  logic [31:0] response_data;
  logic        response_empty;
  logic [3:0]  response_level;
  logic [31:0] camera_gpio;
  logic        in_step;
  logic [3:0]  channel_enable;
  logic [8:0]  gate_permit;

  // AHB handshakes
  logic              push_request;
  logic [63:0]       push_entry;
  logic              push_ack;
  logic              push_result;
  logic              config_request;
  logic [3:0]        config_channel_enable;
  logic [8:0]        config_gate_permit;
  logic              config_ack;
  logic              snapshot_request;
  logic              snapshot_ack;
  logic [15:0][31:0] counter_shadow;
  logic [31:0]       core_status_shadow;
  logic [31:0]       camera_gpio_shadow;

  // command queue and back channel
  logic        push;
  logic [63:0] push_data;
  logic        push_accepted;
  logic        pop;
  logic [63:0] queue_head;
  logic        queue_empty;
  logic [6:0]  queue_level;
  logic        gpio_capture;
  logic [7:0]  gpio_value;
  logic [7:0]  gpio_mask;
  logic [71:0] frame_hold;
  logic        slot_request;
  logic        framer_ack;

  // events
  logic       ev_corrected;
  logic [1:0] ev_symbols;
  logic       ev_uncorrectable;
  logic       ev_frame;
  logic       ev_header_error;
  logic       ev_sequence_gap;
  logic       ev_lock;
  logic       ev_pointer_mismatch;
  logic       ev_packet_dropped;
  logic [2:0] ev_lines_dropped_error;
  logic       ev_response_dropped;
  logic [3:0] ev_committed;
  logic [3:0] ev_overflow;
  logic       ev_slot_granted;
  logic       ev_slot_missed;
  logic       ev_command_frame;

  clock_reset u_clock_reset (
    .core_clk             (core_clk),
    .fwd_clk              (fwd_clk),
    .bc_clk               (bc_clk),
    .hclk                 (hclk),
    .test_clk             (test_clk),
    .scan_mode            (scan_mode),
    .core_rst_n           (core_rst_n),
    .fwd_rst_n            (fwd_rst_n),
    .bc_rst_n             (bc_rst_n),
    .hresetn              (hresetn),
    .core_root            (core_root),
    .fwd_root             (fwd_root),
    .bc_root              (bc_root),
    .hclk_root            (hclk_root),
    .core_reset_n         (core_reset_n),
    .fwd_reset_n          (fwd_reset_n),
    .bc_reset_n           (bc_reset_n),
    .ahb_reset_n          (ahb_reset_n),
    .core_reset_in_fwd_n  (core_reset_in_fwd_n),
    .core_reset_in_bc_n   (core_reset_in_bc_n),
    .core_reset_in_hclk_n (core_reset_in_hclk_n),
    .fwd_reset_in_core_n  (fwd_reset_in_core_n),
    .bc_reset_in_core_n   (bc_reset_in_core_n),
    .hresetn_in_core_n    (hresetn_in_core_n),
    .fwd_joint_reset_n    (fwd_joint_reset_n),
    .core_joint_reset_n   (core_joint_reset_n),
    .hclk_joint_reset_n   (hclk_joint_reset_n)
  );

  // Region 0 also clocks the forward FIFO read side, so its busy joins the decoder's.
  gate_bank u_gate_bank (
    .clk           (core_root),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .permit        (gate_permit),
    .busy_decoder  (fifo_busy | decoder_busy),
    .busy_demux    (demux_busy),
    .bus_next      (lb_next),
    .busy_line     (line_busy),
    .line_reading  (rd_en),
    .busy_output   (output_busy),
    .desc_valid    (desc_valid),
    .line_end      (lb_end),
    .busy_control  (queue_busy | receiver_busy | config_busy | gpio_busy | slot_busy),
    .busy_counters (counters_busy),
    .busy_bank     (bank_busy),
    .region_clk    (region_clk),
    .bank_clk      (bank_clk)
  );

  // forward link
  rx_aligner u_aligner (
    .clk                 (fwd_root),
    .rst_n               (fwd_reset_n),
    .toggle_rst_n        (fwd_joint_reset_n),
    .core_reset_in_fwd_n (core_reset_in_fwd_n),
    .phy_rx_data         (phy_rx_data),
    .phy_rx_valid        (phy_rx_valid),
    .fifo_write          (fifo_write),
    .fifo_wdata          (fifo_wdata),
    .slot_toggle         (slot_toggle)
  );

  fwd_fifo u_fwd_fifo (
    .wr_clk      (fwd_root),
    .wr_rst_n    (fwd_joint_reset_n),
    .wr_clear    (!core_reset_in_fwd_n),
    .write       (fifo_write),
    .wdata       (fifo_wdata),
    .rd_clk      (region_clk[0]),
    .rd_clk_free (core_root),
    .rd_rst_n    (core_reset_n),
    .rd_clear    (!fwd_reset_in_core_n),
    .read        (fifo_read),
    .rdata       (fifo_rdata),
    .empty       (fifo_empty),
    .busy        (fifo_busy)
  );

  rs_decoder u_decoder (
    .clk                (region_clk[0]),
    .bank_clk           (bank_clk),
    .rst_n              (core_reset_n),
    .flush              (!fwd_reset_in_core_n),
    .in_valid           (!fifo_empty),
    .in_data            (fifo_rdata[31:0]),
    .in_header          (fifo_rdata[32]),
    .in_lock_start      (fifo_rdata[33]),
    .fifo_read          (fifo_read),
    .out_valid          (decoded_valid),
    .out_data           (decoded_data),
    .out_header         (decoded_header),
    .out_lock_start     (decoded_lock_start),
    .out_parity         (decoded_parity),
    .out_codeword_start (decoded_codeword_start),
    .out_bad            (decoded_bad),
    .ev_corrected       (ev_corrected),
    .ev_symbols         (ev_symbols),
    .ev_uncorrectable   (ev_uncorrectable),
    .bank_busy          (bank_busy),
    .busy               (decoder_busy)
  );

  packet_demux u_demux (
    .clk                    (region_clk[1]),
    .rst_n                  (core_reset_n),
    .flush                  (!fwd_reset_in_core_n),
    .in_valid               (decoded_valid),
    .in_data                (decoded_data),
    .in_header              (decoded_header),
    .in_lock_start          (decoded_lock_start),
    .in_parity              (decoded_parity),
    .in_codeword_start      (decoded_codeword_start),
    .in_bad                 (decoded_bad),
    .channel_enable         (channel_enable),
    .line_held              (line_held),
    .resp_full              (resp_full),
    .lb_abort               (lb_abort),
    .lb_start               (lb_start),
    .lb_valid               (lb_valid),
    .lb_end                 (lb_end),
    .lb_channel             (lb_channel),
    .lb_data                (lb_data),
    .lb_frame_start         (lb_frame_start),
    .lb_next                (lb_next),
    .resp_write             (resp_write),
    .resp_data              (resp_data),
    .camera_gpio            (camera_gpio),
    .in_step                (in_step),
    .ev_frame               (ev_frame),
    .ev_header_error        (ev_header_error),
    .ev_sequence_gap        (ev_sequence_gap),
    .ev_lock                (ev_lock),
    .ev_pointer_mismatch    (ev_pointer_mismatch),
    .ev_packet_dropped      (ev_packet_dropped),
    .ev_lines_dropped_error (ev_lines_dropped_error),
    .ev_response_dropped    (ev_response_dropped),
    .busy                   (demux_busy)
  );

  // line buffers
  line_buffer #(
    .CHANNEL (0)
  ) u_lb0 (
    .clk              (region_clk[2]),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lb_abort         (lb_abort),
    .lb_start         (lb_start),
    .lb_valid         (lb_valid),
    .lb_end           (lb_end),
    .lb_channel       (lb_channel),
    .lb_data          (lb_data),
    .lb_frame_start   (lb_frame_start),
    .rd_en            (rd_en[0]),
    .desc_pop         (desc_pop[0]),
    .desc_valid       (desc_valid[0]),
    .desc_words       (desc_words[0]),
    .desc_frame_start (desc_frame_start[0]),
    .rd_data          (rd_data[0]),
    .ev_committed     (ev_committed[0]),
    .ev_overflow      (ev_overflow[0]),
    .line_held        (line_held[0]),
    .busy             (line_busy[0])
  );

  line_buffer #(
    .CHANNEL (1)
  ) u_lb1 (
    .clk              (region_clk[3]),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lb_abort         (lb_abort),
    .lb_start         (lb_start),
    .lb_valid         (lb_valid),
    .lb_end           (lb_end),
    .lb_channel       (lb_channel),
    .lb_data          (lb_data),
    .lb_frame_start   (lb_frame_start),
    .rd_en            (rd_en[1]),
    .desc_pop         (desc_pop[1]),
    .desc_valid       (desc_valid[1]),
    .desc_words       (desc_words[1]),
    .desc_frame_start (desc_frame_start[1]),
    .rd_data          (rd_data[1]),
    .ev_committed     (ev_committed[1]),
    .ev_overflow      (ev_overflow[1]),
    .line_held        (line_held[1]),
    .busy             (line_busy[1])
  );

  line_buffer #(
    .CHANNEL (2)
  ) u_lb2 (
    .clk              (region_clk[4]),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lb_abort         (lb_abort),
    .lb_start         (lb_start),
    .lb_valid         (lb_valid),
    .lb_end           (lb_end),
    .lb_channel       (lb_channel),
    .lb_data          (lb_data),
    .lb_frame_start   (lb_frame_start),
    .rd_en            (rd_en[2]),
    .desc_pop         (desc_pop[2]),
    .desc_valid       (desc_valid[2]),
    .desc_words       (desc_words[2]),
    .desc_frame_start (desc_frame_start[2]),
    .rd_data          (rd_data[2]),
    .ev_committed     (ev_committed[2]),
    .ev_overflow      (ev_overflow[2]),
    .line_held        (line_held[2]),
    .busy             (line_busy[2])
  );

  line_buffer #(
    .CHANNEL (3)
  ) u_lb3 (
    .clk              (region_clk[5]),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .lb_abort         (lb_abort),
    .lb_start         (lb_start),
    .lb_valid         (lb_valid),
    .lb_end           (lb_end),
    .lb_channel       (lb_channel),
    .lb_data          (lb_data),
    .lb_frame_start   (lb_frame_start),
    .rd_en            (rd_en[3]),
    .desc_pop         (desc_pop[3]),
    .desc_valid       (desc_valid[3]),
    .desc_words       (desc_words[3]),
    .desc_frame_start (desc_frame_start[3]),
    .rd_data          (rd_data[3]),
    .ev_committed     (ev_committed[3]),
    .ev_overflow      (ev_overflow[3]),
    .line_held        (line_held[3]),
    .busy             (line_busy[3])
  );

  // video output
  output_port u_output (
    .clk              (region_clk[6]),
    .rst_n            (core_reset_n),
    .desc_valid       (desc_valid),
    .desc_words       (desc_words),
    .desc_frame_start (desc_frame_start),
    .rd_data          (rd_data),
    .m_axis_tready    (m_axis_tready),
    .rd_en            (rd_en),
    .desc_pop         (desc_pop),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tdest     (m_axis_tdest),
    .m_axis_tvalid    (m_axis_tvalid),
    .busy             (output_busy)
  );

  // commands from the fabric
  command_receiver u_cmd_receiver (
    .clk               (region_clk[7]),
    .clk_free          (core_root),
    .rst_n             (core_reset_n),
    .hresetn_in_core_n (hresetn_in_core_n),
    .push_request      (push_request),
    .push_entry        (push_entry),
    .push_accepted     (push_accepted),
    .push              (push),
    .push_data         (push_data),
    .push_ack          (push_ack),
    .push_result       (push_result),
    .busy              (receiver_busy)
  );

  command_queue #(
    .CMD_QUEUE_DEPTH (CMD_QUEUE_DEPTH)
  ) u_cmd_queue (
    .clk           (region_clk[7]),
    .rst_n         (core_reset_n),
    .push          (push),
    .push_data     (push_data),
    .push_accepted (push_accepted),
    .pop           (pop),
    .head          (queue_head),
    .empty         (queue_empty),
    .level         (queue_level),
    .busy          (queue_busy)
  );

  // back channel
  gpio_sampler u_gpio (
    .clk         (region_clk[7]),
    .clk_free    (core_root),
    .rst_n       (core_reset_n),
    .gpio_in     (gpio_in),
    .capture     (gpio_capture),
    .value       (gpio_value),
    .change_mask (gpio_mask),
    .busy        (gpio_busy)
  );

  slot_control u_slot (
    .clk                 (region_clk[7]),
    .clk_free            (core_root),
    .rst_n               (core_reset_n),
    .slot_toggle         (slot_toggle),
    .bc_reset_in_core_n  (bc_reset_in_core_n),
    .head                (queue_head),
    .empty               (queue_empty),
    .gpio_value          (gpio_value),
    .gpio_mask           (gpio_mask),
    .ack                 (framer_ack),
    .pop                 (pop),
    .capture             (gpio_capture),
    .frame_hold          (frame_hold),
    .slot_request        (slot_request),
    .ev_slot_granted     (ev_slot_granted),
    .ev_slot_missed      (ev_slot_missed),
    .ev_command_frame    (ev_command_frame),
    .busy                (slot_busy)
  );

  framer u_framer (
    .clk                (bc_root),
    .rst_n              (bc_reset_n),
    .core_reset_in_bc_n (core_reset_in_bc_n),
    .request            (slot_request),
    .frame_hold         (frame_hold),
    .ack                (framer_ack),
    .phy_tx_data        (phy_tx_data),
    .phy_tx_valid       (phy_tx_valid)
  );

  // responses to the fabric
  response_fifo u_resp_fifo (
    .wr_clk      (region_clk[1]),
    .wr_clk_free (core_root),
    .wr_rst_n    (core_joint_reset_n),
    .wr_clear    (!hresetn_in_core_n),
    .write       (resp_write),
    .wdata       (resp_data),
    .full        (resp_full),
    .rd_clk      (hclk_root),
    .rd_rst_n    (hclk_joint_reset_n),
    .rd_clear    (!core_reset_in_hclk_n),
    .read        (response_read),
    .rdata       (response_data),
    .empty       (response_empty),
    .level       (response_level)
  );

  // configuration and counters
  config_sync u_config (
    .clk                   (region_clk[7]),
    .clk_free              (core_root),
    .rst_n                 (core_reset_n),
    .hresetn_in_core_n     (hresetn_in_core_n),
    .config_request        (config_request),
    .config_channel_enable (config_channel_enable),
    .config_gate_permit    (config_gate_permit),
    .config_ack            (config_ack),
    .channel_enable        (channel_enable),
    .gate_permit           (gate_permit),
    .busy                  (config_busy)
  );

  counters u_counters (
    .clk                    (region_clk[8]),
    .clk_free               (core_root),
    .rst_n                  (core_reset_n),
    .hresetn_in_core_n      (hresetn_in_core_n),
    .ev_frame               (ev_frame),
    .ev_header_error        (ev_header_error),
    .ev_sequence_gap        (ev_sequence_gap),
    .ev_lock                (ev_lock),
    .ev_corrected           (ev_corrected),
    .ev_symbols             (ev_symbols),
    .ev_uncorrectable       (ev_uncorrectable),
    .ev_pointer_mismatch    (ev_pointer_mismatch),
    .ev_packet_dropped      (ev_packet_dropped),
    .ev_committed           (ev_committed),
    .ev_lines_dropped_error (ev_lines_dropped_error),
    .ev_overflow            (ev_overflow),
    .ev_response_dropped    (ev_response_dropped),
    .ev_slot_granted        (ev_slot_granted),
    .ev_slot_missed         (ev_slot_missed),
    .ev_command_frame       (ev_command_frame),
    .in_step                (in_step),
    .queue_level            (queue_level),
    .camera_gpio            (camera_gpio),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .counter_shadow         (counter_shadow),
    .core_status_shadow     (core_status_shadow),
    .camera_gpio_shadow     (camera_gpio_shadow),
    .busy                   (counters_busy)
  );

  // AHB-Lite slave
  ahb_slave u_ahb (
    .hclk                  (hclk_root),
    .hresetn               (ahb_reset_n),
    .core_reset_in_hclk_n  (core_reset_in_hclk_n),
    .hsel                  (ahb_hsel),
    .haddr                 (ahb_haddr),
    .htrans                (ahb_htrans),
    .hwrite                (ahb_hwrite),
    .hsize                 (ahb_hsize),
    .hwdata                (ahb_hwdata),
    .hready                (ahb_hready),
    .hreadyout             (ahb_hreadyout),
    .hresp                 (ahb_hresp),
    .hrdata                (ahb_hrdata),
    .push_request          (push_request),
    .push_entry            (push_entry),
    .push_ack              (push_ack),
    .push_result           (push_result),
    .config_request        (config_request),
    .config_channel_enable (config_channel_enable),
    .config_gate_permit    (config_gate_permit),
    .config_ack            (config_ack),
    .snapshot_request      (snapshot_request),
    .snapshot_ack          (snapshot_ack),
    .counter_shadow        (counter_shadow),
    .core_status_shadow    (core_status_shadow),
    .camera_gpio_shadow    (camera_gpio_shadow),
    .response_read         (response_read),
    .response_data         (response_data),
    .response_empty        (response_empty),
    .response_level        (response_level)
  );

  // Scan stitching drives the chain outputs after placement.
  assign scan_out = '0;

endmodule
