// ============================================================================
// lane_sequencer.sv : pass sequencing and SRAM access of a lane
// ============================================================================

module lane_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_start,
  input  logic [6:0]  load_count,
  input  logic [4:0]  cfg_iterations,
  input  logic        load_valid,
  input  logic        output_credit,
  input  logic        update_write,
  input  logic        done_taken,
  output logic        busy,
  output logic        load_word,
  output logic        read_enable,
  output logic [6:0]  read_address,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic        output_reserve,
  output logic        finished,
  output logic        stage1_valid,
  output logic        stage1_residual,
  output logic [4:0]  stage1_group,
  output logic        stage2_forward,
  output logic        stage2_residual,
  output logic        stage2_update,
  output logic        stage2_output,
  output logic [6:0]  stage2_address,
  output logic        stage2_clear,
  output logic        stage3_forward,
  output logic        stage3_update,
  output logic        residual_write,
  output logic [31:0] residual_select
);

  // ---------------------------------------------------------------------------
  // Phases and gaps
  // ---------------------------------------------------------------------------

  localparam logic [2:0] PHASE_IDLE     = 3'd0;
  localparam logic [2:0] PHASE_LOAD     = 3'd1;
  localparam logic [2:0] PHASE_FORWARD  = 3'd2;
  localparam logic [2:0] PHASE_RESIDUAL = 3'd3;
  localparam logic [2:0] PHASE_UPDATE   = 3'd4;
  localparam logic [2:0] PHASE_OUTPUT   = 3'd5;
  localparam logic [2:0] PHASE_FINISH   = 3'd6;

  // Idle read cycles after a pass. The forward accumulate writes three cycles
  // after its SRAM read and the residual reads its entry two cycles after, so
  // one idle cycle keeps the residual reads behind the last accumulate. The
  // residual writes four cycles after its SRAM read and the update reads
  // three cycles after, which again needs one.
  localparam logic [2:0] FORWARD_GAP  = 3'd1;
  localparam logic [2:0] RESIDUAL_GAP = 3'd1;

  // The update sends the write of a crossing seven cycles after its read.
  localparam logic [6:0] UPDATE_LATENCY = 7'd7;

  localparam logic [6:0] GROUP_BASE = 7'd96;
  localparam logic [6:0] GROUP_LAST = 7'd127;

  logic [2:0] phase;
  logic [2:0] wait_count;
  logic       pass_first;
  logic [4:0] iterations_remaining;
  logic [6:0] crossing_last;
  logic [2:0] update_gap;
  logic       launch;
  logic       pass_end;
  logic       load_end;
  logic [6:0] next_address;
  logic [6:0] end_address;
  logic       launch_forward;
  logic       launch_residual;
  logic       launch_update;
  logic       launch_output;
  logic       launch_first;
  logic       stage1_forward;
  logic       stage1_update;
  logic       stage1_output;
  logic       stage1_first;
  logic [6:0] stage1_address;
  logic       stage3_residual;
  logic [4:0] stage3_group;

  // ---------------------------------------------------------------------------
  // Launch decision
  // ---------------------------------------------------------------------------

  // A pass that reads crossings after an update waits until the update has
  // sent the write of each crossing, which for small slices is longer than
  // the update pass itself (gap = latency + 1 - N idle cycles when positive).
  assign update_gap = (crossing_last < UPDATE_LATENCY) ? 3'(UPDATE_LATENCY - crossing_last) : 3'd0;

  assign launch = (phase == PHASE_FORWARD || phase == PHASE_RESIDUAL
                || phase == PHASE_UPDATE || (phase == PHASE_OUTPUT && output_credit))
                && wait_count == 3'd0;

  always_comb begin
    if (pass_first) begin
      next_address = (phase == PHASE_RESIDUAL) ? GROUP_BASE : 7'd0;
    end else begin
      next_address = read_address + 7'd1;
    end
  end

  assign end_address = (phase == PHASE_RESIDUAL) ? GROUP_LAST : crossing_last;
  assign pass_end = launch && next_address == end_address;

  // Load words go to 96 to 127 and then wrap to the crossings from 0.
  assign load_word = phase == PHASE_LOAD && load_valid;
  assign load_end = load_word && write_address + 7'd1 == crossing_last;

  assign output_reserve = launch && phase == PHASE_OUTPUT;
  assign finished = phase == PHASE_FINISH;

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      wait_count <= '0;
      pass_first <= 1'b0;
      iterations_remaining <= '0;
      crossing_last <= '0;
      busy <= 1'b0;
    end else begin
      if (phase == PHASE_IDLE && load_start) begin
        phase <= PHASE_LOAD;
        iterations_remaining <= cfg_iterations;
        crossing_last <= load_count - 7'd1;
        busy <= 1'b1;
      end

      if (load_end) begin
        phase <= PHASE_FORWARD;
        wait_count <= 3'd0;
        pass_first <= 1'b1;
      end

      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end

      if (launch) begin
        pass_first <= 1'b0;
      end

      if (pass_end) begin
        pass_first <= 1'b1;
        case (phase)
          PHASE_FORWARD: begin
            phase <= PHASE_RESIDUAL;
            wait_count <= FORWARD_GAP;
          end
          PHASE_RESIDUAL: begin
            phase <= PHASE_UPDATE;
            wait_count <= RESIDUAL_GAP;
          end
          PHASE_UPDATE: begin
            phase <= (iterations_remaining <= 5'd1) ? PHASE_OUTPUT : PHASE_FORWARD;
            wait_count <= update_gap;
            iterations_remaining <= iterations_remaining - 5'd1;
          end
          default: begin
            phase <= PHASE_FINISH;
          end
        endcase
      end

      if (done_taken) begin
        phase <= PHASE_IDLE;
        busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------------------

  // The write address holds the last word written. It is set one below the
  // first group address at the start of a load and one below crossing 0 at
  // the start of an update, when no earlier write is still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
    end else begin
      read_enable <= launch;
      if (launch) begin
        read_address <= next_address;
      end

      write_enable <= load_word | update_write;
      if (phase == PHASE_IDLE && load_start) begin
        write_address <= GROUP_BASE - 7'd1;
      end else if (launch && pass_first && phase == PHASE_UPDATE) begin
        write_address <= 7'd127;
      end else if (load_word || update_write) begin
        write_address <= write_address + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass tags along the read pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_forward <= 1'b0;
      launch_residual <= 1'b0;
      launch_update <= 1'b0;
      launch_output <= 1'b0;
      launch_first <= 1'b0;
      stage1_forward <= 1'b0;
      stage1_residual <= 1'b0;
      stage1_update <= 1'b0;
      stage1_output <= 1'b0;
      stage1_first <= 1'b0;
      stage1_address <= '0;
      stage2_forward <= 1'b0;
      stage2_residual <= 1'b0;
      stage2_update <= 1'b0;
      stage2_output <= 1'b0;
      stage2_address <= '0;
      stage2_clear <= 1'b0;
      stage3_forward <= 1'b0;
      stage3_update <= 1'b0;
      stage3_residual <= 1'b0;
      stage3_group <= '0;
      residual_write <= 1'b0;
      residual_select <= '0;
    end else begin
      launch_forward <= launch && phase == PHASE_FORWARD;
      launch_residual <= launch && phase == PHASE_RESIDUAL;
      launch_update <= launch && phase == PHASE_UPDATE;
      launch_output <= launch && phase == PHASE_OUTPUT;
      launch_first <= launch && pass_first;

      stage1_forward <= launch_forward;
      stage1_residual <= launch_residual;
      stage1_update <= launch_update;
      stage1_output <= launch_output;
      stage1_first <= launch_first;
      stage1_address <= read_address;

      stage2_forward <= stage1_forward;
      stage2_residual <= stage1_residual;
      stage2_update <= stage1_update;
      stage2_output <= stage1_output;
      stage2_address <= stage1_address;
      // The clear rides with the first forward read. It lands after the last
      // update read of the accumulators and before the first accumulate.
      stage2_clear <= stage1_forward && stage1_first;

      stage3_forward <= stage2_forward;
      stage3_update <= stage2_update;
      stage3_residual <= stage2_residual;
      stage3_group <= stage2_address[4:0];

      residual_write <= stage3_residual;
      residual_select <= stage3_residual ? 32'd1 << stage3_group : 32'd0;
    end
  end

  assign stage1_valid = stage1_forward | stage1_residual | stage1_update | stage1_output;
  assign stage1_group = stage1_address[4:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    !(load_start && busy));

  assert property (@(posedge clk) disable iff (!rst_n)
    load_start |-> (load_count >= 7'd1 && load_count <= 7'd96));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(stage1_residual && (stage2_forward || stage2_update)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(load_word && update_write));

endmodule
