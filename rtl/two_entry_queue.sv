module two_entry_queue #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  logic [1:0]       count;
  logic [WIDTH-1:0] entry [2];
  logic             pop_taken;
  logic             push_taken;

  assign pop_taken = pop & (count != 2'd0);
  assign push_taken = push & ((count != 2'd2) | pop_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push_taken) - 2'(pop_taken);
    end
  end

  // entries clocked only on a push or a pop; entry 0 is the head, entry 1 moves up on a pop
  logic entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push_taken | pop_taken | reset),
    .test_enable (test_enable),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (pop_taken && count == 2'd2) begin
      entry[0] <= entry[1];
    end else if (push_taken && (count == 2'd0 || pop_taken)) begin
      entry[0] <= push_data;
    end
    if (push_taken && count != 2'd0 && !(count == 2'd1 && pop_taken)) begin
      entry[1] <= push_data;
    end
  end

  assign not_empty = count != 2'd0;
  assign head = entry[0];

endmodule
