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

  input  logic                 sample_in_valid,
  input  logic [LANE_BITS-1:0] sample_in_lane,
  input  logic [SLOT_BITS-1:0] sample_in_slot,
  input  logic                 sample_in_parity,
  input  logic [31:0]          sample_in_data,
  output logic [LANES-1:0]     sample_in_done,

  input  logic                 sample_out_request,
  input  logic [LANE_BITS-1:0] sample_out_lane,
  output logic                 sample_out_done,
  output logic [31:0]          sample_out_data,

  input  logic                 config_valid,
  input  logic                 config_write,
  input  logic                 config_broadcast,
  input  logic                 config_high,
  input  logic [1:0]           config_memory,
  input  logic [LANE_BITS-1:0] config_lane,
  input  logic [7:0]           config_address,
  input  logic [31:0]          config_wdata,
  output logic                 config_done,
  output logic [31:0]          config_rdata,

  input  logic                 bist_mode,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  input  logic [7:0]           bist_address,
  output logic [MACROS_PER_TILE-1:0] bist_fail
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

  logic                 sample_in_valid_q;
  logic [LANE_BITS-1:0] sample_in_lane_q;
  logic [SLOT_BITS-1:0] sample_in_slot_q;
  logic                 sample_in_parity_q;
  logic [31:0]          sample_in_data_q;
  logic                 sample_out_request_q;
  logic [LANE_BITS-1:0] sample_out_lane_q;

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      sample_in_valid_q <= 1'b0;
      sample_out_request_q <= 1'b0;
    end else begin
      sample_in_valid_q <= sample_in_valid;
      sample_out_request_q <= sample_out_request;
    end
  end

  always_ff @(posedge root_clock) begin
    sample_in_lane_q <= sample_in_lane;
    sample_in_slot_q <= sample_in_slot;
    sample_in_parity_q <= sample_in_parity;
    sample_in_data_q <= sample_in_data;
    sample_out_lane_q <= sample_out_lane;
  end

  logic                 config_valid_q;
  logic                 config_write_q;
  logic                 config_broadcast_q;
  logic                 config_high_q;
  logic [1:0]           config_memory_q;
  logic [LANE_BITS-1:0] config_lane_q;
  logic [7:0]           config_address_q;
  logic [31:0]          config_wdata_q;

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      config_valid_q <= 1'b0;
    end else begin
      config_valid_q <= config_valid;
    end
  end

  always_ff @(posedge root_clock) begin
    if (config_valid) begin
      config_write_q <= config_write;
      config_broadcast_q <= config_broadcast;
      config_high_q <= config_high;
      config_memory_q <= config_memory;
      config_lane_q <= config_lane;
      config_address_q <= config_address;
      config_wdata_q <= config_wdata;
    end
  end

  logic       bist_mode_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic       bist_data_q;
  logic       bist_clear_q;
  logic [7:0] bist_address_q;

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      bist_mode_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_valid_q <= bist_valid;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge root_clock) begin
    bist_write_q <= bist_write;
    bist_data_q <= bist_data;
    bist_address_q <= bist_address;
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

  assign config_write_data = {staging, config_wdata_q};
  assign lane_mask = (config_write_q && config_broadcast_q) ? '1 : LANES'(1) << config_lane_q;
  assign requests_left = (microcode_request & ~microcode_grant)
                       | (|(coefficient_request & ~coefficient_grant))
                       | (|(state_request & ~state_grant));

  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      config_busy <= 1'b0;
      config_return <= 1'b0;
      config_done <= 1'b0;
      microcode_request <= 1'b0;
      coefficient_request <= '0;
      state_request <= '0;
    end else begin
      config_return <= 1'b0;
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
      if (config_return) begin
        config_done <= ~config_done;
      end
    end
  end

  // staging and read data clocked only when they load
  logic staging_load;
  logic staging_clock;
  logic read_data_clock;

  assign staging_load = config_valid_q && config_write_q && config_high_q;

  clock_gate u_staging_gate (
    .clk         (root_clock),
    .enable      (staging_load | reset_q),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  clock_gate u_read_data_gate (
    .clk         (root_clock),
    .enable      (config_return | reset_q),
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
  logic config_lane_present;

  assign config_lane_present = 32'(config_lane_q) < LANES;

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

  always_ff @(posedge read_data_clock) begin
    if (reset_q) begin
      config_rdata <= '0;
    end else if (config_return) begin
      config_rdata <= return_data;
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

  // sample output
  always_ff @(posedge root_clock) begin
    if (reset_q) begin
      sample_out_done <= 1'b0;
    end else if (sample_out_request_q) begin
      sample_out_done <= ~sample_out_done;
    end
  end

  logic output_data_clock;

  clock_gate u_output_data_gate (
    .clk         (root_clock),
    .enable      (sample_out_request_q | reset_q),
    .test_enable (scan_en),
    .gated_clock (output_data_clock)
  );

  always_ff @(posedge output_data_clock) begin
    if (reset_q) begin
      sample_out_data <= '0;
    end else if (sample_out_request_q && 32'(sample_out_lane_q) < LANES) begin
      sample_out_data <= output_head[sample_out_lane_q];
    end
  end

  assign bist_fail = {microcode_bist_fail, state_bist_fail, coefficient_bist_fail};

endmodule
