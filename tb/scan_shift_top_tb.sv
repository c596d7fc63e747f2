`timescale 1ns/1ps

module scan_shift_top_tb;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  scan_shift_driver #(.CHAINS(17)) driver (.*);

  audio_array dut (
    .clk           (clk),
    .rst_n         (~reset),
    .pclk          (clk),
    .presetn       (~reset),
    .frame_sync    (1'b0),
    .s_axis_tdata  (32'd0),
    .s_axis_tdest  (8'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tdest  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b1),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .irq           (),
    .scan_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (1'b0)
  );

endmodule
