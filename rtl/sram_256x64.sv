module sram_256x64 (
  input  logic        clk,
  input  logic        reset,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic [7:0]  bist_address,
  output logic        bist_fail
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        read_valid;
  logic        bist_check;
  logic        bist_expected;

  // collar input mux
  always_comb begin
    if (bist_mode) begin
      macro_enable = bist_valid;
      macro_write = bist_write;
      macro_address = bist_address;
      macro_write_data = {64{bist_data}};
    end else begin
      macro_enable = enable;
      macro_write = write;
      macro_address = address;
      macro_write_data = write_data;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // read data is held at zero unless the last cycle read the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      read_valid <= enable & ~write & ~bist_mode;
      bist_check <= bist_mode & bist_valid & ~bist_write;
    end
  end

  assign read_data = macro_read_data & {64{read_valid}};

  // comparator and sticky fail flag
  always_ff @(posedge clk) begin
    bist_expected <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && macro_read_data != {64{bist_expected}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
