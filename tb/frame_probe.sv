module frame_probe (
  input logic clk,
  input logic frame_sync
);

  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge clk) begin
    if (frame_sync === 1'b1) begin
      $display("FRAME_SYNC %0d ps", longint'($realtime * 1000.0));
    end
  end

endmodule

bind audio_array frame_probe u_frame_probe (.clk(clk), .frame_sync(frame_sync));
