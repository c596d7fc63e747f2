module address_generator (
  input  logic       clk,
  input  logic       reset,
  input  logic       load,
  input  logic [7:0] load_offset,
  input  logic [7:0] load_stride,
  input  logic [7:0] load_length,
  input  logic       step,
  input  logic [7:0] base,
  output logic [7:0] address
);

  logic [7:0] offset;
  logic [7:0] stride;
  logic [7:0] length;
  logic [8:0] advanced;
  logic [9:0] wrapped;

  // modulo post-increment
  assign advanced = {1'b0, offset} + {1'b0, stride};
  assign wrapped = {1'b0, advanced} - {2'b00, length};

  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= '0;
      stride <= '0;
      length <= '0;
    end else if (load) begin
      offset <= load_offset;
      stride <= load_stride;
      length <= load_length;
    end else if (step) begin
      if (wrapped[9]) begin
        offset <= advanced[7:0];
      end else begin
        offset <= wrapped[7:0];
      end
    end
  end

  assign address = base + offset;

endmodule
