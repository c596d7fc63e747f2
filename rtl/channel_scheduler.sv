module channel_scheduler
  import audio_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        bist_mode,
  input  logic                        scan_en,
  input  logic                        clear_sets,

  input  logic                        frame_sync,
  input  logic [CHANNELS-1:0]         channel_enable,
  output logic                        frame_start,
  output logic                        frame_parity,
  output logic [CHANNELS-1:0]         acceptance,
  output logic [SLOTS*TILES*LANES-1:0] processing,
  input  logic [SLOTS-1:0]            slot_occupied,
  output logic [SLOTS-1:0]            slot_onehot,
  input  logic [TILES*LANES-1:0]      slot_mask,

  input  logic [1:0]                  samples_pending,
  input  logic                        pass_room,
  output logic                        sample_hold,
  output logic                        launch,
  output logic [SLOT_BITS-1:0]        launch_slot,
  output logic [TILES*LANES-1:0]      launch_mask,
  output logic                        launch_last,
  output logic                        finish,
  output logic                        mark_last,

  output logic                        pass_start,
  output logic [SLOT_BITS-1:0]        pass_slot,
  output logic                        pass_parity,
  output logic [TILES-1:0][LANES-1:0] pass_lane_enable,
  input  logic [TILES-1:0]            pass_done,

  input  logic [TILES-1:0]            sample_busy,
  input  logic [TILES-1:0]            output_busy,
  input  logic [TILES-1:0]            config_busy,
  output logic [TILES-1:0]            clock_enable,

  input  logic                        clear_overrun,
  input  logic                        clear_dropped,
  output logic                        overrun,
  output logic [15:0]                 dropped_passes,
  output logic                        frame_in_progress
);

  localparam int POSITIONS = TILES * LANES;
  localparam int SET_BITS = SLOTS * POSITIONS;

  // frame pulse
  always_ff @(posedge clk) begin
    frame_start <= frame_sync;
  end

  // enable sets, clocked only at a frame start, a BIST start or in reset
  logic                set_clock;

  clock_gate u_set_clock_gate (
    .clk         (clk),
    .enable      (frame_start | clear_sets | reset),
    .test_enable (scan_en),
    .gated_clock (set_clock)
  );

  always_ff @(posedge set_clock) begin
    if (reset || clear_sets) begin
      acceptance <= '0;
      processing <= '0;
    end else begin
      acceptance <= channel_enable;
      processing <= SET_BITS'(acceptance);
    end
  end

  // next slot; its lanes and the occupied slots come from the column lookups
  logic [SLOTS-1:0]     remaining;
  logic [SLOTS-1:0]     next_onehot;
  logic [SLOT_BITS-1:0] next_slot;
  logic [POSITIONS-1:0] next_mask;
  logic                 next_last;
  logic [3:0]           remaining_count;

  always_comb begin
    next_onehot = remaining & (~remaining + SLOTS'(1));
    next_slot = '0;
    remaining_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (next_onehot[k]) begin
        next_slot = SLOT_BITS'(k);
      end
      remaining_count = remaining_count + 4'(remaining[k]);
    end
    next_last = (remaining & ~next_onehot) == '0;
    next_mask = slot_mask;
  end

  assign slot_onehot = next_onehot;

  // pass end, from the tiles' toggles
  logic [TILES-1:0] pass_done_captured;
  logic [TILES-1:0] pass_done_previous;
  logic [TILES-1:0] tile_finished;
  logic             running;
  logic             ending;

  always_ff @(posedge clk) begin
    pass_done_captured <= pass_done;
    pass_done_previous <= pass_done_captured;
  end

  assign ending = running & (&tile_finished);

  // start conditions
  logic       first_pass;
  logic       frame_has_pass;
  logic [1:0] settle;
  logic       old_pending;
  logic       start;

  assign old_pending = frame_parity ? samples_pending[0] : samples_pending[1];
  assign start = !reset && !bist_mode && !frame_start && settle == 2'd0 && remaining != '0
                 && !running && pass_room && !(first_pass && old_pending);

  // overrun accounting
  logic        overrun_now;
  logic        drop_add;
  logic [3:0]  drop_count;
  logic [16:0] dropped_sum;

  assign overrun_now = running | (remaining != '0);
  assign dropped_sum = {1'b0, clear_dropped ? 16'd0 : dropped_passes} + 17'(drop_add ? drop_count : 4'd0);

  always_ff @(posedge clk) begin
    drop_count <= remaining_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_parity <= 1'b1;
      remaining <= '0;
      first_pass <= 1'b0;
      frame_has_pass <= 1'b0;
      settle <= '0;
      running <= 1'b0;
      tile_finished <= '0;
      sample_hold <= 1'b0;
      overrun <= 1'b0;
      dropped_passes <= '0;
      drop_add <= 1'b0;
      mark_last <= 1'b0;
    end else begin
      mark_last <= 1'b0;
      drop_add <= 1'b0;

      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      for (int t = 0; t < TILES; t++) begin
        if (pass_done_captured[t] != pass_done_previous[t]) begin
          tile_finished[t] <= 1'b1;
        end
      end

      if (ending) begin
        running <= 1'b0;
        sample_hold <= 1'b0;
      end

      if (clear_overrun) begin
        overrun <= 1'b0;
      end
      if (clear_dropped || drop_add) begin
        dropped_passes <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      end

      if (frame_start) begin
        if (overrun_now) begin
          overrun <= 1'b1;
          drop_add <= 1'b1;
          mark_last <= frame_has_pass;
          sample_hold <= running & !ending;
        end
        frame_parity <= !frame_parity;
        remaining <= slot_occupied;
        first_pass <= 1'b1;
        frame_has_pass <= 1'b0;
        settle <= 2'd3;
      end else if (start) begin
        running <= 1'b1;
        tile_finished <= '0;
        remaining <= remaining & ~next_onehot;
        first_pass <= 1'b0;
        frame_has_pass <= 1'b1;
      end else if (bist_mode && remaining != '0) begin
        // passes waiting in bist mode are dropped, uncounted
        remaining <= '0;
        mark_last <= frame_has_pass;
      end
    end
  end

  // tile pass port and descriptor for the router
  logic start_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      pass_start <= 1'b0;
      launch <= 1'b0;
      finish <= 1'b0;
      pass_slot <= '0;
      pass_parity <= 1'b0;
      pass_lane_enable <= '0;
    end else begin
      start_pending <= start;
      pass_start <= start_pending;
      launch <= start;
      finish <= ending;
      if (start) begin
        pass_slot <= next_slot;
        pass_parity <= !frame_parity;
        pass_lane_enable <= next_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      launch_slot <= next_slot;
      launch_mask <= next_mask;
      launch_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_in_progress <= 1'b0;
    end else begin
      frame_in_progress <= running | (remaining != '0);
    end
  end

  // root clock enables, one register per tile
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (reset) begin
        clock_enable[t] <= 1'b1;
      end else begin
        clock_enable[t] <= bist_mode | running | sample_busy[t] | output_busy[t] | config_busy[t];
      end
    end
  end

endmodule
