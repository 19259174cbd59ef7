// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic [63:0] read_register;

  // Edge times are kept as real values, because an integer time in a coarse
  // unit gives two clock edges 941 ps apart the same value.
  realtime     read_time;
  logic [6:0]  read_address;
  logic        read_collision;
  realtime     write_time;
  logic [6:0]  write_address;
  realtime     collision_time;

  // No edge has been seen at time zero yet
  initial begin
    read_time = -1.0;
    read_address = '0;
    read_collision = 1'b0;
    write_time = -1.0;
    write_address = '0;
    collision_time = -1.0;
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  // A read and a write of one word at the same edge give X on the read data.
  // Whichever port runs second at that edge sees the other's record.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_time = $realtime;
      read_address = raddr_in;
      read_collision = write_time == $realtime && write_address == raddr_in;
      if ($isunknown(raddr_in)) begin
        read_register <= 'x;
      end else begin
        read_register <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      read_register <= 'x;
    end
  end

  assign rdata_out = (read_collision || collision_time == read_time) ? 'x : read_register;

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_time = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in) begin
        collision_time = $realtime;
      end
      if ($isunknown(waddr_in)) begin
        for (int index = 0; index < 128; index++) begin
          memory[index] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end else if (wen_in !== 1'b0) begin
      for (int index = 0; index < 128; index++) begin
        memory[index] <= 'x;
      end
    end
  end

endmodule
