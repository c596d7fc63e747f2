module fp32_multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product,
  output logic        product_valid
);

  // operand classes, subnormals taken as zero
  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_infinite = (a[30:23] == 8'hff) && (a[22:0] == '0);
  assign b_infinite = (b[30:23] == 8'hff) && (b[22:0] == '0);
  assign a_nan = (a[30:23] == 8'hff) && (a[22:0] != '0);
  assign b_nan = (b[30:23] == 8'hff) && (b[22:0] != '0);

  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // stage 1, partial products
  logic partial_valid;
  logic [31:0] partial_low;
  logic [31:0] partial_middle;
  logic [31:0] partial_high;
  logic partial_sign;
  logic [9:0] partial_exponent;
  logic partial_nan;
  logic partial_infinite;
  logic partial_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      partial_low <= a_significand * b_significand[7:0];
      partial_middle <= a_significand * b_significand[15:8];
      partial_high <= a_significand * b_significand[23:16];
      partial_sign <= a[31] ^ b[31];
      partial_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
      partial_nan <= a_nan || b_nan || (a_zero && b_infinite) || (a_infinite && b_zero);
      partial_infinite <= a_infinite || b_infinite;
      partial_zero <= a_zero || b_zero;
    end
  end

  // stage 2, full significand product
  logic significand_valid;
  logic [47:0] significand_product;
  logic significand_sign;
  logic [9:0] significand_exponent;
  logic significand_nan;
  logic significand_infinite;
  logic significand_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      significand_valid <= 1'b0;
    end else begin
      significand_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      significand_product <= {16'd0, partial_low} + {8'd0, partial_middle, 8'd0} + {partial_high, 16'd0};
      significand_sign <= partial_sign;
      significand_exponent <= partial_exponent;
      significand_nan <= partial_nan;
      significand_infinite <= partial_infinite;
      significand_zero <= partial_zero;
    end
  end

  // stage 3, normalize, round and pack
  logic high_half;
  logic [22:0] kept;
  logic guard;
  logic sticky;
  logic round_up;
  logic [23:0] rounded;
  logic [9:0] final_exponent;
  logic [31:0] packed_product;

  assign high_half = significand_product[47];
  assign kept = high_half ? significand_product[46:24] : significand_product[45:23];
  assign guard = high_half ? significand_product[23] : significand_product[22];
  assign sticky = high_half ? (|significand_product[22:0]) : (|significand_product[21:0]);
  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {23'd0, round_up};
  assign final_exponent = significand_exponent + {9'd0, high_half} + {9'd0, rounded[23]};

  always_comb begin
    if (significand_nan) begin
      packed_product = 32'h7fc0_0000;
    end else if (significand_infinite) begin
      packed_product = {significand_sign, 8'hff, 23'd0};
    end else if (significand_zero) begin
      packed_product = {significand_sign, 31'd0};
    end else if (final_exponent[9] || (final_exponent == 10'd0)) begin
      packed_product = {significand_sign, 31'd0};
    end else if (final_exponent > 10'd254) begin
      packed_product = {significand_sign, 8'hff, 23'd0};
    end else begin
      packed_product = {significand_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product <= '0;
      product_valid <= 1'b0;
    end else begin
      product_valid <= significand_valid;
      if (significand_valid) begin
        product <= packed_product;
      end
    end
  end

endmodule
