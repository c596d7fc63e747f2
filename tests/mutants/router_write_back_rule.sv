// the router with write-backs held to the tiles' rule: a lane toggles its sample_in_done only for
// a sample that reached it and is not yet written back, and never in the last cycle of a reset.
// The router's reset is the input delayed a cycle, so that the rule knows whether the router
// registers a toggle in or out of reset.
module router_write_back_rule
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
  input  logic [TILES-1:0][LANES-1:0] write_back,
  output logic [TILES-1:0]            sample_out_request,
  output logic [LANE_BITS-1:0]        sample_out_lane,
  input  logic [TILES-1:0]            sample_out_done,
  output logic                        output_waiting,
  output logic [TILE_BITS-1:0]        output_tile,
  input  logic [READBACK_BITS-1:0]    output_chain_data,
  output logic [TILES-1:0]            sample_busy,
  output logic [TILES-1:0]            output_busy
);

  logic                                router_reset;
  logic [TILES-1:0][LANES-1:0]         done_last;
  logic [TILES-1:0][LANES-1:0]         sample_in_done;
  logic [TILES-1:0][LANES-1:0]         toggled;
  logic [TILES-1:0][LANES-1:0][2:0]    outstanding;

  always_ff @(posedge clk) begin
    router_reset <= reset;
    done_last <= sample_in_done;
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        sample_in_done[t][l] = done_last[t][l]
                               ^ (write_back[t][l] && (reset || (!router_reset && outstanding[t][l] != '0)));
      end
    end
  end

  write_back_credit u_credit (
    .clk             (clk),
    .reset           (router_reset),
    .sample_in_valid (sample_in_valid),
    .sample_in_beat  (sample_in_beat),
    .sample_in_done  (sample_in_done),
    .toggled         (toggled),
    .outstanding     (outstanding)
  );

  sample_router u_router (
    .clk                (clk),
    .reset              (router_reset),
    .stream_reset       (stream_reset),
    .bist_mode          (bist_mode),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tdest       (s_axis_tdest),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tdest       (m_axis_tdest),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .frame_start        (frame_start),
    .frame_parity       (frame_parity),
    .lookup_slot        (lookup_slot),
    .lookup_position    (lookup_position),
    .channel_accepted   (channel_accepted),
    .sample_hold        (sample_hold),
    .samples_pending    (samples_pending),
    .launch             (launch),
    .launch_slot        (launch_slot),
    .launch_mask        (launch_mask),
    .launch_last        (launch_last),
    .finish             (finish),
    .mark_last          (mark_last),
    .pass_room          (pass_room),
    .sample_in_valid    (sample_in_valid),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done),
    .sample_out_request (sample_out_request),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done),
    .output_waiting     (output_waiting),
    .output_tile        (output_tile),
    .output_chain_data  (output_chain_data),
    .sample_busy        (sample_busy),
    .output_busy        (output_busy)
  );

endmodule
