module sample_router
  import audio_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        stream_reset,
  input  logic                        bist_mode,

  input  logic [31:0]                 s_axis_tdata,
  input  logic [7:0]                  s_axis_tdest,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  output logic [31:0]                 m_axis_tdata,
  output logic [7:0]                  m_axis_tdest,
  output logic                        m_axis_tvalid,
  output logic                        m_axis_tlast,
  input  logic                        m_axis_tready,

  input  logic                        frame_start,
  input  logic                        frame_parity,
  output logic [SLOT_BITS-1:0]        lookup_slot,
  output logic [4:0]                  lookup_position,
  input  logic                        channel_accepted,
  input  logic                        sample_hold,
  output logic [1:0]                  samples_pending,

  input  logic                        launch,
  input  logic [SLOT_BITS-1:0]        launch_slot,
  input  logic [TILES*LANES-1:0]      launch_mask,
  input  logic                        launch_last,
  input  logic                        finish,
  input  logic                        mark_last,
  output logic                        pass_room,

  output logic [TILES-1:0]            sample_in_valid,
  output logic [SAMPLE_BEAT_BITS-1:0] sample_in_beat,
  input  logic [TILES-1:0][LANES-1:0] sample_in_done,

  output logic [TILES-1:0]            sample_out_request,
  output logic [LANE_BITS-1:0]        sample_out_lane,
  input  logic [TILES-1:0]            sample_out_done,
  output logic                        output_waiting,
  output logic [TILE_BITS-1:0]        output_tile,
  input  logic [READBACK_BITS-1:0]    output_chain_data,

  output logic [TILES-1:0]            sample_busy,
  output logic [TILES-1:0]            output_busy
);

  localparam int POSITIONS = TILES * LANES;
  localparam int POSITION_BITS = $clog2(POSITIONS);

  function automatic logic [POSITION_BITS-1:0] channel_position(input logic [7:0] channel);
    return POSITION_BITS'(32'(channel) % POSITIONS);
  endfunction

  function automatic logic [SLOT_BITS-1:0] channel_slot(input logic [7:0] channel);
    return SLOT_BITS'(32'(channel) / POSITIONS);
  endfunction

  function automatic logic [TILE_BITS-1:0] position_tile(input logic [POSITION_BITS-1:0] position);
    return TILE_BITS'(32'(position) / LANES);
  endfunction

  function automatic logic [LANE_BITS-1:0] position_lane(input logic [POSITION_BITS-1:0] position);
    return LANE_BITS'(32'(position) % LANES);
  endfunction

  // input port registers
  logic [31:0] input_data;
  logic [7:0]  input_channel;
  logic        input_valid;
  logic        input_ready;

  always_ff @(posedge clk) begin
    input_data <= s_axis_tdata;
    input_channel <= s_axis_tdest;
    input_valid <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= s_axis_tready;
    end
  end

  // a sample taken together with the frame pulse belongs to the new frame
  logic accepted;
  logic input_enabled;
  logic input_parity;

  assign accepted = input_valid & input_ready;
  assign lookup_slot = channel_slot(input_channel);
  assign lookup_position = 5'(channel_position(input_channel));
  assign input_enabled = channel_accepted;
  assign input_parity = frame_start ? !frame_parity : frame_parity;

  // channel map and acceptance registered before the buffer
  logic                     push;
  logic [31:0]              push_data;
  logic [POSITION_BITS-1:0] push_position;
  logic [POSITIONS-1:0]     push_select;
  logic [SLOT_BITS-1:0]     push_slot;
  logic                     push_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      push <= 1'b0;
    end else begin
      push <= accepted & input_enabled;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= input_data;
    push_position <= channel_position(input_channel);
    push_select <= POSITIONS'(1) << channel_position(input_channel);
    push_slot <= channel_slot(input_channel);
    push_parity <= input_parity;
  end

  // two-entry input buffer
  logic [1:0][31:0]              buffer_data;
  logic [1:0][POSITION_BITS-1:0] buffer_position;
  logic [1:0][POSITIONS-1:0]     buffer_select;
  logic [1:0][SLOT_BITS-1:0]     buffer_slot;
  logic [1:0]                    buffer_parity;
  logic [1:0]                    buffer_count;
  logic [1:0]                    buffer_count_next;

  // credits per lane
  logic [POSITIONS-1:0][1:0] lane_count;
  logic [POSITIONS-1:0]      lane_full;
  logic [POSITIONS-1:0]      lane_first_parity;
  logic [POSITIONS-1:0]      lane_second_parity;
  logic                      send;
  logic [POSITIONS-1:0]      send_select;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      lane_full[p] = lane_count[p] == 2'd2;
    end
  end

  // no send in the cycle after a send, whose second beat then holds the bus
  logic send_valid;

  assign send = buffer_count != 2'd0 && (buffer_select[0] & lane_full) == '0 && !sample_hold && !send_valid
                && !reset;
  assign send_select = send ? buffer_select[0] : '0;
  assign buffer_count_next = buffer_count + 2'(push) - 2'(send);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      buffer_data[0] <= buffer_data[1];
      buffer_position[0] <= buffer_position[1];
      buffer_select[0] <= buffer_select[1];
      buffer_slot[0] <= buffer_slot[1];
      buffer_parity[0] <= buffer_parity[1];
    end
    if (push) begin
      if (buffer_count - 2'(send) == 2'd0) begin
        buffer_data[0] <= push_data;
        buffer_position[0] <= push_position;
        buffer_select[0] <= push_select;
        buffer_slot[0] <= push_slot;
        buffer_parity[0] <= push_parity;
      end else begin
        buffer_data[1] <= push_data;
        buffer_position[1] <= push_position;
        buffer_select[1] <= push_select;
        buffer_slot[1] <= push_slot;
        buffer_parity[1] <= push_parity;
      end
    end
  end

  // the registered ready leaves room for the samples already on their way
  logic [2:0] arriving;

  assign arriving = 3'(buffer_count_next) + 3'(accepted) + 3'(s_axis_tready);

  always_ff @(posedge clk) begin
    if (reset || stream_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !bist_mode && !sample_hold && arriving <= 3'd1;
    end
  end

  // send stage, one cycle ahead of the tile bus for the clock enable
  logic [POSITION_BITS-1:0] send_position;
  logic [SLOT_BITS-1:0]     send_slot;
  logic                     send_parity;
  logic [31:0]              send_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      send_position <= buffer_position[0];
      send_slot <= buffer_slot[0];
      send_parity <= buffer_parity[0];
      send_data <= buffer_data[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (reset) begin
        sample_in_valid[t] <= 1'b0;
      end else begin
        sample_in_valid[t] <= send_valid && position_tile(send_position) == TILE_BITS'(t);
      end
    end
  end

  // two beats, low half of the sample word first
  logic        second_beat;
  logic [39:0] send_word;

  assign send_word = {1'b0, send_parity, send_slot, position_lane(send_position), send_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      second_beat <= 1'b0;
    end else begin
      second_beat <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      sample_in_beat <= send_word[19:0];
    end else if (second_beat) begin
      sample_in_beat <= send_word[39:20];
    end
  end

  // credit return
  logic [POSITIONS-1:0] in_done_captured;
  logic [POSITIONS-1:0] in_done_previous;
  logic [POSITIONS-1:0] lane_written;

  always_ff @(posedge clk) begin
    in_done_captured <= sample_in_done;
    in_done_previous <= in_done_captured;
  end

  assign lane_written = in_done_captured ^ in_done_previous;

  // samples in flight per lane, oldest parity first
  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (reset) begin
        lane_count[p] <= '0;
      end else begin
        case ({send_select[p], lane_written[p]})
          2'b10: begin
            lane_count[p] <= lane_count[p] + 2'd1;
            if (lane_count[p] == 2'd0) begin
              lane_first_parity[p] <= buffer_parity[0];
            end else begin
              lane_second_parity[p] <= buffer_parity[0];
            end
          end
          2'b01: begin
            lane_count[p] <= lane_count[p] - 2'd1;
            lane_first_parity[p] <= lane_second_parity[p];
          end
          2'b11: begin
            if (lane_count[p] == 2'd1) begin
              lane_first_parity[p] <= buffer_parity[0];
            end else begin
              lane_first_parity[p] <= lane_second_parity[p];
              lane_second_parity[p] <= buffer_parity[0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // samples not yet written, per parity
  logic [1:0] pending_next;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      pending_next[parity] = (accepted && input_parity == 1'(parity)) || (push && push_parity == 1'(parity));
      for (int e = 0; e < 2; e++) begin
        pending_next[parity] = pending_next[parity] | (buffer_count > 2'(e) && buffer_parity[e] == 1'(parity));
      end
      for (int p = 0; p < POSITIONS; p++) begin
        pending_next[parity] = pending_next[parity] | (lane_count[p] != 2'd0 && lane_first_parity[p] == 1'(parity));
        pending_next[parity] = pending_next[parity] | (lane_count[p] == 2'd2 && lane_second_parity[p] == 1'(parity));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      samples_pending <= '0;
    end else begin
      samples_pending <= pending_next;
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      sample_busy[t] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        sample_busy[t] = sample_busy[t] | (lane_count[t*LANES+l] != 2'd0);
      end
    end
  end

  // pass descriptors, oldest first
  logic [1:0][SLOT_BITS-1:0] descriptor_slot;
  logic [1:0][POSITIONS-1:0] descriptor_mask;
  logic [1:0]                descriptor_last;
  logic [1:0]                descriptor_finished;
  logic [1:0]                descriptor_count;
  logic                      descriptor_pop;

  logic [1:0][SLOT_BITS-1:0] slot_next;
  logic [1:0][POSITIONS-1:0] mask_next;
  logic [1:0]                last_next;
  logic [1:0]                finished_next;
  logic [1:0]                count_next;

  always_comb begin
    slot_next = descriptor_slot;
    mask_next = descriptor_mask;
    last_next = descriptor_last;
    finished_next = descriptor_finished;
    count_next = descriptor_count;

    if (count_next != 2'd0) begin
      if (finish) begin
        finished_next[count_next[1]] = 1'b1;
      end
      if (mark_last) begin
        last_next[count_next[1]] = 1'b1;
      end
    end

    if (descriptor_pop) begin
      slot_next[0] = slot_next[1];
      mask_next[0] = mask_next[1];
      last_next[0] = last_next[1];
      finished_next[0] = finished_next[1];
      count_next = count_next - 2'd1;
    end

    if (launch) begin
      slot_next[count_next[0]] = launch_slot;
      mask_next[count_next[0]] = launch_mask;
      last_next[count_next[0]] = launch_last;
      finished_next[count_next[0]] = 1'b0;
      count_next = count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_count <= '0;
      descriptor_finished <= '0;
      descriptor_last <= '0;
      pass_room <= 1'b1;
    end else begin
      descriptor_count <= count_next;
      descriptor_finished <= finished_next;
      descriptor_last <= last_next;
      pass_room <= count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_slot <= slot_next;
    descriptor_mask <= mask_next;
  end

  // output drain, one request in flight
  logic                     drain_active;
  logic [POSITIONS-1:0]     drain_mask;
  logic [POSITION_BITS-1:0] drain_position;
  logic                     outstanding;
  logic                     request_pending;
  logic [TILE_BITS-1:0]     request_tile;
  logic [LANE_BITS-1:0]     request_lane;
  logic [7:0]               request_channel;
  logic                     request_final;
  logic [1:0]               fifo_count;
  logic                     issue;
  logic                     response;

  // The beats come back on the read-back chain, so each tile's completion toggle passes as
  // many registers as its data, the last being the registered compare, and the response is
  // taken as the last beat enters the capture register.
  logic [TILES-1:0] out_done_changed;
  logic [31:0]      out_data_captured;

  for (genvar t = 0; t < TILES; t++) begin : out_done_delay
    localparam int DEPTH = readback_delay(t, OUTPUT_CHAIN_EASTWARD);

    logic [DEPTH-1:0] delay;

    always_ff @(posedge clk) begin
      delay <= {delay[DEPTH-2:0], sample_out_done[t]};
      out_done_changed[t] <= delay[DEPTH-1] ^ delay[DEPTH-2];
    end
  end

  always_ff @(posedge clk) begin
    out_data_captured <= {output_chain_data, out_data_captured[31:READBACK_BITS]};
  end

  assign response = outstanding && out_done_changed[request_tile];
  assign issue = drain_active && !outstanding && drain_mask[0] && fifo_count != 2'd2;
  assign descriptor_pop = drain_active && !outstanding && drain_mask == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      outstanding <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      request_pending <= issue;
      if (response) begin
        outstanding <= 1'b0;
      end
      if (!drain_active) begin
        if (descriptor_count != 2'd0 && descriptor_finished[0]) begin
          drain_active <= 1'b1;
          drain_mask <= descriptor_mask[0];
          drain_position <= '0;
        end
      end else if (descriptor_pop) begin
        drain_active <= 1'b0;
      end else if (!outstanding && (!drain_mask[0] || issue)) begin
        drain_mask <= drain_mask >> 1;
        drain_position <= drain_position + POSITION_BITS'(1);
        if (issue) begin
          outstanding <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_tile <= position_tile(drain_position);
      request_lane <= position_lane(drain_position);
      request_channel <= 8'(32'(descriptor_slot[0]) * POSITIONS + 32'(drain_position));
      request_final <= drain_mask[POSITIONS-1:1] == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (reset) begin
        sample_out_request[t] <= 1'b0;
      end else begin
        sample_out_request[t] <= request_pending && request_tile == TILE_BITS'(t);
      end
    end
    if (request_pending) begin
      sample_out_lane <= request_lane;
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      output_busy[t] = outstanding && request_tile == TILE_BITS'(t);
    end
  end

  assign output_waiting = outstanding;
  assign output_tile = request_tile;

  // output buffer and stream registers
  logic [1:0][31:0] fifo_data;
  logic [1:0][7:0]  fifo_channel;
  logic [1:0]       fifo_last;
  logic             advance;
  logic             fifo_pop;

  // the ready pin drives the register enables directly, since a registered source cannot honour the
  // handshake from a sampled ready
  assign advance = !m_axis_tvalid || m_axis_tready;
  assign fifo_pop = advance && fifo_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 2'(response) - 2'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fifo_data[0] <= fifo_data[1];
      fifo_channel[0] <= fifo_channel[1];
      fifo_last[0] <= fifo_last[1];
    end
    if (response) begin
      if (fifo_count - 2'(fifo_pop) == 2'd0) begin
        fifo_data[0] <= out_data_captured;
        fifo_channel[0] <= request_channel;
        fifo_last[0] <= request_final & descriptor_last[0];
      end else begin
        fifo_data[1] <= out_data_captured;
        fifo_channel[1] <= request_channel;
        fifo_last[1] <= request_final & descriptor_last[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || stream_reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (advance) begin
      m_axis_tvalid <= fifo_count != 2'd0;
    end
  end

  // payload reset too, so that no output is unknown after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tdata <= '0;
      m_axis_tdest <= '0;
      m_axis_tlast <= 1'b0;
    end else if (fifo_pop) begin
      m_axis_tdata <= fifo_data[0];
      m_axis_tdest <= fifo_channel[0];
      m_axis_tlast <= fifo_last[0];
    end
  end

endmodule
