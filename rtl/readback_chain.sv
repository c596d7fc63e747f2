module readback_chain
  import audio_pkg::*;
#(
  parameter int WIDTH = READBACK_BITS,
  parameter bit EASTWARD = 1'b1
)
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       active,
  input  logic [TILE_BITS-1:0]       select,
  input  logic [TILES-1:0][WIDTH-1:0] tile_data,
  output logic [WIDTH-1:0]           data
);

  // one stage beside each tile, first stage at the row end away from the reader
  logic [1:0][ROW_TILES-1:0][WIDTH-1:0] stage;

  for (genvar row = 0; row < 2; row++) begin : row_chain
    for (genvar position = 0; position < ROW_TILES; position++) begin : link
      localparam int TILE = row * ROW_TILES + (EASTWARD ? position : ROW_TILES - 1 - position);

      // Each stage has its own clock gate and select register beside its tile, so that neither
      // a gated clock nor a decoded select runs the length of the spine. The select is taken
      // two cycles after the reader sets it, while the tile answers no earlier than three.
      logic stage_clock;
      logic selected;

      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (active | reset),
        .test_enable (scan_en),
        .gated_clock (stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        selected <= select == TILE_BITS'(TILE);
      end

      logic [WIDTH-1:0] upstream;

      if (position == 0) begin : first
        assign upstream = '0;
      end else begin : later
        assign upstream = stage[row][position - 1];
      end

      always_ff @(posedge stage_clock) begin
        if (selected) begin
          stage[row][position] <= tile_data[TILE];
        end else begin
          stage[row][position] <= upstream;
        end
      end
    end
  end

  // row merge at the reader
  logic merge_clock;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clock (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    if (select[TILE_BITS-1]) begin
      data <= stage[1][ROW_TILES-1];
    end else begin
      data <= stage[0][ROW_TILES-1];
    end
  end

endmodule
