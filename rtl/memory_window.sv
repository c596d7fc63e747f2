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
  output logic                        config_write,
  output logic                        config_broadcast,
  output logic                        config_high,
  output logic [1:0]                  config_memory,
  output logic [LANE_BITS-1:0]        config_lane,
  output logic [7:0]                  config_address,
  output logic [31:0]                 config_wdata,
  input  logic [TILES-1:0]            config_done,
  output logic                        readback_waiting,
  output logic [TILE_BITS-1:0]        readback_tile,
  input  logic [31:0]                 readback_data,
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

  // completion toggles
  logic [TILES-1:0] done_captured;
  logic [TILES-1:0] done_previous;
  logic [TILES-1:0] completed;
  logic [TILE_BITS-1:0] read_tile;
  logic [31:0]          rdata_captured;

  // read data trails the completion toggle on the read-back chain
  logic [READBACK_STAGES:0][TILES-1:0] done_delay;

  always_ff @(posedge clk) begin
    done_delay[0] <= config_done;
    for (int stage = 1; stage <= READBACK_STAGES; stage++) begin
      done_delay[stage] <= done_delay[stage - 1];
    end
    done_previous <= done_captured;
    rdata_captured <= readback_data;
  end

  assign done_captured = done_delay[READBACK_STAGES];

  assign completed = done_captured ^ done_previous;

  // busy is raised a cycle before the valid so that the tile clock is running
  logic issue;
  logic waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_busy <= '0;
      config_valid <= '0;
      issue <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
    end else begin
      issue <= start;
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

  always_ff @(posedge clk) begin
    if (start) begin
      read_tile <= tile;
      config_write <= write;
      config_broadcast <= write && (high || all_lanes);
      config_high <= high;
      config_memory <= memory;
      config_lane <= lane;
      config_address <= address;
      config_wdata <= wdata;
    end
  end

  assign readback_waiting = waiting;
  assign readback_tile = read_tile;

endmodule
