// Command queue

module command_queue #(
  parameter int unsigned CMD_QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        push_accepted,
  input  logic        pop,
  output logic [63:0] head,
  output logic        empty,
  output logic [6:0]  level,
  output logic        busy
);

  localparam int unsigned POINTER_WIDTH = $clog2(CMD_QUEUE_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(CMD_QUEUE_DEPTH - 1);
  localparam logic [6:0] FULL_LEVEL = 7'(CMD_QUEUE_DEPTH);

  logic [63:0]              entry_q [CMD_QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [CMD_QUEUE_DEPTH-1:0] after_head_q;
  logic [63:0]              after_head_entry;
  logic [63:0]              head_q;
  logic [6:0]               level_q;
  logic                     full;
  logic                     pop_taken;

  // judge both sides on the level before this cycle
  assign full          = (level_q == FULL_LEVEL);
  assign empty         = (level_q == 7'd0);
  assign push_accepted = push & !full;
  assign pop_taken     = pop & !empty;

  // store the entry
  always_ff @(posedge clk) begin
    if (push_accepted) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  // advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (push_accepted) begin
      if (write_pointer_q == LAST_ENTRY) begin
        write_pointer_q <= '0;
      end else begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
    end
  end

  // The head is kept in its own register, so that the slot decision starts from a flop.
  // The entry after it is selected by a one-hot pointer, which keeps the select fanout
  // of the 64-bit read low at every depth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_head_q <= CMD_QUEUE_DEPTH'(2);
    end else if (pop_taken) begin
      after_head_q <= {after_head_q[CMD_QUEUE_DEPTH-2:0], after_head_q[CMD_QUEUE_DEPTH-1]};
    end
  end

  always_comb begin
    after_head_entry = '0;
    for (int i = 0; i < CMD_QUEUE_DEPTH; i++) begin
      after_head_entry = after_head_entry | (entry_q[i] & {64{after_head_q[i]}});
    end
  end

  // refill the head
  always_ff @(posedge clk) begin
    if (pop_taken && level_q != 7'd1) begin
      head_q <= after_head_entry;
    end else if (push_accepted && (level_q == 7'd0 || pop_taken)) begin
      head_q <= push_data;
    end
  end

  // count the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= '0;
    end else if (push_accepted && !pop_taken) begin
      level_q <= level_q + 7'd1;
    end else if (pop_taken && !push_accepted) begin
      level_q <= level_q - 7'd1;
    end
  end

  assign head  = head_q;
  assign level = level_q;
  assign busy  = push | pop;

endmodule
