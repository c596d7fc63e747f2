module memory_enable_counter (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint unsigned reads = 0;
  longint unsigned writes = 0;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        writes++;
      end else begin
        reads++;
      end
    end
  end

  final begin
    $display("ENABLES %m %0d %0d", reads, writes);
  end

endmodule

bind fakeram_256x64 memory_enable_counter u_enable_counter (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 memory_enable_counter u_enable_counter (.clk(clk), .ce_in(ce_in), .we_in(we_in));

module memory_enables_tb;

  localparam int SETUP_WORDS = 1 << 18;
  localparam int SAMPLE_WORDS = 1 << 17;
  localparam int SMALL_WORDS = 1 << 12;
  localparam int MAX_FRAMES = 8;
  localparam longint unsigned CORE_PERIOD_PS = 1111;
  localparam logic [11:0] REGISTER_ARRAY_INFO = 12'h000;
  localparam int READY_ATTEMPTS = 400;
  localparam int DRAIN_CYCLES = 2000;
  localparam longint unsigned WATCHDOG_CYCLES = 400000;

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

  // vector files
  string       case_folder;
  logic [31:0] setup_file [SETUP_WORDS];
  logic [31:0] timing_file [SMALL_WORDS];
  logic [31:0] samples_file [SAMPLE_WORDS];
  logic [31:0] late_file [SMALL_WORDS];
  int          frame_count;
  int          frame_period;
  int          sample_offset;

  longint unsigned cycle = 0;
  longint unsigned pulse_edge [MAX_FRAMES + 1];
  int unsigned     outputs = 0;
  int unsigned     accepted = 0;
  int unsigned     apb_errors = 0;
  int unsigned     problems = 0;

  // clocks
  initial begin
    forever begin
      #(CORE_PERIOD_PS / 2 * 1ps) clk = 1'b1;
      #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #(2300ps);
    forever begin
      #(5ns) pclk = 1'b1;
      #(5ns) pclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axis_tvalid === 1'b1) begin
      outputs++;
    end
    if (cycle == WATCHDOG_CYCLES) begin
      $display("HARNESS ERROR watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // apb master, driven and sampled on the falling edge of pclk
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
    end
    rdata = prdata;
    error = (pslverr !== 1'b0);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  function automatic int records(logic [31:0] first_word, string name, int words, int capacity);
    if ($isunknown(first_word) || int'(first_word) * words + 1 > capacity) begin
      $display("HARNESS ERROR %s/%s has no readable record count", case_folder, name);
      problems++;
      return 0;
    end
    return int'(first_word);
  endfunction

  // one sample on the stream input
  task automatic offer(logic [7:0] channel, logic [31:0] data);
    s_axis_tvalid = 1'b1;
    s_axis_tdest = channel;
    s_axis_tdata = data;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    accepted++;
  endtask

  task automatic send_samples();
    for (int frame = 0; frame < frame_count; frame++) begin
      while (cycle < pulse_edge[frame] + longint'(sample_offset)) begin
        @(negedge clk);
      end
      for (int index = 0; index < int'(samples_file[0]); index++) begin
        if (int'(samples_file[1 + 3 * index]) == frame) begin
          offer(samples_file[2 + 3 * index][7:0], samples_file[3 + 3 * index]);
        end
      end
      for (int index = 0; index < int'(late_file[0]); index++) begin
        if (int'(late_file[1 + 3 * index]) == frame) begin
          offer(late_file[2 + 3 * index][7:0], late_file[3 + 3 * index]);
        end
      end
      if (frame + 1 <= frame_count && cycle >= pulse_edge[frame + 1]) begin
        $display("HARNESS ERROR samples of frame %0d still going at the next frame_sync", frame);
        problems++;
      end
    end
  endtask

  task automatic send_pulses();
    for (int frame = 0; frame <= frame_count; frame++) begin
      while (cycle + 1 < pulse_edge[frame]) begin
        @(negedge clk);
      end
      frame_sync = 1'b1;
      @(negedge clk);
      frame_sync = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    int attempts;
    int setup_count;
    longint unsigned last_outputs;
    longint unsigned quiet_since;

    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("HARNESS ERROR no +case=FOLDER");
      $finish;
    end
    setup_file[0] = '1;
    timing_file[0] = '1;
    samples_file[0] = '1;
    late_file[0] = '1;
    $readmemh({case_folder, "/setup.hex"}, setup_file);
    $readmemh({case_folder, "/timing.hex"}, timing_file);
    $readmemh({case_folder, "/samples.hex"}, samples_file);
    $readmemh({case_folder, "/late.hex"}, late_file);
    setup_count = records(setup_file[0], "setup.hex", 2, SETUP_WORDS);
    void'(records(samples_file[0], "samples.hex", 3, SAMPLE_WORDS));
    void'(records(late_file[0], "late.hex", 3, SMALL_WORDS));
    if (records(timing_file[0], "timing.hex", 4, SMALL_WORDS) != 1) begin
      $display("HARNESS ERROR %s/timing.hex must hold one record", case_folder);
      $finish;
    end
    frame_count = int'(timing_file[1]);
    frame_period = int'(timing_file[2]);
    sample_offset = int'(timing_file[3]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || problems != 0) begin
      $display("HARNESS ERROR cannot run %0d frames", frame_count);
      $finish;
    end

    // resets, then the first access that the core takes
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    attempts = 0;
    do begin
      apb(1'b0, REGISTER_ARRAY_INFO, 32'd0, data, error);
      attempts++;
    end while (error && attempts < READY_ATTEMPTS);
    if (error) begin
      $display("HARNESS ERROR the register file refused %0d accesses", attempts);
      $finish;
    end

    for (int index = 0; index < setup_count; index++) begin
      apb(1'b1, setup_file[1 + 2 * index][11:0], setup_file[2 + 2 * index], data, error);
      if (error) begin
        apb_errors++;
      end
    end

    @(negedge clk);
    for (int frame = 0; frame <= frame_count; frame++) begin
      pulse_edge[frame] = cycle + 16 + longint'(frame) * longint'(frame_period);
    end
    fork
      send_pulses();
      send_samples();
    join

    // the last frame's passes, then quiet
    while (cycle < pulse_edge[frame_count] + longint'(frame_period)) begin
      @(negedge clk);
    end
    last_outputs = outputs;
    quiet_since = cycle;
    while (cycle < quiet_since + DRAIN_CYCLES) begin
      @(negedge clk);
      if (outputs != last_outputs) begin
        last_outputs = outputs;
        quiet_since = cycle;
      end
    end
    $display("HARNESS case %s frames %0d setup %0d apb_errors %0d samples %0d outputs %0d problems %0d cycles %0d",
             case_folder, frame_count, setup_count, apb_errors, accepted, outputs, problems, cycle);
    $finish;
  end

endmodule
