// Codeword delay buffer

module rs_delay_buffer #(
  parameter int unsigned WIDTH = 34,
  parameter int unsigned DEPTH = 74
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             busy
);

  localparam int unsigned POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [WIDTH-1:0]         selected;
  logic                     stored;
  logic                     load_head;

  // The head register is filled ahead of the read, so the release decision
  // never waits on the entry multiplexer.
  assign stored    = read_pointer != write_pointer;
  assign load_head = stored & (!head_valid | read);

  // store
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= write_data;
    end
  end

  // move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (load_head) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      head_valid <= load_head | (head_valid & !read);
    end
  end

  // A one-hot copy of the read pointer selects the entry, so that no
  // pointer bit fans out to every entry of the buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
    end else if (flush) begin
      read_select <= DEPTH'(1);
    end else if (load_head) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected = selected | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  // fetch the next head
  always_ff @(posedge clk) begin
    if (load_head) begin
      head_data <= selected;
    end
  end

  assign busy = head_valid | stored;

endmodule
