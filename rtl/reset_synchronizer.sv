module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;

  // no asynchronous reset in the kit, so assertion also waits for two edges
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    reset <= first_stage;
  end

endmodule
