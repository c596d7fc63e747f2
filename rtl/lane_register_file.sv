module lane_register_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [2:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [2:0]  read_address_a,
  output logic [31:0] read_data_a,
  input  logic [2:0]  read_address_b,
  output logic [31:0] read_data_b
);

  logic        write_clock;
  logic [31:0] registers [8];

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | reset),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    for (int index = 0; index < 8; index++) begin
      if (reset) begin
        registers[index] <= '0;
      end else if (write_enable && write_address == 3'(index)) begin
        registers[index] <= write_data;
      end
    end
  end

  assign read_data_a = registers[read_address_a];
  assign read_data_b = registers[read_address_b];

endmodule
