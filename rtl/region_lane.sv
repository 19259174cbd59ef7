// ============================================================================
// region_lane.sv : one region lane of the charge solver
// ============================================================================

module region_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_start,
  input  logic [6:0]  load_count,
  input  logic [4:0]  cfg_iterations,
  input  logic [3:0]  cfg_shift,
  input  logic [15:0] cfg_lambda,
  input  logic [15:0] cfg_threshold,
  input  logic        load_valid,
  input  logic [63:0] load_data,
  output logic        busy,
  output logic        result_valid,
  output logic        result_done,
  output logic [6:0]  result_index,
  output logic [15:0] result_charge,
  input  logic        result_ready
);

  logic        lane_clk;
  logic        config_clk;
  logic        read_data_clk;
  logic        crossing_clk;
  logic        write_data_clk;

  logic [3:0]  shift;
  logic [15:0] lambda;
  logic [15:0] threshold;

  logic        load_word;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        output_credit;
  logic        output_reserve;
  logic        finished;
  logic        done_taken;
  logic        stage1_valid;
  logic        stage1_residual;
  logic [4:0]  stage1_group;
  logic        stage2_forward;
  logic        stage2_residual;
  logic        stage2_update;
  logic        stage2_output;
  logic [6:0]  stage2_address;
  logic        stage2_clear;
  logic        stage3_forward;
  logic        stage3_update;
  logic        residual_write;
  logic [31:0] residual_select;

  logic [63:0] word;
  logic [63:0] crossing_word;
  logic [19:0] read_value [3];
  logic [19:0] residual [3];
  logic        update_write;
  logic [63:0] update_word;

  // ---------------------------------------------------------------------------
  // Lane clock gate
  // ---------------------------------------------------------------------------

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (load_start | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------

  clock_gate u_config_gate (
    .clk         (lane_clk),
    .enable      (load_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      shift <= '0;
      lambda <= '0;
      threshold <= '0;
    end else begin
      shift <= cfg_shift;
      lambda <= cfg_lambda;
      threshold <= cfg_threshold;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  lane_sequencer u_sequencer (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .load_start      (load_start),
    .load_count      (load_count),
    .cfg_iterations  (cfg_iterations),
    .load_valid      (load_valid),
    .output_credit   (output_credit),
    .update_write    (update_write),
    .done_taken      (done_taken),
    .busy            (busy),
    .load_word       (load_word),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .output_reserve  (output_reserve),
    .finished        (finished),
    .stage1_valid    (stage1_valid),
    .stage1_residual (stage1_residual),
    .stage1_group    (stage1_group),
    .stage2_forward  (stage2_forward),
    .stage2_residual (stage2_residual),
    .stage2_update   (stage2_update),
    .stage2_output   (stage2_output),
    .stage2_address  (stage2_address),
    .stage2_clear    (stage2_clear),
    .stage3_forward  (stage3_forward),
    .stage3_update   (stage3_update),
    .residual_write  (residual_write),
    .residual_select (residual_select)
  );

  // ---------------------------------------------------------------------------
  // Lane SRAM
  // ---------------------------------------------------------------------------

  sram_1r1w_128x64 u_sram (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  clock_gate u_write_data_gate (
    .clk         (lane_clk),
    .enable      (load_word | update_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (load_word) begin
      write_data <= load_data;
    end else begin
      write_data <= update_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  clock_gate u_read_data_gate (
    .clk         (lane_clk),
    .enable      (stage1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing word register
  // ---------------------------------------------------------------------------

  clock_gate u_crossing_gate (
    .clk         (lane_clk),
    .enable      (stage2_forward | stage2_update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    if (!rst_n) begin
      crossing_word <= '0;
    end else begin
      crossing_word <= word;
    end
  end

  // ---------------------------------------------------------------------------
  // Planes U, V and W
  // ---------------------------------------------------------------------------

  for (genvar plane = 0; plane < 3; plane++) begin : g_plane
    accumulator_file u_accumulator (
      .clk             (lane_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .clear           (stage2_clear),
      .load_group      (stage1_residual),
      .group           (stage1_group),
      .load_crossing   (stage2_forward | stage2_update),
      .crossing_group  (word[16 + 5 * plane +: 5]),
      .accumulate      (stage3_forward),
      .charge          (crossing_word[15:0]),
      .residual_write  (residual_write),
      .residual_select (residual_select),
      .residual_value  (residual[plane]),
      .read_value      (read_value[plane])
    );

    weight_multiplier u_multiplier (
      .clk         (lane_clk),
      .rst_n       (rst_n),
      .capture     (stage2_residual),
      .measured    (word[21 * plane +: 16]),
      .weight      (word[21 * plane + 16 +: 5]),
      .accumulator (read_value[plane]),
      .residual    (residual[plane])
    );
  end

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------

  update_datapath u_update (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .start       (stage3_update),
    .word        (crossing_word),
    .residual_u  (read_value[0]),
    .residual_v  (read_value[1]),
    .residual_w  (read_value[2]),
    .shift       (shift),
    .lambda      (lambda),
    .write_valid (update_write),
    .write_word  (update_word)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  lane_output u_output (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve       (output_reserve),
    .credit        (output_credit),
    .compare       (stage2_output),
    .index         (stage2_address),
    .charge        (word[15:0]),
    .threshold     (threshold),
    .finished      (finished),
    .result_valid  (result_valid),
    .result_done   (result_done),
    .result_index  (result_index),
    .result_charge (result_charge),
    .result_ready  (result_ready),
    .done_taken    (done_taken)
  );

endmodule
