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

  // tile buses across the spine, sent in beats
  localparam int SAMPLE_BEAT_BITS = 20;
  localparam int CONFIG_BEAT_BITS = 12;
  localparam int READBACK_BITS = 8;

  // fail flag of one macro, selected by the low march address bits
  localparam int FLAG_BITS = $clog2(MACROS_PER_TILE);

  // read-back chains, one stage beside each tile of a row, both toward the central logic at the west end
  localparam int ROW_TILES = TILES / 2;
  localparam bit OUTPUT_CHAIN_EASTWARD = 1'b0;
  localparam bit MEMORY_CHAIN_EASTWARD = 1'b0;

  // stage of a tile in its row, counted from the row end away from the reader
  function automatic int readback_position(input int tile, input bit eastward);
    return eastward ? tile % ROW_TILES : ROW_TILES - 1 - tile % ROW_TILES;
  endfunction

  // registers from a tile's data register to the reader's capture register: the row stages
  // from the tile's own on, the merge register and the capture register
  function automatic int readback_delay(input int tile, input bit eastward);
    return ROW_TILES - readback_position(tile, eastward) + 2;
  endfunction

  // channel sets by column of tiles, a lower-row tile and the one above it
  localparam int ENABLE_WORDS = CHANNELS / 32;
  localparam int COLUMNS = ROW_TILES;
  localparam int COLUMN_POSITIONS = 2 * LANES;
  localparam int COLUMN_BITS = SLOTS * COLUMN_POSITIONS;

  // lane position (tile * LANES + lane) of a column's position j, lower tile first
  function automatic int column_position(input int column, input int j);
    return j < LANES ? column * LANES + j : (column + ROW_TILES) * LANES + j - LANES;
  endfunction

  // pass end, counted from the decode cycle of the end word
  localparam int END_DRAIN_CYCLES = 10;

  // first word of a slot's region in the coefficient and state memories
  function automatic logic [7:0] slot_base(input logic [SLOT_BITS-1:0] slot);
    return 8'(32'(slot) * WORDS);
  endfunction

endpackage
