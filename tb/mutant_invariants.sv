// invariants that the mutant proofs take from the array, checked while the top-level bench runs

// a tile takes a pass start only where its next cycle begins the pass
module pass_start_monitor (
  input logic clk,
  input logic reset,
  input logic clock_enable,
  input logic scan_en,
  input logic bist_mode,
  input logic pass_start
);

  logic allowed;
  longint unsigned taken = 0;

  pass_start_rule u_rule (
    .clk          (clk),
    .reset        (reset),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .allowed      (allowed)
  );

  always @(posedge clk) begin
    if (pass_start === 1'b1 && (clock_enable === 1'b1 || scan_en === 1'b1)) begin
      taken++;
      if (allowed !== 1'b1) begin
        $error("mutant_invariants: %m takes a pass start at %0t in bist mode or in reset (bist_mode %b)",
               $time, bist_mode);
      end
    end
  end

  final begin
    $display("mutant_invariants: %m pass starts %0d", taken);
  end

endmodule

// the router registers a write-back only for a lane position with a sample in flight
module write_back_monitor
  import audio_pkg::*;
(
  input logic                            clk,
  input logic                            reset,
  input logic [TILES*LANES-1:0][1:0]     lane_count,
  input logic [TILES*LANES-1:0]          in_done_captured,
  input logic [TILES*LANES-1:0]          in_done_previous
);

  longint unsigned written = 0;

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      for (int p = 0; p < TILES * LANES; p++) begin
        if ((in_done_captured[p] ^ in_done_previous[p]) === 1'b1) begin
          written++;
          if (lane_count[p] === 2'd0) begin
            $error("mutant_invariants: %m registers a write-back at %0t for position %0d with no sample in flight",
                   $time, p);
          end
        end
      end
    end
  end

  final begin
    $display("mutant_invariants: %m write-backs %0d", written);
  end

endmodule

bind audio_tile pass_start_monitor u_pass_start_monitor (
  .clk          (clk),
  .reset        (reset),
  .clock_enable (clock_enable),
  .scan_en      (scan_en),
  .bist_mode    (bist_mode),
  .pass_start   (pass_start)
);

bind sample_router write_back_monitor u_write_back_monitor (
  .clk              (clk),
  .reset            (reset),
  .lane_count       (lane_count),
  .in_done_captured (in_done_captured),
  .in_done_previous (in_done_previous)
);
