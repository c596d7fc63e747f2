// samples delivered to each lane position on the tile bus and not yet written back, counted at the
// second beat, which carries the lane; a write-back is a toggle of the lane's sample_in_done
module write_back_credit
  import audio_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [TILES-1:0]            sample_in_valid,
  input  logic [SAMPLE_BEAT_BITS-1:0] sample_in_beat,
  input  logic [TILES-1:0][LANES-1:0] sample_in_done,
  output logic [TILES-1:0][LANES-1:0] toggled,
  output logic [TILES-1:0][LANES-1:0][2:0] outstanding
);

  logic [TILES-1:0]            first_beat;
  logic [TILES-1:0][LANES-1:0] done_last;
  logic [LANE_BITS-1:0]        beat_lane;

  always_ff @(posedge clk) begin
    first_beat <= sample_in_valid;
    done_last <= sample_in_done;
  end

  assign toggled = sample_in_done ^ done_last;
  assign beat_lane = sample_in_beat[13:12];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        if (reset) begin
          outstanding[t][l] <= '0;
        end else begin
          outstanding[t][l] <= outstanding[t][l] + 3'(first_beat[t] && beat_lane == LANE_BITS'(l))
                               - 3'(toggled[t][l] && outstanding[t][l] != '0);
        end
      end
    end
  end

endmodule
