module channel_column
  import audio_pkg::*;
#(
  parameter int COLUMN = 0
) (
  // bit k * COLUMN_POSITIONS + j: slot k at the column's lane position j
  input  logic [COLUMN_BITS-1:0] enable_bits,
  input  logic [COLUMN_BITS-1:0] acceptance_bits,
  input  logic [COLUMN_BITS-1:0] processing_bits,

  // router's input channel; with the frame pulse the live enables apply
  input  logic                    frame_start,
  input  logic [SLOT_BITS-1:0]    channel_slot,
  input  logic [4:0]              channel_position,
  input  logic                    channel_accepted_east,
  output logic                    channel_accepted,

  // register file's enable words
  input  logic [ENABLE_WORDS-1:0] enable_word_hit,
  input  logic [31:0]             enable_word_east,
  output logic [31:0]             enable_word,

  // scheduler's slots
  input  logic [SLOTS-1:0]        slot_occupied_east,
  output logic [SLOTS-1:0]        slot_occupied,
  input  logic [SLOTS-1:0]        slot_onehot,
  output logic [COLUMN_POSITIONS-1:0] slot_mask
);

  // each column ORs its results into those of the column east of it, so that only this chain
  // runs between the column blocks in the spine

  // enable and acceptance of the channel's slot at each position
  logic [COLUMN_POSITIONS-1:0] slot_enable;
  logic [COLUMN_POSITIONS-1:0] slot_acceptance;

  always_comb begin
    slot_enable = '0;
    slot_acceptance = '0;
    for (int j = 0; j < COLUMN_POSITIONS; j++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (channel_slot == SLOT_BITS'(k)) begin
          slot_enable[j] = enable_bits[k * COLUMN_POSITIONS + j];
          slot_acceptance[j] = acceptance_bits[k * COLUMN_POSITIONS + j];
        end
      end
    end
  end

  always_comb begin
    channel_accepted = channel_accepted_east;
    for (int j = 0; j < COLUMN_POSITIONS; j++) begin
      if (channel_position == 5'(column_position(COLUMN, j))) begin
        channel_accepted |= frame_start ? slot_enable[j] : slot_acceptance[j];
      end
    end
  end

  always_comb begin
    enable_word = enable_word_east;
    slot_occupied = slot_occupied_east;
    slot_mask = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int j = 0; j < COLUMN_POSITIONS; j++) begin
        automatic int index = k * COLUMN_POSITIONS + j;
        automatic int number = k * TILES * LANES + column_position(COLUMN, j);
        slot_mask[j] |= slot_onehot[k] & processing_bits[index];
        if (number < CHANNELS) begin
          enable_word[number % 32] |= enable_word_hit[number / 32] & enable_bits[index];
          slot_occupied[k] |= acceptance_bits[index];
        end
      end
    end
  end

endmodule
