package audio_pkg;

  // array size
  localparam int LANES = 3;
  localparam int TILES = 8;
  localparam int CHANNELS = 256;
  localparam int SLOTS = (LANES == 4) ? 8 : 11;
  localparam int WORDS = 256 / SLOTS;
  localparam int LANE_BITS = 2;
  localparam int SLOT_BITS = 4;
  localparam int TILE_BITS = 3;
  localparam int MACROS_PER_TILE = 2 * LANES + 1;
  localparam int FRAME_CYCLES = 9375;

  // memory select codes on the configuration port
  localparam logic [1:0] MEMORY_MICROCODE = 2'd0;
  localparam logic [1:0] MEMORY_COEFFICIENT = 2'd1;
  localparam logic [1:0] MEMORY_STATE = 2'd2;

  // read-back chain registers between a tile and its reader: one a tile of a row, one merge
  localparam int READBACK_STAGES = TILES / 2 + 1;

  // pass end, counted from the decode cycle of the end word
  localparam int END_DRAIN_CYCLES = 10;

  // first word of a slot's region in the coefficient and state memories
  function automatic logic [7:0] slot_base(input logic [SLOT_BITS-1:0] slot);
    return 8'(32'(slot) * WORDS);
  endfunction

endpackage
