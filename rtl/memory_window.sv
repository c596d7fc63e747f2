module memory_window
  import audio_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        start,
  input  logic                        write,
  input  logic                        high,
  input  logic [1:0]                  memory,
  input  logic [LANE_BITS-1:0]        lane,
  input  logic [TILE_BITS-1:0]        tile,
  input  logic                        all_lanes,
  input  logic                        all_tiles,
  input  logic [7:0]                  address,
  input  logic [31:0]                 wdata,
  output logic                        done,
  output logic [31:0]                 rdata,

  output logic [TILES-1:0]            config_valid,
  output logic [CONFIG_BEAT_BITS-1:0] config_beat,
  input  logic [TILES-1:0]            config_done,
  output logic                        readback_waiting,
  output logic [TILE_BITS-1:0]        readback_tile,
  input  logic [READBACK_BITS-1:0]    readback_data,
  output logic [TILES-1:0]            config_busy
);

  // tiles addressed by one access
  logic [TILES-1:0] selected;
  logic [TILES-1:0] targets;

  always_comb begin
    selected = '0;
    selected[tile] = 1'b1;
    if (write && high) begin
      targets = '1;
    end else if (write && all_tiles) begin
      targets = '1;
    end else begin
      targets = selected;
    end
  end

  // Read data comes back in beats on the read-back chain. Each tile's completion toggle passes
  // as many registers as its data and is then compared with its copy one register later, so an
  // access completes as the last beat enters the capture register.
  logic [TILES-1:0]     completed;
  logic [TILE_BITS-1:0] read_tile;
  logic [31:0]          rdata_captured;

  for (genvar t = 0; t < TILES; t++) begin : done_delay
    localparam int DEPTH = readback_delay(t, MEMORY_CHAIN_EASTWARD);

    logic [DEPTH:0] delay;

    always_ff @(posedge clk) begin
      delay <= {delay[DEPTH-1:0], config_done[t]};
    end

    assign completed[t] = delay[DEPTH] ^ delay[DEPTH-1];
  end

  always_ff @(posedge clk) begin
    rdata_captured <= {readback_data, rdata_captured[31:READBACK_BITS]};
  end

  // busy is raised a cycle before the valid so that the tile clock is running
  logic        issue;
  logic        waiting;
  logic [1:0]  beats_left;
  logic [47:0] command;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_busy <= '0;
      config_valid <= '0;
      issue <= 1'b0;
      beats_left <= '0;
      waiting <= 1'b0;
      done <= 1'b0;
    end else begin
      issue <= start;
      if (issue) begin
        beats_left <= 2'd3;
      end else if (beats_left != 2'd0) begin
        beats_left <= beats_left - 2'd1;
      end
      done <= 1'b0;
      if (start) begin
        config_busy <= targets;
      end else begin
        config_busy <= config_busy & ~completed;
      end
      config_valid <= issue ? config_busy : '0;
      if (issue) begin
        waiting <= 1'b1;
      end else if (waiting && (config_busy & ~completed) == '0) begin
        waiting <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting && completed[read_tile]) begin
      rdata <= rdata_captured;
    end
  end

  // four beats, low first, from a copy of the access that shifts down a beat at a time
  always_ff @(posedge clk) begin
    if (start) begin
      read_tile <= tile;
      command <= {1'b0, write, write && (high || all_lanes), high, memory, lane, address, wdata};
    end else if (issue || beats_left != 2'd0) begin
      command <= command >> CONFIG_BEAT_BITS;
    end
  end

  // the bus rests at zero between accesses
  always_ff @(posedge clk) begin
    if (reset) begin
      config_beat <= '0;
    end else if (issue || beats_left != 2'd0) begin
      config_beat <= command[CONFIG_BEAT_BITS-1:0];
    end else begin
      config_beat <= '0;
    end
  end

  assign readback_waiting = waiting;
  assign readback_tile = read_tile;

endmodule
