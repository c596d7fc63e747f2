`timescale 1ns/1ps

module scan_shift_tile_tb;

  logic       clk;
  logic       reset;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_shift_driver #(.CHAINS(2)) driver (.*);

  audio_tile dut (
    .clk                (clk),
    .reset              (reset),
    .clock_enable       (1'b1),
    .scan_mode          (1'b1),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .shift_west_end     (1'b0),
    .shift_east_end     (1'b0),
    .shift_east_in      (32'd0),
    .shift_east_out     (),
    .shift_west_in      (32'd0),
    .shift_west_out     (),
    .pass_start         (1'b0),
    .pass_slot          ('0),
    .pass_parity        (1'b0),
    .pass_lane_enable   ('0),
    .pass_done          (),
    .sample_in_valid    (1'b0),
    .sample_in_beat     ('0),
    .sample_in_done     (),
    .sample_out_request (1'b0),
    .sample_out_lane    ('0),
    .sample_out_done    (),
    .sample_out_data    (),
    .config_valid       (1'b0),
    .config_beat        ('0),
    .config_done        (),
    .config_rdata       (),
    .bist_mode          (1'b0),
    .bist_fail          ()
  );

endmodule
