// ============================================================================
// accumulator_file.sv : 32-entry accumulator file of one plane
// ============================================================================

module accumulator_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        load_group,
  input  logic [4:0]  group,
  input  logic        load_crossing,
  input  logic [4:0]  crossing_group,
  input  logic        accumulate,
  input  logic [15:0] charge,
  input  logic        residual_write,
  input  logic [31:0] residual_select,
  input  logic [19:0] residual_value,
  output logic [19:0] read_value
);

  localparam logic [19:0] MAXIMUM = 20'h7FFFF;

  logic [31:0] select;
  logic [19:0] entry [32];
  logic [19:0] sum;
  logic [19:0] accumulated;
  logic [19:0] write_value;
  logic        clear_all;

  // ---------------------------------------------------------------------------
  // Entry select
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else if (load_group) begin
      select <= 32'd1 << group;
    end else if (load_crossing) begin
      select <= 32'd1 << crossing_group;
    end else begin
      select <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    for (int index = 0; index < 32; index++) begin
      read_value = read_value | ({20{select[index]}} & entry[index]);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  // The charge is never negative, so only the positive limit can be reached,
  // and a 20-bit sum that turns negative from a positive entry has overflowed.
  assign sum = read_value + {4'd0, charge};
  assign accumulated = (!read_value[19] && sum[19]) ? MAXIMUM : sum[19:0];

  // ---------------------------------------------------------------------------
  // Write value
  // ---------------------------------------------------------------------------

  // Reset reaches the entries through the write value, which is forced to
  // zero with every entry gate open, so the entries carry no reset term.
  assign clear_all = clear | ~rst_n;

  always_comb begin
    if (clear_all) begin
      write_value = '0;
    end else if (residual_write) begin
      write_value = residual_value;
    end else begin
      write_value = accumulated;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < 32; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_all | (accumulate & select[index]) | (residual_write & residual_select[index])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [19:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_value;
    end

    assign entry[index] = value;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    !(accumulate && residual_write));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(clear && (accumulate || residual_write)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(load_group && load_crossing));

endmodule
