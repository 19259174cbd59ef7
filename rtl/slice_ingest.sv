// ============================================================================
// slice_ingest.sv : slice receiver, staging slots and lane dispatch
// ============================================================================

module slice_ingest #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  output logic             s_axis_tready,

  input  logic             enable,

  output logic             queue_push,
  output logic [46:0]      queue_entry,
  input  logic             queue_full,
  input  logic             queue_nearly_full,
  output logic             lane_push,
  output logic [LANES-1:0] lane_push_select,
  input  logic [LANES-1:0] lane_release,

  output logic [LANES-1:0] dispatch_start,
  output logic [LANES-1:0] dispatch_valid,
  output logic [6:0]       dispatch_count,
  output logic [63:0]      dispatch_data,

  output logic [LANES-1:0] lane_busy,
  output logic             receiving,
  output logic             accepted_event,
  output logic             malformed_event
);

  localparam logic [7:0] MAX_CROSSINGS = 8'd96;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  // Slot k lies in staging SRAM k mod 2 at base 128 x (k div 2). Slots are
  // filled and dispatched in ring order, so consecutive slices alternate SRAMs.
  logic [3:0]  slot_full;
  logic [3:0]  slot_full_next;
  logic [1:0]  fill_slot;
  logic [1:0]  fill_slot_next;
  logic [1:0]  dispatch_slot;
  logic [6:0]  slot_count [4];
  logic        commit;
  logic        release_slot;

  // ---------------------------------------------------------------------------
  // Slice decode
  // ---------------------------------------------------------------------------

  // Every word is decoded as it crosses the port, so a slice ends with its
  // last transfer whatever the staging SRAMs are doing.
  logic        transfer;
  logic        in_slice;
  logic        dropping;
  logic [7:0]  word_index;
  logic [31:0] slice_id;
  logic [7:0]  region_id;
  logic [6:0]  crossing_count;
  logic [7:0]  header_count;
  logic        header_legal;
  logic        write_needed;
  logic        last_position;
  logic        header_taken;
  logic        body_taken;
  logic        good_end;
  logic        early_end;
  logic        late_end;
  logic        malformed_end;

  assign transfer     = s_axis_tvalid & s_axis_tready;
  assign header_taken = transfer & ~in_slice;
  assign body_taken   = transfer & in_slice;

  assign header_count = s_axis_tdata[47:40];
  assign header_legal = header_count <= MAX_CROSSINGS;
  assign write_needed = in_slice & ~dropping & crossing_count != 7'd0;

  assign good_end  = body_taken & ~dropping & s_axis_tlast & last_position;
  assign early_end = body_taken & ~dropping & s_axis_tlast & ~last_position;
  assign late_end  = body_taken & ~dropping & ~s_axis_tlast & last_position;

  assign malformed_end = (header_taken & s_axis_tlast)
                       | early_end
                       | (body_taken & dropping & s_axis_tlast);

  logic in_slice_next;
  logic dropping_next;

  always_comb begin
    in_slice_next = in_slice;
    dropping_next = dropping;
    if (header_taken) begin
      in_slice_next = ~s_axis_tlast;
      dropping_next = ~s_axis_tlast & ~header_legal;
    end else if (body_taken) begin
      in_slice_next = ~s_axis_tlast;
      dropping_next = ~s_axis_tlast & (dropping | late_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_slice <= 1'b0;
      dropping <= 1'b0;
    end else begin
      in_slice <= in_slice_next;
      dropping <= dropping_next;
    end
  end

  assign receiving = in_slice;

  // The last position is flagged one word ahead, to keep the compare off the
  // paths from the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_position <= 1'b0;
    end else if (transfer) begin
      last_position <= in_slice & word_index + 8'd1 == {1'b0, crossing_count} + 8'd32;
    end
  end

  gated_register #(.WIDTH(8)) u_word_index (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (transfer),
    .data_in  (header_taken ? 8'd1 : word_index + 8'd1),
    .data_out (word_index)
  );

  // Between slices the header register takes every word offered, which
  // keeps the port's ready off its clock gate. The last one is the header.
  gated_register #(.WIDTH(47)) u_header (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (s_axis_tvalid & ~in_slice),
    .data_in  ({s_axis_tdata[31:0], s_axis_tdata[39:32], header_count[6:0]}),
    .data_out ({slice_id, region_id, crossing_count})
  );

  // ---------------------------------------------------------------------------
  // Order queue entry and events
  // ---------------------------------------------------------------------------

  // The push is registered. The header register changes no earlier than the
  // edge that writes the entry, so the entry is taken from it directly.
  assign queue_entry = {slice_id, region_id, crossing_count};

  // The events take one edge more than the push. A register write's clear
  // reaches the counters with the same delay, so a slice that ends at the
  // edge that accepts the write meets its clear in one core cycle.
  logic good_seen;
  logic malformed_seen;

  // The slot of a slice with crossings is committed with the push, an edge
  // after the last word, so the slot ring stays off the port's paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_push      <= 1'b0;
      commit          <= 1'b0;
      good_seen       <= 1'b0;
      malformed_seen  <= 1'b0;
      accepted_event  <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      queue_push      <= good_end;
      commit          <= good_end & crossing_count != 7'd0;
      good_seen       <= good_end;
      malformed_seen  <= malformed_end;
      accepted_event  <= good_seen;
      malformed_event <= malformed_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging writes
  // ---------------------------------------------------------------------------

  // One write register for each SRAM. A word waits in its register only
  // while a lane load reads that SRAM, and the port takes no further word
  // for it meanwhile.
  logic        write_load;
  logic [6:0]  word_offset;
  logic [1:0]  write_valid;
  logic [1:0]  write_drain;
  logic [7:0]  write_address [2];
  logic [63:0] write_data [2];
  logic        read_active;
  logic        read_active_next;
  logic        read_last;
  logic        dispatch_go;
  logic        read_sram;

  assign write_load  = body_taken & write_needed;
  assign word_offset = word_index[6:0] - 7'd1;

  for (genvar sram = 0; sram < 2; sram++) begin : g_write
    logic load_here;

    assign load_here          = write_load & fill_slot[0] == 1'(sram);
    assign write_drain[sram] = write_valid[sram] & ~(read_active & read_sram == 1'(sram));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[sram] <= 1'b0;
      end else begin
        write_valid[sram] <= load_here | (write_valid[sram] & ~write_drain[sram]);
      end
    end

    gated_register #(.WIDTH(72)) u_write_register (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (load_here),
      .data_in  ({fill_slot[1], word_offset, s_axis_tdata}),
      .data_out ({write_address[sram], write_data[sram]})
    );

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(load_here && write_valid[sram] && !write_drain[sram]));
  end

  // ---------------------------------------------------------------------------
  // Port ready
  // ---------------------------------------------------------------------------

  // Ready is a flop and is worked out for the word after this edge. A slice
  // in progress waits for an order queue entry, a staged word also for its
  // slot and for the write register of its SRAM. Each outcome of the edge is
  // worked out from registers and the offered word, and the transfer only
  // selects among them, since s_axis_tvalid arrives late.
  logic queue_room;
  logic slot_taken_next;
  logic write_held;
  logic write_waits;
  logic write_loaded;
  logic load_meets_read;
  logic ready_idle;
  logic ready_header;
  logic ready_body;
  logic body_dropping;
  logic ready_next;

  assign queue_room      = ~queue_full & ~(queue_nearly_full & queue_push);
  assign slot_taken_next = slot_full_next[fill_slot_next];
  assign write_held      = write_valid[fill_slot_next[0]] & ~write_drain[fill_slot_next[0]];
  assign write_loaded    = write_needed & fill_slot[0] == fill_slot_next[0];
  assign body_dropping   = dropping | last_position;

  // A held word waits behind a load, and no load starts while one runs, so
  // it still waits after this edge unless the load ends now. A word loaded
  // now waits if a load of its SRAM runs on or starts now.
  assign write_waits     = write_held & ~read_last;
  assign load_meets_read = (read_active & ~read_last & read_sram == fill_slot_next[0])
                         | (dispatch_go & dispatch_slot[0] == fill_slot_next[0]);

  assign ready_idle = in_slice ? ~(~dropping & ~queue_room)
                                 & ~(write_needed & (slot_taken_next | write_waits))
                               : enable;

  assign ready_header = ~(header_legal & ~queue_room)
                      & ~(header_legal & header_count != 8'd0
                          & (slot_taken_next | write_waits));

  assign ready_body = ~(~body_dropping & ~queue_room)
                    & ~(~body_dropping & crossing_count != 7'd0
                        & (slot_taken_next | write_waits | (write_loaded & load_meets_read)));

  always_comb begin
    if (!transfer) begin
      ready_next = ready_idle;
    end else if (s_axis_tlast) begin
      ready_next = enable;
    end else if (in_slice) begin
      ready_next = ready_body;
    end else begin
      ready_next = ready_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot ring
  // ---------------------------------------------------------------------------

  always_comb begin
    slot_full_next = slot_full;
    for (int slot = 0; slot < 4; slot++) begin
      if (commit && fill_slot == 2'(slot)) begin
        slot_full_next[slot] = 1'b1;
      end else if (release_slot && dispatch_slot == 2'(slot)) begin
        slot_full_next[slot] = 1'b0;
      end
    end
    fill_slot_next = commit ? fill_slot + 2'd1 : fill_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full     <= 4'b0000;
      fill_slot     <= 2'd0;
      dispatch_slot <= 2'd0;
    end else begin
      slot_full <= slot_full_next;
      fill_slot <= fill_slot_next;
      if (release_slot) begin
        dispatch_slot <= dispatch_slot + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot_count
    gated_register #(.WIDTH(7)) u_count (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (commit && fill_slot == 2'(slot)),
      .data_in  (crossing_count),
      .data_out (slot_count[slot])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane selection
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] claimed;
  logic [1:0]       free_lane;
  logic             lane_available;
  logic [1:0]       dispatch_lane;

  always_comb begin
    free_lane      = '0;
    lane_available = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (!claimed[lane]) begin
        free_lane      = 2'(lane);
        lane_available = 1'b1;
      end
    end
  end

  // A slot whose last word still waits in its write register is not read yet.
  assign dispatch_go = ~read_active & slot_full[dispatch_slot] & lane_available
                     & ~write_valid[dispatch_slot[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (dispatch_go && free_lane == 2'(lane)) begin
          claimed[lane] <= 1'b1;
        end else if (lane_release[lane]) begin
          claimed[lane] <= 1'b0;
        end
      end
    end
  end

  assign lane_busy       = claimed;
  assign lane_push = dispatch_go;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign lane_push_select[lane] = free_lane == 2'(lane);
  end

  // ---------------------------------------------------------------------------
  // Dispatch reads
  // ---------------------------------------------------------------------------

  logic [7:0] read_address;
  logic [7:0] read_end;
  logic       read_first;

  assign read_last    = read_active & read_address == read_end;
  assign release_slot = read_last;

  assign read_active_next = dispatch_go | (read_active & ~read_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_first  <= 1'b0;
    end else begin
      read_active <= read_active_next;
      read_first  <= dispatch_go;
    end
  end

  gated_register #(.WIDTH(19)) u_dispatch_setup (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (dispatch_go),
    .data_in  ({dispatch_slot[0],
                dispatch_slot[1], slot_count[dispatch_slot] + 7'd31,
                free_lane,
                slot_count[dispatch_slot],
                dispatch_slot[1]}),
    .data_out ({read_sram, read_end, dispatch_lane, dispatch_count, read_address[7]})
  );

  gated_register #(.WIDTH(7)) u_read_offset (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (dispatch_go | read_active),
    .data_in  (dispatch_go ? 7'd0 : read_address[6:0] + 7'd1),
    .data_out (read_address[6:0])
  );

  // ---------------------------------------------------------------------------
  // Staging SRAMs
  // ---------------------------------------------------------------------------

  logic [63:0] read_data [2];

  for (genvar sram = 0; sram < 2; sram++) begin : g_staging
    logic read_here;
    logic write_here;

    assign read_here  = read_active & read_sram == 1'(sram);
    assign write_here = write_valid[sram] & ~read_here;

    sram_sp_256x64 u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .chip_enable  (read_here | write_here),
      .write_enable (write_here),
      .address      (read_here ? read_address : write_address[sram]),
      .write_data   (write_data[sram]),
      .read_data    (read_data[sram])
    );
  end

  // ---------------------------------------------------------------------------
  // Dispatch bus
  // ---------------------------------------------------------------------------

  // Read data is registered next to the SRAMs. The start goes out one cycle
  // ahead of the first word, so the lane sees its words from the next cycle.
  logic read_returning;
  logic return_sram;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
      return_sram    <= 1'b0;
      dispatch_start <= '0;
      dispatch_valid <= '0;
    end else begin
      read_returning <= read_active;
      return_sram    <= read_sram;
      for (int lane = 0; lane < LANES; lane++) begin
        dispatch_start[lane] <= read_first & dispatch_lane == 2'(lane);
        dispatch_valid[lane] <= read_returning & dispatch_lane == 2'(lane);
      end
    end
  end

  gated_register #(.WIDTH(64)) u_staging_data (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .load     (read_returning),
    .data_in  (read_data[return_sram]),
    .data_out (dispatch_data)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_push && queue_full));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(commit && slot_full[fill_slot]));

endmodule
