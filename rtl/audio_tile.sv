module audio_tile
  import audio_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 clock_enable,

  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,

  input  logic                 shift_west_end,
  input  logic                 shift_east_end,
  input  logic [31:0]          shift_east_in,
  output logic [31:0]          shift_east_out,
  input  logic [31:0]          shift_west_in,
  output logic [31:0]          shift_west_out,

  input  logic                 pass_start,
  input  logic [SLOT_BITS-1:0] pass_slot,
  input  logic                 pass_parity,
  input  logic [LANES-1:0]     pass_lane_enable,
  output logic                 pass_done,

  input  logic                        sample_in_valid,
  // the top bit of the second beat is always zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SAMPLE_BEAT_BITS-1:0] sample_in_beat,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANES-1:0]            sample_in_done,

  input  logic                        sample_out_request,
  input  logic [LANE_BITS-1:0]        sample_out_lane,
  output logic                        sample_out_done,
  output logic [READBACK_BITS-1:0]    sample_out_data,

  input  logic                        config_valid,
  input  logic [CONFIG_BEAT_BITS-1:0] config_beat,
  output logic                        config_done,
  output logic [READBACK_BITS-1:0]    config_rdata,

  input  logic                        bist_mode,
  output logic                        bist_fail
);

  // root clock and reset
  logic root_clock;
  logic reset_q;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (root_clock)
  );

  always_ff @(posedge root_clock) begin
    reset_q <= reset;
  end

  assign scan_out = 2'b00;

  // input capture
  logic                 pass_start_q;
  logic [SLOT_BITS-1:0] pass_slot_q;
  logic                 pass_parity_q;
  logic [LANES-1:0]     pass_lane_enable_q;

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      pass_start_q <= 1'b0;
      pass_lane_enable_q <= '0;
    end else begin
      pass_start_q <= pass_start;
      if (pass_start) begin
        pass_lane_enable_q <= pass_lane_enable;
      end
    end
  end

  always_ff @(posedge root_clock) begin
    if (pass_start) begin
      pass_slot_q <= pass_slot;
      pass_parity_q <= pass_parity;
    end
  end

  logic                 sample_in_second;
  logic                 sample_in_valid_q;
  logic                 sample_out_request_q;
  logic [LANE_BITS-1:0] sample_out_lane_q;

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      sample_in_second <= 1'b0;
      sample_in_valid_q <= 1'b0;
      sample_out_request_q <= 1'b0;
    end else begin
      sample_in_second <= sample_in_valid;
      sample_in_valid_q <= sample_in_second;
      sample_out_request_q <= sample_out_request;
    end
  end

  always_ff @(posedge root_clock) begin
    sample_out_lane_q <= sample_out_lane;
  end

  // sample beats
  logic                 sample_beat_clock;
  logic [38:0]          sample_fields;
  logic [LANE_BITS-1:0] sample_in_lane_q;
  logic [SLOT_BITS-1:0] sample_in_slot_q;
  logic                 sample_in_parity_q;
  logic [31:0]          sample_in_data_q;

  clock_gate u_sample_beat_gate (
    .clk         (root_clock),
    .enable      (sample_in_valid | sample_in_second),
    .test_enable (scan_en),
    .gated_clock (sample_beat_clock)
  );

  always_ff @(posedge sample_beat_clock) begin
    if (sample_in_valid) begin
      sample_fields[19:0] <= sample_in_beat;
    end
    if (sample_in_second) begin
      sample_fields[38:20] <= sample_in_beat[18:0];
    end
  end

  assign {sample_in_parity_q, sample_in_slot_q, sample_in_lane_q, sample_in_data_q} = sample_fields;

  // configuration beats
  logic [2:0]           config_arriving;
  logic                 config_valid_q;
  logic                 config_beat_clock;
  logic [46:0]          config_fields;
  logic                 config_write_q;
  logic                 config_broadcast_q;
  logic                 config_high_q;
  logic [1:0]           config_memory_q;
  logic [LANE_BITS-1:0] config_lane_q;
  logic [7:0]           config_address_q;
  logic [31:0]          config_wdata_q;

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      config_arriving <= '0;
      config_valid_q <= 1'b0;
    end else begin
      config_arriving <= {config_arriving[1:0], config_valid};
      config_valid_q <= config_arriving[2];
    end
  end

  clock_gate u_config_beat_gate (
    .clk         (root_clock),
    .enable      (config_valid | (|config_arriving)),
    .test_enable (scan_en),
    .gated_clock (config_beat_clock)
  );

  always_ff @(posedge config_beat_clock) begin
    if (config_valid) begin
      config_fields[11:0] <= config_beat;
    end
    if (config_arriving[0]) begin
      config_fields[23:12] <= config_beat;
    end
    if (config_arriving[1]) begin
      config_fields[35:24] <= config_beat;
    end
    if (config_arriving[2]) begin
      config_fields[46:36] <= config_beat[10:0];
    end
  end

  assign {config_write_q, config_broadcast_q, config_high_q, config_memory_q, config_lane_q, config_address_q,
          config_wdata_q} = config_fields;

  // march operations share the configuration bus and load only in bist mode
  logic                       bist_mode_q;
  logic                       bist_clock;
  logic                       bist_valid_q;
  logic                       bist_write_q;
  logic                       bist_data_q;
  logic                       bist_clear_q;
  logic [7:0]                 bist_address_q;
  logic [MACROS_PER_TILE-1:0] bist_flags;

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      bist_mode_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
    end
  end

  clock_gate u_bist_gate (
    .clk         (root_clock),
    .enable      (bist_mode | bist_mode_q | reset_q),
    .test_enable (scan_en),
    .gated_clock (bist_clock)
  );

  always_ff @(posedge bist_clock) begin
    if (reset_q) begin
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_valid_q <= bist_mode & config_beat[11];
      bist_clear_q <= bist_mode & config_beat[8];
    end
  end

  always_ff @(posedge bist_clock) begin
    if (bist_mode) begin
      bist_write_q <= config_beat[10];
      bist_data_q <= config_beat[9];
      bist_address_q <= config_beat[7:0];
    end
  end

  // one fail flag out, selected by the march address
  always_ff @(posedge bist_clock) begin
    if (reset_q) begin
      bist_fail <= 1'b0;
    end else if (32'(bist_address_q[FLAG_BITS-1:0]) < MACROS_PER_TILE) begin
      bist_fail <= bist_flags[bist_address_q[FLAG_BITS-1:0]];
    end else begin
      bist_fail <= 1'b0;
    end
  end

  // configuration requests
  logic [31:0]      staging;
  logic [63:0]      config_write_data;
  logic             config_busy;
  logic             config_return;
  logic             microcode_request;
  logic [LANES-1:0] coefficient_request;
  logic [LANES-1:0] state_request;
  logic             microcode_grant;
  logic [LANES-1:0] coefficient_grant;
  logic [LANES-1:0] state_grant;
  logic [LANES-1:0] lane_mask;
  logic             requests_left;
  logic [63:0]      microcode_read_data;
  logic [63:0]      coefficient_read_data [LANES];
  logic [31:0]      state_read_data [LANES];
  logic [31:0]      return_data;
  logic [2:0]       return_beats;
  logic             config_lane_present;

  assign config_write_data = {staging, config_wdata_q};
  assign config_lane_present = 32'(config_lane_q) < LANES;
  assign lane_mask = (config_write_q && config_broadcast_q) ? '1 : LANES'(1) << config_lane_q;
  assign requests_left = (microcode_request & ~microcode_grant)
                       | (|(coefficient_request & ~coefficient_grant))
                       | (|(state_request & ~state_grant));

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      config_busy <= 1'b0;
      config_return <= 1'b0;
      return_beats <= '0;
      config_done <= 1'b0;
      microcode_request <= 1'b0;
      coefficient_request <= '0;
      state_request <= '0;
    end else begin
      config_return <= 1'b0;
      return_beats <= {return_beats[1:0], config_return};
      microcode_request <= microcode_request & ~microcode_grant;
      coefficient_request <= coefficient_request & ~coefficient_grant;
      state_request <= state_request & ~state_grant;
      if (config_valid_q) begin
        if (config_write_q && config_high_q) begin
          config_done <= ~config_done;
        end else if (config_memory_q == MEMORY_MICROCODE) begin
          config_busy <= 1'b1;
          microcode_request <= 1'b1;
        end else if (config_memory_q == MEMORY_COEFFICIENT && config_lane_present) begin
          config_busy <= 1'b1;
          coefficient_request <= lane_mask;
        end else if (config_memory_q == MEMORY_STATE) begin
          config_busy <= 1'b1;
          state_request <= lane_mask;
        end else if (config_write_q) begin
          config_done <= ~config_done;
        end else begin
          config_return <= 1'b1;
        end
      end else if (config_busy && !requests_left) begin
        config_busy <= 1'b0;
        if (config_write_q) begin
          config_done <= ~config_done;
        end else begin
          config_return <= 1'b1;
        end
      end
      if (return_beats[2]) begin
        config_done <= ~config_done;
      end
    end
  end

  // staging and read data clocked only when they load
  logic        staging_load;
  logic        staging_clock;
  logic        read_data_clock;
  logic [23:0] return_rest;

  assign staging_load = config_valid_q && config_write_q && config_high_q;

  clock_gate u_staging_gate (
    .clk         (root_clock),
    .enable      (staging_load | reset_q),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  clock_gate u_read_data_gate (
    .clk         (root_clock),
    .enable      (config_return | (|return_beats) | reset_q),
    .test_enable (scan_en),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (reset_q) begin
      staging <= '0;
    end else if (staging_load) begin
      staging <= config_wdata_q;
    end
  end

  // read data, one cycle after the grant; a lane number past the last lane reads zero
  always_comb begin
    if (config_memory_q == MEMORY_MICROCODE) begin
      return_data = config_high_q ? microcode_read_data[63:32] : microcode_read_data[31:0];
    end else if (config_memory_q == MEMORY_COEFFICIENT && config_lane_present) begin
      return_data = config_high_q ? coefficient_read_data[config_lane_q][63:32] : coefficient_read_data[config_lane_q][31:0];
    end else if (config_memory_q == MEMORY_STATE && !config_high_q && config_lane_present) begin
      return_data = state_read_data[config_lane_q];
    end else begin
      return_data = '0;
    end
  end

  // read data leaves in four beats, low byte first
  always_ff @(posedge read_data_clock) begin
    if (reset_q) begin
      config_rdata <= '0;
      return_rest <= '0;
    end else if (config_return) begin
      {return_rest, config_rdata} <= return_data;
    end else begin
      {return_rest, config_rdata} <= {8'd0, return_rest};
    end
  end

  // sequencer
  logic        pass_begin;
  logic        pass_active;
  logic        pass_end;
  logic [7:0]  pass_base;
  logic [7:0]  pass_input_address;
  logic        word_valid;
  logic [63:0] word;
  logic        microcode_bist_fail;

  tile_sequencer u_sequencer (
    .clk                 (root_clock),
    .reset               (reset_q),
    .pass_start          (pass_start_q),
    .pass_slot           (pass_slot_q),
    .pass_parity         (pass_parity_q),
    .pass_begin          (pass_begin),
    .pass_active         (pass_active),
    .pass_end            (pass_end),
    .pass_done           (pass_done),
    .pass_base           (pass_base),
    .pass_input_address  (pass_input_address),
    .word_valid          (word_valid),
    .word                (word),
    .config_request      (microcode_request),
    .config_write        (config_write_q),
    .config_address      (config_address_q),
    .config_write_data   (config_write_data),
    .config_grant        (microcode_grant),
    .microcode_read_data (microcode_read_data),
    .bist_mode           (bist_mode_q),
    .bist_valid          (bist_valid_q),
    .bist_write          (bist_write_q),
    .bist_data           (bist_data_q),
    .bist_clear          (bist_clear_q),
    .bist_address        (bist_address_q),
    .bist_fail           (microcode_bist_fail)
  );

  // sample input address
  logic [7:0] sample_address;

  assign sample_address = slot_base(sample_in_slot_q) + 8'(WORDS - 2) + 8'(sample_in_parity_q);

  // lanes
  logic [31:0]      east_link [LANES];
  logic [31:0]      west_link [LANES];
  logic [31:0]      output_head [LANES];
  logic [LANES-1:0] coefficient_bist_fail;
  logic [LANES-1:0] state_bist_fail;

  for (genvar index = 0; index < LANES; index++) begin : lane_slot
    logic [31:0] east_in;
    logic [31:0] west_in;
    logic        row_west_end;
    logic        row_east_end;

    if (index == 0) begin : west_edge
      assign east_in = shift_east_in;
      assign row_west_end = shift_west_end;
    end else begin : west_neighbour
      assign east_in = east_link[index - 1];
      assign row_west_end = 1'b0;
    end

    if (index == LANES - 1) begin : east_edge
      assign west_in = shift_west_in;
      assign row_east_end = shift_east_end;
    end else begin : east_neighbour
      assign west_in = west_link[index + 1];
      assign row_east_end = 1'b0;
    end

    lane u_lane (
      .clk                        (root_clock),
      .reset                      (reset_q),
      .test_enable                (scan_en),
      .pass_start                 (pass_begin),
      .pass_active                (pass_active),
      .pass_end                   (pass_end),
      .lane_enable                (pass_lane_enable_q[index]),
      .pass_base                  (pass_base),
      .pass_input_address         (pass_input_address),
      .word_valid                 (word_valid),
      .word                       (word),
      .row_west_end               (row_west_end),
      .row_east_end               (row_east_end),
      .east_in                    (east_in),
      .west_in                    (west_in),
      .east_out                   (east_link[index]),
      .west_out                   (west_link[index]),
      .sample_push                (sample_in_valid_q && sample_in_lane_q == LANE_BITS'(index)),
      .sample_address             (sample_address),
      .sample_data                (sample_in_data_q),
      .sample_done                (sample_in_done[index]),
      .output_pop                 (sample_out_request_q && sample_out_lane_q == LANE_BITS'(index)),
      .output_head                (output_head[index]),
      .config_coefficient_request (coefficient_request[index]),
      .config_state_request       (state_request[index]),
      .config_write               (config_write_q),
      .config_address             (config_address_q),
      .config_write_data          (config_write_data),
      .config_coefficient_grant   (coefficient_grant[index]),
      .config_state_grant         (state_grant[index]),
      .coefficient_read_data      (coefficient_read_data[index]),
      .state_read_data            (state_read_data[index]),
      .bist_mode                  (bist_mode_q),
      .bist_valid                 (bist_valid_q),
      .bist_write                 (bist_write_q),
      .bist_data                  (bist_data_q),
      .bist_clear                 (bist_clear_q),
      .bist_address               (bist_address_q),
      .coefficient_bist_fail      (coefficient_bist_fail[index]),
      .state_bist_fail            (state_bist_fail[index])
    );
  end

  assign shift_east_out = east_link[LANES - 1];
  assign shift_west_out = west_link[0];

  // sample output in four beats, low byte first, the toggle with the last
  logic [2:0]  output_beats;
  logic [31:0] output_word;
  logic [23:0] output_rest;
  logic        output_data_clock;

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      output_beats <= '0;
      sample_out_done <= 1'b0;
    end else begin
      output_beats <= {output_beats[1:0], sample_out_request_q};
      if (output_beats[2]) begin
        sample_out_done <= ~sample_out_done;
      end
    end
  end

  assign output_word = (32'(sample_out_lane_q) < LANES) ? output_head[sample_out_lane_q] : '0;

  clock_gate u_output_data_gate (
    .clk         (root_clock),
    .enable      (sample_out_request_q | (|output_beats) | reset_q),
    .test_enable (scan_en),
    .gated_clock (output_data_clock)
  );

  always_ff @(posedge output_data_clock) begin
    if (reset_q) begin
      sample_out_data <= '0;
      output_rest <= '0;
    end else if (sample_out_request_q) begin
      {output_rest, sample_out_data} <= output_word;
    end else begin
      {output_rest, sample_out_data} <= {8'd0, output_rest};
    end
  end

  assign bist_flags = {microcode_bist_fail, state_bist_fail, coefficient_bist_fail};

endmodule
