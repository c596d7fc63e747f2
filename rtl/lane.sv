module lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        pass_start,
  input  logic        pass_active,
  input  logic        pass_end,
  input  logic        lane_enable,
  input  logic [7:0]  pass_base,
  input  logic [7:0]  pass_input_address,

  input  logic        word_valid,
  input  logic [63:0] word,

  input  logic        row_west_end,
  input  logic        row_east_end,
  input  logic [31:0] east_in,
  input  logic [31:0] west_in,
  output logic [31:0] east_out,
  output logic [31:0] west_out,

  input  logic        sample_push,
  input  logic [7:0]  sample_address,
  input  logic [31:0] sample_data,
  output logic        sample_done,

  input  logic        output_pop,
  output logic [31:0] output_head,

  input  logic        config_coefficient_request,
  input  logic        config_state_request,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [63:0] config_write_data,
  output logic        config_coefficient_grant,
  output logic        config_state_grant,
  output logic [63:0] coefficient_read_data,
  output logic [31:0] state_read_data,

  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic [7:0]  bist_address,
  output logic        coefficient_bist_fail,
  output logic        state_bist_fail
);

  localparam logic [31:0] ONE = 32'h3f80_0000;

  // datapath clock
  logic lane_running;
  logic datapath_clock;

  assign lane_running = (pass_start | pass_active) & lane_enable;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (lane_running | reset),
    .test_enable (test_enable),
    .gated_clock (datapath_clock)
  );

  // decode
  logic       control_word;
  logic       datapath_word;
  logic [1:0] coefficient_code;
  logic [1:0] state_code;
  logic       input_word;

  assign control_word = word_valid & word[63];
  assign datapath_word = word_valid & ~word[63];
  assign coefficient_code = word[41:40];
  assign state_code = word[39:38];
  assign input_word = word[37];

  logic        set_coefficient_r;
  logic        set_state_r;
  logic [23:0] set_fields_r;
  logic        coefficient_read_r;
  logic        coefficient_step_r;
  logic        state_read_r;
  logic        state_write_r;
  logic        state_step_r;
  logic        state_input_r;
  logic [2:0]  register_a_address_r;
  logic [2:0]  register_b_address_r;
  logic [2:0]  operand_a_r;
  logic [2:0]  operand_b_r;
  logic [1:0]  accumulator_r;
  logic        register_write_r;
  logic [2:0]  register_write_address_r;
  logic [2:0]  register_write_source_r;
  logic        output_r;

  always_ff @(posedge datapath_clock) begin
    if (reset) begin
      set_coefficient_r <= 1'b0;
      set_state_r <= 1'b0;
      set_fields_r <= '0;
      coefficient_read_r <= 1'b0;
      coefficient_step_r <= 1'b0;
      state_read_r <= 1'b0;
      state_write_r <= 1'b0;
      state_step_r <= 1'b0;
      state_input_r <= 1'b0;
      register_a_address_r <= '0;
      register_b_address_r <= '0;
      operand_a_r <= '0;
      operand_b_r <= '0;
      accumulator_r <= '0;
      register_write_r <= 1'b0;
      register_write_address_r <= '0;
      register_write_source_r <= '0;
      output_r <= 1'b0;
    end else begin
      set_coefficient_r <= control_word && word[62:60] == 3'd3;
      set_state_r <= control_word && word[62:60] == 3'd4;
      set_fields_r <= word[23:0];
      coefficient_read_r <= datapath_word && (coefficient_code == 2'd1 || coefficient_code == 2'd2);
      coefficient_step_r <= datapath_word && coefficient_code == 2'd1;
      state_read_r <= datapath_word && state_code != 2'd0 && (input_word || state_code != 2'd3);
      state_write_r <= datapath_word && state_code == 2'd3 && !input_word;
      state_step_r <= datapath_word && !input_word && state_code[0];
      state_input_r <= datapath_word && input_word;
      register_a_address_r <= word[47:45];
      register_b_address_r <= word[44:42];
      operand_a_r <= datapath_word ? word[62:60] : 3'd0;
      operand_b_r <= word[59:57];
      accumulator_r <= datapath_word ? word[56:55] : 2'd0;
      register_write_r <= datapath_word & word[54];
      register_write_address_r <= word[53:51];
      register_write_source_r <= word[50:48];
      output_r <= datapath_word & word[33];
    end
  end

  // shift control stays on the root clock, disabled lanes shift too
  logic [2:0] shift_r;
  logic [2:0] shift_r1;

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_r <= '0;
      shift_r1 <= '0;
    end else begin
      shift_r <= datapath_word ? word[36:34] : 3'd0;
      shift_r1 <= shift_r;
    end
  end

  // address generators
  logic [7:0] coefficient_address;
  logic [7:0] state_address;

  address_generator u_coefficient_address (
    .clk         (datapath_clock),
    .reset       (reset),
    .load        (set_coefficient_r),
    .load_offset (set_fields_r[23:16]),
    .load_stride (set_fields_r[15:8]),
    .load_length (set_fields_r[7:0]),
    .step        (coefficient_step_r),
    .base        (pass_base),
    .address     (coefficient_address)
  );

  address_generator u_state_address (
    .clk         (datapath_clock),
    .reset       (reset),
    .load        (set_state_r),
    .load_offset (set_fields_r[23:16]),
    .load_stride (set_fields_r[15:8]),
    .load_length (set_fields_r[7:0]),
    .step        (state_step_r),
    .base        (pass_base),
    .address     (state_address)
  );

  // register file
  logic        register_write_r1;
  logic [2:0]  register_write_address_r1;
  logic [31:0] register_write_data;
  logic [31:0] register_read_a;
  logic [31:0] register_read_b;
  logic [31:0] register_a_r1;
  logic [31:0] register_b_r1;

  lane_register_file u_register_file (
    .clk            (datapath_clock),
    .reset          (reset),
    .test_enable    (test_enable),
    .write_enable   (register_write_r1),
    .write_address  (register_write_address_r1),
    .write_data     (register_write_data),
    .read_address_a (register_a_address_r),
    .read_data_a    (register_read_a),
    .read_address_b (register_b_address_r),
    .read_data_b    (register_read_b)
  );

  always_ff @(posedge datapath_clock) begin
    register_a_r1 <= register_read_a;
    register_b_r1 <= register_read_b;
  end

  // operand and source selects, one-hot for r+1
  logic       multiply_r1;
  logic [7:1] operand_a_select_r1;
  logic [7:0] operand_b_select_r1;
  logic [7:0] register_write_select_r1;
  logic       output_r1;
  logic       accumulate_r1;
  logic       restart_r1;
  logic       fold_r1;
  logic       multiply;
  logic [7:0] operand_a_code;
  logic [7:0] operand_b_code;
  logic [7:0] register_write_code;
  logic [7:1] operand_a_select;
  logic [7:0] operand_b_select;
  logic [7:0] register_write_select;

  assign multiply = operand_a_r != 3'd0;
  assign operand_a_code = 8'b1 << operand_a_r;
  assign operand_b_code = multiply ? 8'b1 << operand_b_r : 8'b0;
  assign register_write_code = register_write_r ? 8'b1 << register_write_source_r : 8'b0;

  // memory data counts only when the same word read it
  assign operand_a_select = operand_a_code[7:1] & {4'b1111, state_read_r, {2{coefficient_read_r}}};
  assign operand_b_select = operand_b_code & {5'b11111, state_read_r, {2{coefficient_read_r}}};
  assign register_write_select = register_write_code & {3'b111, {2{coefficient_read_r}}, state_read_r, 2'b11};

  always_ff @(posedge datapath_clock) begin
    if (reset) begin
      multiply_r1 <= 1'b0;
      operand_a_select_r1 <= '0;
      operand_b_select_r1 <= '0;
      register_write_r1 <= 1'b0;
      register_write_address_r1 <= '0;
      register_write_select_r1 <= '0;
      output_r1 <= 1'b0;
      accumulate_r1 <= 1'b0;
      restart_r1 <= 1'b0;
      fold_r1 <= 1'b0;
    end else begin
      multiply_r1 <= multiply;
      operand_a_select_r1 <= operand_a_select;
      operand_b_select_r1 <= operand_b_select;
      register_write_r1 <= register_write_r;
      register_write_address_r1 <= register_write_address_r;
      register_write_select_r1 <= register_write_select;
      output_r1 <= output_r;
      accumulate_r1 <= multiply && (accumulator_r == 2'd1 || accumulator_r == 2'd2);
      restart_r1 <= multiply && accumulator_r == 2'd2;
      fold_r1 <= accumulator_r == 2'd3;
    end
  end

  // multiplier
  logic [31:0] east;
  logic [31:0] west;
  logic [31:0] multiplier_a;
  logic [31:0] multiplier_b;
  logic [31:0] product;

  assign multiplier_a = ({32{operand_a_select_r1[1]}} & coefficient_read_data[31:0])
                      | ({32{operand_a_select_r1[2]}} & coefficient_read_data[63:32])
                      | ({32{operand_a_select_r1[3]}} & state_read_data)
                      | ({32{operand_a_select_r1[4]}} & register_a_r1)
                      | ({32{operand_a_select_r1[5]}} & product)
                      | ({32{operand_a_select_r1[6]}} & east)
                      | ({32{operand_a_select_r1[7]}} & west);

  assign multiplier_b = ({32{operand_b_select_r1[0]}} & coefficient_read_data[31:0])
                      | ({32{operand_b_select_r1[1]}} & coefficient_read_data[63:32])
                      | ({32{operand_b_select_r1[2]}} & state_read_data)
                      | ({32{operand_b_select_r1[3]}} & register_b_r1)
                      | ({32{operand_b_select_r1[4]}} & product)
                      | ({32{operand_b_select_r1[5]}} & east)
                      | ({32{operand_b_select_r1[6]}} & west)
                      | ({32{operand_b_select_r1[7]}} & ONE);

  fp32_multiplier u_multiplier (
    .clk           (datapath_clock),
    .reset         (reset),
    .valid         (multiply_r1),
    .a             (multiplier_a),
    .b             (multiplier_b),
    .product       (product),
    .product_valid ()
  );

  // accumulator controls reach r+4, a restart also asserts accumulate
  logic        accumulate_r2;
  logic        restart_r2;
  logic        fold_r2;
  logic        accumulate_r3;
  logic        restart_r3;
  logic        fold_r3;
  logic        accumulate_r4;
  logic        restart_r4;
  logic        fold_r4;
  logic [31:0] accumulator_result;

  always_ff @(posedge datapath_clock) begin
    if (reset) begin
      accumulate_r2 <= 1'b0;
      restart_r2 <= 1'b0;
      fold_r2 <= 1'b0;
      accumulate_r3 <= 1'b0;
      restart_r3 <= 1'b0;
      fold_r3 <= 1'b0;
      accumulate_r4 <= 1'b0;
      restart_r4 <= 1'b0;
      fold_r4 <= 1'b0;
    end else begin
      accumulate_r2 <= accumulate_r1;
      restart_r2 <= restart_r1;
      fold_r2 <= fold_r1;
      accumulate_r3 <= accumulate_r2;
      restart_r3 <= restart_r2;
      fold_r3 <= fold_r2;
      accumulate_r4 <= accumulate_r3;
      restart_r4 <= restart_r3;
      fold_r4 <= fold_r3;
    end
  end

  fp_accumulator u_accumulator (
    .clk        (datapath_clock),
    .reset      (reset),
    .pass_start (pass_start),
    .accumulate (accumulate_r4),
    .restart    (restart_r4),
    .fold       (fold_r4),
    .product    (product),
    .result     (accumulator_result)
  );

  // register write source
  assign register_write_data = ({32{register_write_select_r1[0]}} & accumulator_result)
                             | ({32{register_write_select_r1[1]}} & product)
                             | ({32{register_write_select_r1[2]}} & state_read_data)
                             | ({32{register_write_select_r1[3]}} & coefficient_read_data[31:0])
                             | ({32{register_write_select_r1[4]}} & coefficient_read_data[63:32])
                             | ({32{register_write_select_r1[5]}} & east)
                             | ({32{register_write_select_r1[6]}} & west)
                             | ({32{register_write_select_r1[7]}} & register_b_r1);

  // shift registers
  logic        shift_east;
  logic        shift_west;
  logic        load_east;
  logic        load_west;
  logic [31:0] load_value;

  assign shift_east = shift_r1 == 3'd1 || shift_r1 == 3'd3;
  assign shift_west = shift_r1 == 3'd2 || shift_r1 == 3'd3;
  assign load_east = shift_r1 == 3'd4 || shift_r1 == 3'd6;
  assign load_west = shift_r1 == 3'd5 || shift_r1 == 3'd6;
  assign load_value = lane_enable ? register_a_r1 : 32'd0;

  // Each register has its own gate, opened by the decoded shift or load word that every lane
  // of the row receives alike, so that disabled lanes still pass data along.
  logic east_clock;
  logic west_clock;

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (load_east | shift_east | reset),
    .test_enable (test_enable),
    .gated_clock (east_clock)
  );

  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (load_west | shift_west | reset),
    .test_enable (test_enable),
    .gated_clock (west_clock)
  );

  always_ff @(posedge east_clock) begin
    if (reset) begin
      east <= '0;
    end else if (load_east) begin
      east <= load_value;
    end else if (shift_east && !row_west_end) begin
      east <= east_in;
    end
  end

  always_ff @(posedge west_clock) begin
    if (reset) begin
      west <= '0;
    end else if (load_west) begin
      west <= load_value;
    end else if (shift_west && !row_east_end) begin
      west <= west_in;
    end
  end

  assign east_out = east;
  assign west_out = west;

  // output register and queue
  logic [31:0] output_value;

  always_ff @(posedge datapath_clock) begin
    if (pass_start) begin
      output_value <= '0;
    end else if (output_r1) begin
      output_value <= register_b_r1;
    end
  end

  two_entry_queue #(
    .WIDTH (32)
  ) u_output_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (pass_end & lane_enable),
    .push_data   (output_value),
    .pop         (output_pop),
    .not_empty   (),
    .head        (output_head)
  );

  // sample input buffer
  logic        sample_pending;
  logic [39:0] sample_head;
  logic        sample_grant;

  two_entry_queue #(
    .WIDTH (40)
  ) u_sample_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (sample_push),
    .push_data   ({sample_address, sample_data}),
    .pop         (sample_grant),
    .not_empty   (sample_pending),
    .head        (sample_head)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_done <= 1'b0;
    end else if (sample_grant) begin
      sample_done <= ~sample_done;
    end
  end

  // coefficient memory, the pass first, then configuration
  logic       pass_coefficient_access;
  logic       coefficient_enable;
  logic       coefficient_write;
  logic [7:0] coefficient_memory_address;

  assign pass_coefficient_access = coefficient_read_r & lane_running;
  assign config_coefficient_grant = config_coefficient_request & ~pass_coefficient_access;
  assign coefficient_enable = pass_coefficient_access | config_coefficient_request;
  assign coefficient_write = config_coefficient_grant & config_write;
  assign coefficient_memory_address = pass_coefficient_access ? coefficient_address : config_address;

  sram_256x64 u_coefficient_memory (
    .clk          (clk),
    .reset        (reset),
    .enable       (coefficient_enable),
    .write        (coefficient_write),
    .address      (coefficient_memory_address),
    .write_data   (config_write_data),
    .read_data    (coefficient_read_data),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (coefficient_bist_fail)
  );

  // state memory, the pass first, then configuration, then samples
  logic        pass_state_access;
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_memory_address;
  logic [31:0] state_write_data;

  assign pass_state_access = (state_read_r | state_write_r) & lane_running;
  assign config_state_grant = config_state_request & ~pass_state_access;
  // samples wait out bist mode, in which the BIST owns the memory
  assign sample_grant = sample_pending & ~bist_mode & ~pass_state_access & ~config_state_request;
  assign state_enable = pass_state_access | config_state_request | (sample_pending & ~bist_mode);

  always_comb begin
    if (pass_state_access) begin
      state_write = state_write_r;
      state_memory_address = state_input_r ? pass_input_address : state_address;
      state_write_data = register_read_b;
    end else if (config_state_request) begin
      state_write = config_write;
      state_memory_address = config_address;
      state_write_data = config_write_data[31:0];
    end else begin
      state_write = 1'b1;
      state_memory_address = sample_head[39:32];
      state_write_data = sample_head[31:0];
    end
  end

  sram_256x32 u_state_memory (
    .clk          (clk),
    .reset        (reset),
    .enable       (state_enable),
    .write        (state_write),
    .address      (state_memory_address),
    .write_data   (state_write_data),
    .read_data    (state_read_data),
    .bist_mode    (bist_mode),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_address (bist_address),
    .bist_fail    (state_bist_fail)
  );

endmodule
