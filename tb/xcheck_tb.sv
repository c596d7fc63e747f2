`timescale 1ns / 1ps

module xcheck_tb;
  import audio_pkg::*;

  localparam logic [11:0] REGISTER_ARRAY_INFO = 12'h000;
  localparam logic [11:0] REGISTER_STATUS = 12'h004;
  localparam logic [11:0] REGISTER_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REGISTER_CHANNEL_ENABLE = 12'h020;
  localparam logic [11:0] REGISTER_MEM_SELECT = 12'h040;
  localparam logic [11:0] REGISTER_MEM_DATA = 12'h044;
  localparam logic [11:0] REGISTER_MEM_DATA_HIGH = 12'h048;

  localparam int FRAMES = 3;
  localparam int FRAME_PERIOD = 2000;
  localparam int CHANNELS_PER_PASS = TILES * LANES;
  localparam int WATCHDOG_CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        frame_sync = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tdest = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [7:0]  m_axis_tdest;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic        bist_mode = 1'b0;

  audio_array dut (.*);

  always #0.5555ns clk = ~clk;

  initial begin
    #2.3ns;
    forever #5ns pclk = ~pclk;
  end

  // unknown control outputs, checked once the resets have acted
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  bit irq_checked = 1'b0;
  int unknown_core = 0;
  int unknown_apb = 0;
  int unknown_irq = 0;
  int outputs = 0;
  int last_outputs = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_checked && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      if (unknown_core == 0) begin
        $display("xcheck: core output unknown at %t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b", $realtime,
                 s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
      unknown_core++;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      outputs++;
      if (m_axis_tlast === 1'b1) last_outputs++;
    end
    if (cycle == WATCHDOG_CYCLES) begin
      $error("xcheck: watchdog after %0d core cycles", cycle);
      $finish;
    end
  end

  always @(posedge pclk) begin
    if (apb_checked && $isunknown({pready, pslverr})) begin
      if (unknown_apb == 0) begin
        $display("xcheck: APB output unknown at %t: pready %b pslverr %b", $realtime, pready, pslverr);
      end
      unknown_apb++;
    end
    if (irq_checked && $isunknown(irq)) begin
      if (unknown_irq == 0) begin
        $display("xcheck: irq unknown at %t", $realtime);
      end
      unknown_irq++;
    end
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error) $error("xcheck: write to 0x%03h ended with pslverr", address);
  endtask

  task automatic frame_pulse();
    @(negedge clk);
    frame_sync = 1'b1;
    @(negedge clk);
    frame_sync = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    int refused;

    $timeformat(-9, 3, " ns", 0);

    // resets, with the core released after the APB side
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_checked = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    core_checked = 1'b1;
    refused = 0;
    do begin
      apb_access(1'b0, REGISTER_ARRAY_INFO, '0, data, error);
      refused += error;
    end while (error && refused < 100);
    irq_checked = 1'b1;
    $display("xcheck: ARRAY_INFO 0x%08h after %0d refused reads", data, refused);

    // a program of one END word in every tile, and the channels of slot 0
    apb_write(REGISTER_MEM_SELECT, 32'h0002_0000);
    apb_write(REGISTER_MEM_DATA_HIGH, 32'hA000_0000);
    apb_write(REGISTER_MEM_DATA, 32'h0000_0000);
    apb_write(REGISTER_CHANNEL_ENABLE, 32'((64'd1 << CHANNELS_PER_PASS) - 1));
    apb_write(REGISTER_IRQ_ENABLE, 32'd1);

    // frames, with a sample for every channel of slot 0
    for (int frame = 0; frame <= FRAMES; frame++) begin
      frame_pulse();
      repeat (16) @(negedge clk);
      for (int channel = 0; channel < CHANNELS_PER_PASS; channel++) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdest = 8'(channel);
        s_axis_tdata = 32'h3F80_0000 + 32'(channel);
        do @(posedge clk); while (s_axis_tready !== 1'b1);
        @(negedge clk);
      end
      s_axis_tvalid = 1'b0;
      m_axis_tready = frame[0];
      apb_access(1'b0, REGISTER_STATUS, '0, data, error);
      repeat (FRAME_PERIOD - 200) @(negedge clk);
      m_axis_tready = 1'b1;
    end
    repeat (FRAME_PERIOD) @(negedge clk);

    $display("xcheck: %0d outputs, %0d with tlast, unknown in %0d core and %0d APB cycles, irq in %0d", outputs,
             last_outputs, unknown_core, unknown_apb, unknown_irq);
    if (unknown_core != 0 || unknown_apb != 0 || unknown_irq != 0) begin
      $error("xcheck: control outputs were unknown after reset");
    end
    if (outputs != FRAMES * CHANNELS_PER_PASS || last_outputs != FRAMES) begin
      $error("xcheck: expected %0d outputs and %0d with tlast", FRAMES * CHANNELS_PER_PASS, FRAMES);
    end
    $finish;
  end

endmodule
