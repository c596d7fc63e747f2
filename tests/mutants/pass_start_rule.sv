// a tile takes a pass start on its own gated clock, and begins the pass in the next cycle unless
// its registered reset or bist mode stops it; the slot is captured either way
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

  assign allowed = !bist_mode && !reset_last;

endmodule
