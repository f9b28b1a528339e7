// Codeword delay buffer

module rs_delay_buffer #(
  parameter int unsigned WIDTH     = 34,
  parameter int unsigned DEPTH     = 74,
  parameter int unsigned BANK_SIZE = 10,
  localparam int unsigned BANKS    = (DEPTH + BANK_SIZE - 1) / BANK_SIZE
) (
  input  logic             clk,
  input  logic [BANKS-1:0] bank_clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [BANKS-1:0] bank_reach,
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

  // store, each bank of entries on a clock of its own
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored_word;

    always_ff @(posedge bank_clk[i / BANK_SIZE]) begin
      if (write && (write_pointer == POINTER_WIDTH'(i))) begin
        stored_word <= write_data;
      end
    end

    assign entry[i] = stored_word;
  end

  // A write in the next cycle lands in the pointer's bank, in the next bank when the pointer stands on the
  // last entry before it, or in entry 0 after a flush. The gate bank registers these terms, so each bank's
  // clock runs only around its writes.
  for (genvar b = 0; b < BANKS; b++) begin : g_reach
    localparam int unsigned FIRST  = b * BANK_SIZE;
    localparam int unsigned LAST   = ((FIRST + BANK_SIZE) < DEPTH ? (FIRST + BANK_SIZE) : DEPTH) - 1;
    localparam int unsigned BEFORE = (b == 0) ? DEPTH - 1 : FIRST - 1;

    logic at_pointer;
    logic entering;

    assign at_pointer    = (write_pointer >= POINTER_WIDTH'(FIRST)) && (write_pointer <= POINTER_WIDTH'(LAST));
    assign entering      = (write_pointer == POINTER_WIDTH'(BEFORE)) || ((b == 0) && flush);
    assign bank_reach[b] = at_pointer || entering;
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
