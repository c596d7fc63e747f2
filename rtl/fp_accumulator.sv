module fp_accumulator (
  input  logic        clk,
  input  logic        reset,
  input  logic        pass_start,
  input  logic        accumulate,
  input  logic        restart,
  input  logic        fold,
  input  logic [31:0] product,
  output logic [31:0] result
);

  typedef struct packed {
    logic        sign;
    logic [9:0]  exponent;
    logic [39:0] magnitude;
  } term_t;

  typedef struct packed {
    logic        larger_sign;
    logic        smaller_sign;
    logic [9:0]  exponent;
    logic [39:0] larger;
    logic [39:0] aligned;
  } aligned_t;

  // order by exponent, the first operand on a tie
  function automatic aligned_t align(input term_t first, input term_t second);
    aligned_t out;
    logic [10:0] forward;
    logic [9:0] backward;
    logic [9:0] difference;
    logic [39:0] smaller;
    forward = {1'b0, first.exponent} - {1'b0, second.exponent};
    backward = second.exponent - first.exponent;
    if (!forward[10]) begin
      out.larger_sign = first.sign;
      out.smaller_sign = second.sign;
      out.exponent = first.exponent;
      out.larger = first.magnitude;
      smaller = second.magnitude;
      difference = forward[9:0];
    end else begin
      out.larger_sign = second.sign;
      out.smaller_sign = first.sign;
      out.exponent = second.exponent;
      out.larger = second.magnitude;
      smaller = first.magnitude;
      difference = backward;
    end
    if (|difference[9:6]) begin
      out.aligned = '0;
    end else begin
      out.aligned = smaller >> difference[5:0];
    end
    return out;
  endfunction

  // magnitudes stay below 2^39, so the sum cannot carry out of bit 39
  function automatic term_t add_aligned(input aligned_t operands);
    term_t out;
    logic [39:0] total;
    logic [40:0] difference;
    logic [39:0] reverse;
    logic [39:0] magnitude;
    total = operands.larger + operands.aligned;
    difference = {1'b0, operands.larger} - {1'b0, operands.aligned};
    reverse = operands.aligned - operands.larger;
    out.exponent = operands.exponent;
    if (operands.larger_sign == operands.smaller_sign) begin
      out.sign = operands.larger_sign;
      magnitude = total;
    end else if (difference[40]) begin
      out.sign = operands.smaller_sign;
      magnitude = reverse;
    end else begin
      out.sign = operands.larger_sign;
      magnitude = difference[39:0];
    end
    if (magnitude[39]) begin
      out.magnitude = {1'b0, magnitude[39:1]};
      out.exponent = operands.exponent + 10'd1;
    end else begin
      out.magnitude = magnitude;
    end
    if (magnitude == '0) begin
      out.sign = 1'b0;
    end
    return out;
  endfunction

  function automatic logic [5:0] leading_zeros(input logic [38:0] value);
    logic [5:0] count;
    count = 6'd39;
    for (int i = 0; i < 39; i++) begin
      if (value[i]) begin
        count = 6'(38 - i);
      end
    end
    return count;
  endfunction

  // partial sums, one per phase
  term_t sum [2];
  logic sum_special [2];
  logic phase;
  logic current_phase;

  assign current_phase = pass_start ? 1'b0 : phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~current_phase;
    end
  end

  // product entry, an infinity or nan enters as zero with the flag set
  logic product_normal;
  logic product_special;
  term_t product_term;

  assign product_normal = (product[30:23] != 8'h00) && (product[30:23] != 8'hff);
  assign product_special = product[30:23] == 8'hff;
  assign product_term.sign = product[31];
  assign product_term.exponent = product_normal ? {2'b00, product[30:23]} : 10'd0;
  assign product_term.magnitude = product_normal ? {2'b01, product[22:0], 15'd0} : 40'd0;

  // accumulate stage 1, align
  // a fold in the same cycle clears the sums at its end, so the product is
  // aligned against zero like a restart
  logic from_zero;
  term_t base_term;
  logic base_special;

  assign from_zero = restart || fold;
  assign base_term = from_zero ? '0 : sum[current_phase];
  assign base_special = from_zero ? 1'b0 : sum_special[current_phase];

  logic add_valid;
  logic add_phase;
  logic add_special;
  aligned_t add_operands;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= accumulate;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      add_phase <= current_phase;
      add_special <= base_special || product_special;
      add_operands <= align(base_term, product_term);
    end
  end

  // accumulate stage 2, add and write back
  term_t add_term;

  assign add_term = add_aligned(add_operands);

  // a fold drops the write of an accumulation ending in the same cycle
  always_ff @(posedge clk) begin
    if (reset || fold) begin
      sum[0] <= '0;
      sum[1] <= '0;
      sum_special[0] <= 1'b0;
      sum_special[1] <= 1'b0;
    end else if (add_valid) begin
      sum[add_phase] <= add_term;
      sum_special[add_phase] <= add_special;
    end
  end

  // fold stage 1, align both sums
  logic merge_valid;
  logic merge_special;
  aligned_t merge_operands;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= fold;
    end
  end

  always_ff @(posedge clk) begin
    if (fold) begin
      merge_special <= sum_special[0] || sum_special[1];
      merge_operands <= align(sum[0], sum[1]);
    end
  end

  // fold stage 2, add and count leading zeros
  term_t merge_term;

  assign merge_term = add_aligned(merge_operands);

  logic normalize_valid;
  logic normalize_special;
  logic normalize_sign;
  logic [9:0] normalize_exponent;
  logic [38:0] normalize_magnitude;
  logic [5:0] normalize_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      normalize_valid <= 1'b0;
    end else begin
      normalize_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      normalize_special <= merge_special;
      normalize_sign <= merge_term.sign;
      normalize_exponent <= merge_term.exponent;
      normalize_magnitude <= merge_term.magnitude[38:0];
      normalize_shift <= leading_zeros(merge_term.magnitude[38:0]);
    end
  end

  // fold stage 3, normalize, round and pack
  logic [38:0] normalized;
  logic [11:0] shifted_exponent;
  logic round_up;
  logic [23:0] rounded;
  logic [11:0] final_exponent;
  logic [31:0] packed_result;

  assign normalized = normalize_magnitude << normalize_shift;
  assign shifted_exponent = {2'b00, normalize_exponent} - {6'd0, normalize_shift};
  assign round_up = normalized[14] && ((|normalized[13:0]) || normalized[15]);
  assign rounded = {1'b0, normalized[37:15]} + {23'd0, round_up};
  assign final_exponent = shifted_exponent + {11'd0, rounded[23]};

  always_comb begin
    if (normalize_special) begin
      packed_result = 32'h7fc0_0000;
    end else if (!normalized[38]) begin
      packed_result = 32'h0000_0000;
    end else if (final_exponent[11] || (final_exponent == 12'd0)) begin
      packed_result = {normalize_sign, 31'd0};
    end else if (final_exponent > 12'd254) begin
      packed_result = {normalize_sign, 8'hff, 23'd0};
    end else begin
      packed_result = {normalize_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result <= '0;
    end else if (normalize_valid) begin
      result <= packed_result;
    end
  end

endmodule
