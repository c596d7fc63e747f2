`timescale 1ns / 1ps

module channel_column_tb;
  import audio_pkg::*;

  localparam int POSITIONS = TILES * LANES;
  localparam int SET_BITS = SLOTS * POSITIONS;
  localparam int RANDOM_EVALUATIONS = 20000;

  logic [CHANNELS-1:0]     channel_enable;
  logic [CHANNELS-1:0]     acceptance;
  logic [SET_BITS-1:0]     processing;
  logic                    frame_start;
  logic [SLOT_BITS-1:0]    lookup_slot;
  logic [4:0]              lookup_position;
  logic [ENABLE_WORDS-1:0] enable_word_hit;
  logic [SLOTS-1:0]        slot_onehot;

  logic                    channel_accepted;
  logic [31:0]             enable_word;
  logic [SLOTS-1:0]        slot_occupied;
  logic [POSITIONS-1:0]    slot_mask;

  // column chain, east end first
  logic [COLUMNS:0]                         column_accepted;
  logic [COLUMNS:0][31:0]                   column_word;
  logic [COLUMNS:0][SLOTS-1:0]              column_occupied;
  logic [COLUMNS-1:0][COLUMN_POSITIONS-1:0] column_mask;

  assign column_accepted[COLUMNS] = 1'b0;
  assign column_word[COLUMNS] = '0;
  assign column_occupied[COLUMNS] = '0;

  // a column holds tile s of the lower row and tile s + COLUMNS above it, lower tile first
  function automatic int lane_position(input int column, input int j);
    int tile;
    tile = j < LANES ? column : column + COLUMNS;
    return tile * LANES + j % LANES;
  endfunction

  for (genvar s = 0; s < COLUMNS; s++) begin : g_column
    logic [COLUMN_BITS-1:0] enable_bits;
    logic [COLUMN_BITS-1:0] acceptance_bits;
    logic [COLUMN_BITS-1:0] processing_bits;

    always_comb begin
      enable_bits = '0;
      acceptance_bits = '0;
      for (int k = 0; k < SLOTS; k++) begin
        for (int j = 0; j < COLUMN_POSITIONS; j++) begin
          automatic int channel = k * POSITIONS + lane_position(s, j);
          if (channel < CHANNELS) begin
            enable_bits[k * COLUMN_POSITIONS + j] = channel_enable[channel];
            acceptance_bits[k * COLUMN_POSITIONS + j] = acceptance[channel];
          end
          processing_bits[k * COLUMN_POSITIONS + j] = processing[channel];
        end
      end
    end

    channel_column #(
      .COLUMN (s)
    ) u_lookup (
      .enable_bits           (enable_bits),
      .acceptance_bits       (acceptance_bits),
      .processing_bits       (processing_bits),
      .frame_start           (frame_start),
      .channel_slot          (lookup_slot),
      .channel_position      (lookup_position),
      .channel_accepted_east (column_accepted[s + 1]),
      .channel_accepted      (column_accepted[s]),
      .enable_word_hit       (enable_word_hit),
      .enable_word_east      (column_word[s + 1]),
      .enable_word           (column_word[s]),
      .slot_occupied_east    (column_occupied[s + 1]),
      .slot_occupied         (column_occupied[s]),
      .slot_onehot           (slot_onehot),
      .slot_mask             (column_mask[s])
    );

    for (genvar j = 0; j < COLUMN_POSITIONS; j++) begin : g_position
      assign slot_mask[lane_position(s, j)] = column_mask[s][j];
    end
  end

  assign channel_accepted = column_accepted[0];
  assign enable_word = column_word[0];
  assign slot_occupied = column_occupied[0];

  // reference model by channel number
  function automatic logic expected_accepted();
    int channel;
    if (lookup_slot >= SLOTS || lookup_position >= POSITIONS) begin
      return 1'b0;
    end
    channel = lookup_slot * POSITIONS + lookup_position;
    if (channel >= CHANNELS) begin
      return 1'b0;
    end
    return frame_start ? channel_enable[channel] : acceptance[channel];
  endfunction

  function automatic logic [31:0] expected_word();
    logic [31:0] word = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      word[channel % 32] |= enable_word_hit[channel / 32] & channel_enable[channel];
    end
    return word;
  endfunction

  function automatic logic [SLOTS-1:0] expected_occupied();
    logic [SLOTS-1:0] occupied = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      occupied[channel / POSITIONS] |= acceptance[channel];
    end
    return occupied;
  endfunction

  function automatic logic [POSITIONS-1:0] expected_mask();
    logic [POSITIONS-1:0] mask = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mask[channel % POSITIONS] |= slot_onehot[channel / POSITIONS] & processing[channel];
    end
    return mask;
  endfunction

  // stimulus helpers
  function automatic logic [CHANNELS-1:0] random_set();
    logic [CHANNELS-1:0] set;
    for (int w = 0; w < CHANNELS / 32; w++) begin
      set[w * 32 +: 32] = $urandom();
    end
    return set;
  endfunction

  function automatic logic [CHANNELS-1:0] background(input int pattern);
    case (pattern)
      0: return '0;
      1: return '1;
      default: return random_set();
    endcase
  endfunction

  // the scheduler gives one slot or none, the register file one word or none
  function automatic logic [SLOTS-1:0] random_onehot();
    int k = $urandom_range(SLOTS);
    return k == SLOTS ? '0 : SLOTS'(1) << k;
  endfunction

  function automatic logic [ENABLE_WORDS-1:0] random_hit();
    int n = $urandom_range(ENABLE_WORDS);
    return n == ENABLE_WORDS ? '0 : ENABLE_WORDS'(1) << n;
  endfunction

  // the positions of pass 10 past channel 255 never hold a channel
  task automatic set_processing(input logic [CHANNELS-1:0] set);
    processing = SET_BITS'(set);
  endtask

  // evaluation and checks
  int evaluations = 0;
  int checks = 0;
  bit covered [CHANNELS][2][2];

  task automatic evaluate();
    logic             accepted;
    logic [31:0]      word;
    logic [SLOTS-1:0] occupied;
    logic [POSITIONS-1:0] mask;

    #1;
    accepted = expected_accepted();
    word = expected_word();
    occupied = expected_occupied();
    mask = expected_mask();
    evaluations++;

    if (channel_accepted !== accepted) begin
      $display("channel_column_tb: channel_accepted for slot %0d position %0d (channel %0d), frame_start %b:",
               lookup_slot, lookup_position, lookup_slot * POSITIONS + lookup_position, frame_start);
      if (lookup_slot < SLOTS && lookup_position < POSITIONS
          && lookup_slot * POSITIONS + lookup_position < CHANNELS) begin
        $display("  channel_enable %b, acceptance %b",
                 channel_enable[lookup_slot * POSITIONS + lookup_position],
                 acceptance[lookup_slot * POSITIONS + lookup_position]);
      end
      $fatal(1, "channel_column_tb: FAIL, expected %b, got %b", accepted, channel_accepted);
    end
    checks++;

    if (enable_word !== word) begin
      for (int b = 0; b < 32; b++) begin
        if (enable_word[b] !== word[b]) begin
          logic [ENABLE_WORDS-1:0] column_bits;
          for (int n = 0; n < ENABLE_WORDS; n++) begin
            column_bits[n] = channel_enable[n * 32 + b];
          end
          $display("channel_column_tb: enable_word bit %0d with enable_word_hit %b, channel_enable of channels %0d + 32 n %b:",
                   b, enable_word_hit, b, column_bits);
          break;
        end
      end
      $fatal(1, "channel_column_tb: FAIL, expected %h, got %h", word, enable_word);
    end
    checks++;

    if (slot_occupied !== occupied) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_occupied[k] !== occupied[k]) begin
          $display("channel_column_tb: slot_occupied of slot %0d, acceptance of channels %0d to %0d %h:",
                   k, k * POSITIONS, k * POSITIONS + POSITIONS - 1, acceptance[k * POSITIONS +: POSITIONS]);
          break;
        end
      end
      $fatal(1, "channel_column_tb: FAIL, expected %b, got %b", occupied, slot_occupied);
    end
    checks++;

    if (slot_mask !== mask) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (slot_mask[p] !== mask[p]) begin
          $display("channel_column_tb: slot_mask of lane position %0d (tile %0d, lane %0d) with slot_onehot %b:",
                   p, p / LANES, p % LANES, slot_onehot);
          break;
        end
      end
      $fatal(1, "channel_column_tb: FAIL, expected %b, got %b", mask, slot_mask);
    end
    checks++;

    if (lookup_slot < SLOTS && lookup_position < POSITIONS
        && lookup_slot * POSITIONS + lookup_position < CHANNELS) begin
      covered[lookup_slot * POSITIONS + lookup_position][frame_start][accepted] = 1'b1;
    end
  endtask

  initial begin
    channel_enable = '0;
    acceptance = '0;
    processing = '0;
    frame_start = 1'b0;
    lookup_slot = '0;
    lookup_position = '0;
    enable_word_hit = '0;
    slot_onehot = '0;

    // every lookup, both enables, both frame_start values, three backgrounds
    for (int slot = 0; slot < 2 ** SLOT_BITS; slot++) begin
      for (int position = 0; position < 32; position++) begin
        for (int pattern = 0; pattern < 3; pattern++) begin
          for (int bits = 0; bits < 8; bits++) begin
            channel_enable = background(pattern);
            acceptance = background(pattern);
            set_processing(random_set());
            enable_word_hit = random_hit();
            slot_onehot = random_onehot();
            lookup_slot = SLOT_BITS'(slot);
            lookup_position = 5'(position);
            frame_start = bits[2];
            if (slot < SLOTS && position < POSITIONS && slot * POSITIONS + position < CHANNELS) begin
              channel_enable[slot * POSITIONS + position] = bits[1];
              acceptance[slot * POSITIONS + position] = bits[0];
            end
            evaluate();
          end
        end
      end
    end

    // read words, one enable at a time
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int n = 0; n <= ENABLE_WORDS; n++) begin
        channel_enable = '0;
        channel_enable[channel] = 1'b1;
        enable_word_hit = n == ENABLE_WORDS ? '0 : ENABLE_WORDS'(1) << n;
        evaluate();
        channel_enable = ~channel_enable;
        evaluate();
      end
    end

    // slot occupancy, one acceptance at a time
    for (int channel = 0; channel < CHANNELS; channel++) begin
      acceptance = '0;
      acceptance[channel] = 1'b1;
      evaluate();
      acceptance = ~acceptance;
      evaluate();
    end
    acceptance = '0;
    evaluate();

    // lane masks, one processing enable at a time
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int k = 0; k <= SLOTS; k++) begin
        set_processing(CHANNELS'(1) << channel);
        slot_onehot = k == SLOTS ? '0 : SLOTS'(1) << k;
        evaluate();
        set_processing(~(CHANNELS'(1) << channel));
        evaluate();
      end
    end

    // random sets and lookups, several words and slots at once
    for (int i = 0; i < RANDOM_EVALUATIONS; i++) begin
      channel_enable = random_set();
      acceptance = random_set();
      set_processing(random_set());
      frame_start = $urandom_range(1);
      lookup_slot = $urandom();
      lookup_position = $urandom();
      enable_word_hit = i % 4 == 0 ? ENABLE_WORDS'($urandom()) : random_hit();
      slot_onehot = i % 4 == 0 ? SLOTS'($urandom()) : random_onehot();
      evaluate();
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int f = 0; f < 2; f++) begin
        for (int a = 0; a < 2; a++) begin
          if (!covered[channel][f][a]) begin
            $fatal(1, "channel_column_tb: FAIL, channel %0d never looked up with frame_start %0d and result %0d",
                   channel, f, a);
          end
        end
      end
    end

    $display("channel_column_tb: PASS, %0d evaluations, %0d output checks, %0d channels accepted and refused with frame_start high and low",
             evaluations, checks, CHANNELS);
    $finish;
  end

endmodule
