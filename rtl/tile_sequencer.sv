module tile_sequencer
  import audio_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 pass_start,
  input  logic [SLOT_BITS-1:0] pass_slot,
  input  logic                 pass_parity,
  output logic                 pass_begin,
  output logic                 pass_active,
  output logic                 pass_end,
  output logic                 pass_done,
  output logic [7:0]           pass_base,
  output logic [7:0]           pass_input_address,

  output logic                 word_valid,
  output logic [63:0]          word,

  input  logic                 config_request,
  input  logic                 config_write,
  input  logic [7:0]           config_address,
  input  logic [63:0]          config_write_data,
  output logic                 config_grant,
  output logic [63:0]          microcode_read_data,

  input  logic                 bist_mode,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  input  logic [7:0]           bist_address,
  output logic                 bist_fail
);

  localparam int DRAIN_BITS = $clog2(END_DRAIN_CYCLES + 2);
  localparam logic [DRAIN_BITS-1:0] DRAIN_LOAD = DRAIN_BITS'(END_DRAIN_CYCLES + 1);

  // the sequencer stays idle in bist mode
  assign pass_begin = pass_start & ~bist_mode;

  // fetch
  logic        fetch;
  logic        fetch_active;
  logic [7:0]  program_counter;
  logic [7:0]  next_address;
  logic        word_pending;
  logic [7:0]  word_address;
  logic [11:0] outer_count;
  logic [11:0] inner_count;
  logic [7:0]  outer_first;
  logic [7:0]  inner_first;
  logic [7:0]  outer_last;
  logic [7:0]  inner_last;
  logic        inner_branch;
  logic        outer_branch;
  logic        control_word;
  logic        end_word;
  logic        stop;
  logic        fetch_end;
  logic        outer_loop_word;
  logic        inner_loop_word;

  // a pass that starts or is fetching in bist mode ends at once, as at its end word,
  // since the microcode memory belongs to the BIST; its pass_done still toggles
  assign stop = bist_mode & (pass_start | fetch_active);
  assign fetch_end = end_word | stop;

  // no fetch in the cycle that decodes the end word, whose successor would be discarded
  assign fetch = pass_begin | (fetch_active & ~fetch_end);
  assign inner_branch = program_counter == inner_last && inner_count != 12'd0;
  assign outer_branch = !inner_branch && program_counter == outer_last && outer_count != 12'd0;

  always_comb begin
    if (inner_branch) begin
      next_address = inner_first;
    end else if (outer_branch) begin
      next_address = outer_first;
    end else begin
      next_address = program_counter + 8'd1;
    end
  end

  // loop and end decode on the word out of the memory

  assign control_word = word_pending & microcode_read_data[63];
  assign end_word = control_word && microcode_read_data[62:60] == 3'd2;
  assign outer_loop_word = control_word && microcode_read_data[62:60] == 3'd0;
  assign inner_loop_word = control_word && microcode_read_data[62:60] == 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      program_counter <= '0;
      word_pending <= 1'b0;
    end else begin
      word_pending <= fetch & ~fetch_end;
      if (fetch_end) begin
        fetch_active <= 1'b0;
        program_counter <= '0;
      end else if (fetch) begin
        fetch_active <= 1'b1;
        program_counter <= next_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_address <= program_counter;
  end

  // loop counters, cleared at the end so a new pass starts with none
  always_ff @(posedge clk) begin
    if (reset || fetch_end) begin
      outer_count <= '0;
      inner_count <= '0;
      outer_first <= '0;
      inner_first <= '0;
      outer_last <= '0;
      inner_last <= '0;
    end else begin
      if (outer_loop_word) begin
        outer_count <= microcode_read_data[59:48];
        outer_last <= microcode_read_data[47:40];
        outer_first <= word_address + 8'd1;
      end else if (fetch && outer_branch) begin
        outer_count <= outer_count - 12'd1;
      end
      if (inner_loop_word) begin
        inner_count <= microcode_read_data[59:48];
        inner_last <= microcode_read_data[47:40];
        inner_first <= word_address + 8'd1;
      end else if (fetch && inner_branch) begin
        inner_count <= inner_count - 12'd1;
      end
    end
  end

  // broadcast stages
  logic        stage_valid;
  logic [63:0] stage_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      stage_valid <= word_pending;
      word_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_word <= microcode_read_data;
    word <= stage_word;
  end

  // pass end, counted from the end word
  logic [DRAIN_BITS-1:0] drain_count;

  assign pass_end = drain_count == DRAIN_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
      pass_active <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      if (fetch_end) begin
        drain_count <= DRAIN_LOAD;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - DRAIN_BITS'(1);
      end
      if (pass_begin) begin
        pass_active <= 1'b1;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end
      if (pass_end) begin
        pass_done <= ~pass_done;
      end
    end
  end

  // slot region of the pass
  always_ff @(posedge clk) begin
    if (pass_begin) begin
      pass_base <= slot_base(pass_slot);
      pass_input_address <= slot_base(pass_slot) + 8'(WORDS - 2) + 8'(pass_parity);
    end
  end

  // microcode memory, fetch first
  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;

  assign config_grant = config_request & ~fetch;
  assign memory_enable = fetch | config_request;
  assign memory_write = config_grant & config_write;
  assign memory_address = fetch ? program_counter : config_address;

  sram_256x64 u_microcode_memory (
    .clk          (clk),
    .reset        (reset),
    .enable       (memory_enable),
    .write        (memory_write),
    .address      (memory_address),
    .write_data   (config_write_data),
    .read_data    (microcode_read_data),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (bist_fail)
  );

endmodule
