// the tile with pass starts held to the array's rule: a start is taken only where the next cycle
// begins the pass, so never in bist mode and never while the registered reset is high
module tile_pass_rule
  import audio_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        clock_enable,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,
  input  logic                        shift_west_end,
  input  logic                        shift_east_end,
  input  logic [31:0]                 shift_east_in,
  output logic [31:0]                 shift_east_out,
  input  logic [31:0]                 shift_west_in,
  output logic [31:0]                 shift_west_out,
  input  logic                        pass_start,
  input  logic [SLOT_BITS-1:0]        pass_slot,
  input  logic                        pass_parity,
  input  logic [LANES-1:0]            pass_lane_enable,
  output logic                        pass_done,
  input  logic                        sample_in_valid,
  input  logic [SAMPLE_BEAT_BITS-1:0] sample_in_beat,
  output logic [LANES-1:0]            sample_in_done,
  input  logic                        sample_out_request,
  input  logic [LANE_BITS-1:0]        sample_out_lane,
  output logic                        sample_out_done,
  output logic [READBACK_BITS-1:0]    sample_out_data,
  input  logic                        config_valid,
  input  logic [CONFIG_BEAT_BITS-1:0] config_beat,
  output logic                        config_done,
  output logic [READBACK_BITS-1:0]    config_rdata,
  input  logic                        bist_mode,
  output logic                        bist_fail
);

  logic pass_start_allowed;

  pass_start_rule u_rule (
    .clk          (clk),
    .reset        (reset),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .allowed      (pass_start_allowed)
  );

  audio_tile u_tile (
    .clk                (clk),
    .reset              (reset),
    .clock_enable       (clock_enable),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .shift_west_end     (shift_west_end),
    .shift_east_end     (shift_east_end),
    .shift_east_in      (shift_east_in),
    .shift_east_out     (shift_east_out),
    .shift_west_in      (shift_west_in),
    .shift_west_out     (shift_west_out),
    .pass_start         (pass_start & pass_start_allowed),
    .pass_slot          (pass_slot),
    .pass_parity        (pass_parity),
    .pass_lane_enable   (pass_lane_enable),
    .pass_done          (pass_done),
    .sample_in_valid    (sample_in_valid),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done),
    .sample_out_request (sample_out_request),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done),
    .sample_out_data    (sample_out_data),
    .config_valid       (config_valid),
    .config_beat        (config_beat),
    .config_done        (config_done),
    .config_rdata       (config_rdata),
    .bist_mode          (bist_mode),
    .bist_fail          (bist_fail)
  );

endmodule
