// a tile takes a pass start on its own gated clock, and begins the pass in the next cycle unless
// its registered reset stops it or bist mode ends it at once; the slot is captured either way
module pass_start_rule (
  input  logic clk,
  input  logic reset,
  input  logic clock_enable,
  input  logic scan_en,
  input  logic bist_mode,
  output logic allowed
);

  // copy of the tile's registered reset, clocked when its root clock runs
  logic reset_last;

  always_ff @(posedge clk) begin
    if (clock_enable || scan_en) begin
      reset_last <= reset;
    end
  end

  // a start in bist mode is the design's own case: the tile ends that pass at once
  assign allowed = !reset_last;

endmodule
