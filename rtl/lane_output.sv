// ============================================================================
// lane_output.sv : threshold filter and result stream of a lane
// ============================================================================

module lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reserve,
  output logic        credit,
  input  logic        compare,
  input  logic [6:0]  index,
  input  logic [15:0] charge,
  input  logic [15:0] threshold,
  input  logic        finished,
  output logic        result_valid,
  output logic        result_done,
  output logic [6:0]  result_index,
  output logic [15:0] result_charge,
  input  logic        result_ready,
  output logic        done_taken
);

  localparam int DEPTH = 4;

  logic [2:0]  occupancy;
  logic [2:0]  fifo_count;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [22:0] fifo_entry [DEPTH];
  logic        above;
  logic        push;
  logic        discard;
  logic        pop;
  logic        stage_free;
  logic        send_done;
  logic        stage_load;
  logic        stage_clk;

  // ---------------------------------------------------------------------------
  // Threshold compare
  // ---------------------------------------------------------------------------

  assign above = charge > threshold;
  assign push = compare & above;
  assign discard = compare & ~above;

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------

  // A read is reserved a queue entry when it is sent, because its result
  // lands three cycles later and cannot be stalled. The entry is returned when
  // the result leaves the queue or falls below the threshold.
  assign stage_free = ~result_valid | result_ready;
  assign pop = stage_free & (fifo_count != 3'd0);
  assign credit = (occupancy != 3'(DEPTH)) | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 3'(reserve) - 3'(discard) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == 2'(slot))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [22:0] value;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {index, charge};
      end
    end

    assign fifo_entry[slot] = value;
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // The done beat follows once every reserved read has left or been dropped.
  assign send_done = finished & (occupancy == 3'd0) & ~(result_valid & result_done);
  assign stage_load = stage_free & (pop | send_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (stage_load) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_index <= '0;
      result_charge <= '0;
    end else if (pop) begin
      result_done <= 1'b0;
      {result_index, result_charge} <= fifo_entry[read_pointer];
    end else begin
      result_done <= 1'b1;
    end
  end

  assign done_taken = result_valid & result_done & result_ready;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    occupancy <= 3'(DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(push && fifo_count == 3'(DEPTH)));

endmodule
