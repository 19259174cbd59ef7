// ============================================================================
// order_queue.sv : first-in first-out queue with a registered head
// ============================================================================

module order_queue #(
  parameter int WIDTH      = 47,
  parameter int DEPTH      = 32,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  holding,
  output logic [COUNT_BITS-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int STATE_BITS   = 2 * POINTER_BITS + COUNT_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [COUNT_BITS-1:0]   count_next;
  logic [WIDTH-1:0]        entries [DEPTH];
  logic                    stored;
  logic                    advance;

  // ---------------------------------------------------------------------------
  // Storage pointers
  // ---------------------------------------------------------------------------

  // The head register refills from storage whenever it is empty or popped,
  // which keeps the wide read multiplexer off the consumer's control path.
  assign stored  = count != '0;
  assign advance = stored & (~head_valid | pop);

  always_comb begin
    write_pointer_next = write_pointer;
    read_pointer_next  = read_pointer;
    count_next         = count;

    if (push) begin
      write_pointer_next = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end

    if (advance) begin
      read_pointer_next = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end

    if (push && !advance) begin
      count_next = count + 1'b1;
    end else if (advance && !push) begin
      count_next = count - 1'b1;
    end
  end

  gated_register #(.WIDTH(STATE_BITS)) u_state (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (push | advance),
    .data_in  ({write_pointer_next, read_pointer_next, count_next}),
    .data_out ({write_pointer, read_pointer, count})
  );

  assign holding = head_valid | stored;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    gated_register #(.WIDTH(WIDTH)) u_entry (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (push && write_pointer == POINTER_BITS'(index)),
      .data_in  (push_data),
      .data_out (entries[index])
    );
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (~head_valid | pop) begin
      head_valid <= stored;
    end
  end

  gated_register #(.WIDTH(WIDTH)) u_head (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (advance),
    .data_in  (entries[read_pointer]),
    .data_out (head_data)
  );

  // ---------------------------------------------------------------------------
  // Usage checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !head_valid));

endmodule
