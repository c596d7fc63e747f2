module mbist_controller
  import audio_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                bist_mode,
  input  logic                                scan_en,
  input  logic                                start,

  output logic                                bist_valid,
  output logic                                bist_write,
  output logic                                bist_data,
  output logic                                bist_clear,
  output logic [7:0]                          bist_address,
  input  logic [TILES-1:0][MACROS_PER_TILE-1:0] bist_fail,

  output logic                                running,
  output logic                                done,
  output logic [TILES*MACROS_PER_TILE-1:0]    fail_map
);

  // round trip to the collars and back, with margin
  localparam int SETTLE_CYCLES = 16;

  logic bist_clock;

  clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (reset | bist_mode | running),
    .test_enable (scan_en),
    .gated_clock (bist_clock)
  );

  // march elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic [2:0] element;
  logic       operation;
  logic [7:0] address;
  logic       marching;
  logic [4:0] settle;

  logic descending;
  logic last_operation;
  logic operation_write;
  logic operation_data;

  always_comb begin
    descending = element == 3'd3 || element == 3'd4;
    last_operation = element == 3'd0 || element == 3'd5 || operation;
    operation_write = element == 3'd0 || operation;
    operation_data = (element == 3'd2 || element == 3'd4) ^ operation;
  end

  always_ff @(posedge bist_clock) begin
    if (reset) begin
      running <= 1'b0;
      done <= 1'b0;
      marching <= 1'b0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
      settle <= '0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      bist_address <= '0;
    end else if (!bist_mode) begin
      running <= 1'b0;
      marching <= 1'b0;
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;

      if (start && !running) begin
        running <= 1'b1;
        done <= 1'b0;
        marching <= 1'b1;
        bist_clear <= 1'b1;
        element <= '0;
        operation <= 1'b0;
        address <= '0;
      end else if (marching) begin
        bist_valid <= 1'b1;
        bist_write <= operation_write;
        bist_data <= operation_data;
        bist_address <= address;
        if (!last_operation) begin
          operation <= 1'b1;
        end else begin
          operation <= 1'b0;
          if (address != (descending ? 8'd0 : 8'd255)) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'd5) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else begin
            marching <= 1'b0;
            settle <= 5'(SETTLE_CYCLES);
          end
        end
      end else if (running) begin
        if (settle != '0) begin
          settle <= settle - 5'd1;
        end else begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // fail flags from the collars
  always_ff @(posedge bist_clock) begin
    if (reset) begin
      fail_map <= '0;
    end else begin
      fail_map <= bist_fail;
    end
  end

endmodule
