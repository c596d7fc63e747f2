module mbist_controller
  import audio_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               bist_mode,
  input  logic                               scan_en,
  input  logic                               start,

  output logic [CONFIG_BEAT_BITS-1:0]        command,
  input  logic [TILES-1:0]                   bist_fail,

  output logic                               running,
  output logic                               done,
  output logic [TILES*MACROS_PER_TILE-1:0]   fail_map
);

  // round trip to the collars and back, with margin
  localparam int SETTLE_CYCLES = 16;

  // a tile registers the address, then the flag it selects
  localparam int FLAG_DELAY = 2;

  logic bist_clock;

  clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (reset | bist_mode | running),
    .test_enable (scan_en),
    .gated_clock (bist_clock)
  );

  // march elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic [2:0]           element;
  logic                 operation;
  logic [7:0]           address;
  logic                 marching;
  logic [4:0]           settle;
  logic                 polling;
  logic [FLAG_BITS-1:0] flag;

  logic       bist_valid;
  logic       bist_write;
  logic       bist_data;
  logic       bist_clear;
  logic [7:0] bist_address;

  logic                                 flag_addressed;
  logic [FLAG_DELAY-1:0]                flag_pending;
  logic [FLAG_DELAY-1:0][FLAG_BITS-1:0] flag_macro;

  logic begin_run;
  logic descending;
  logic last_operation;
  logic operation_write;
  logic operation_data;

  assign begin_run = start && !running;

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
      polling <= 1'b0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
      settle <= '0;
      flag <= '0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      bist_address <= '0;
      flag_addressed <= 1'b0;
    end else if (!bist_mode) begin
      running <= 1'b0;
      marching <= 1'b0;
      polling <= 1'b0;
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
      flag_addressed <= 1'b0;
    end else begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
      flag_addressed <= 1'b0;

      if (begin_run) begin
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
            polling <= 1'b1;
            flag <= '0;
          end
        end
      end else if (running) begin
        if (settle != '0) begin
          settle <= settle - 5'd1;
        end else if (polling) begin
          // address the fail flags one macro a cycle, with no operation
          flag_addressed <= 1'b1;
          bist_address <= 8'(flag);
          flag <= flag + FLAG_BITS'(1);
          if (flag == FLAG_BITS'(MACROS_PER_TILE - 1)) begin
            polling <= 1'b0;
          end
        end else if (!flag_addressed && flag_pending == '0) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign command = {bist_valid, bist_write, bist_data, bist_clear, bist_address};

  // flags on the tile pins, FLAG_DELAY cycles after their address
  always_ff @(posedge bist_clock) begin
    if (reset || !bist_mode) begin
      flag_pending <= '0;
    end else begin
      flag_pending <= {flag_pending[FLAG_DELAY-2:0], flag_addressed};
    end
  end

  always_ff @(posedge bist_clock) begin
    flag_macro <= {flag_macro[FLAG_DELAY-2:0], bist_address[FLAG_BITS-1:0]};
  end

  // fail map, cleared when a run starts
  always_ff @(posedge bist_clock) begin
    if (reset) begin
      fail_map <= '0;
    end else if (bist_mode && begin_run) begin
      fail_map <= '0;
    end else if (bist_mode && flag_pending[FLAG_DELAY-1]) begin
      for (int t = 0; t < TILES; t++) begin
        fail_map[t*MACROS_PER_TILE + int'(flag_macro[FLAG_DELAY-1])] <= bist_fail[t];
      end
    end
  end

endmodule
