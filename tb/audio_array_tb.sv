module audio_array_tb;
  import audio_pkg::*;

  // sizes
  localparam int CHANNELS_PER_PASS = TILES * LANES;
  localparam int FAIL_MAP_BITS = TILES * MACROS_PER_TILE;
  localparam logic [31:0] ARRAY_INFO_VALUE = 32'((SLOTS << 16) | (TILES << 8) | LANES);

  // register map
  localparam logic [11:0] REGISTER_ARRAY_INFO = 12'h000;
  localparam logic [11:0] REGISTER_STATUS = 12'h004;
  localparam logic [11:0] REGISTER_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REGISTER_DROPPED_PASSES = 12'h00C;
  localparam logic [11:0] REGISTER_CHANNEL_ENABLE = 12'h020;
  localparam logic [11:0] REGISTER_MEM_SELECT = 12'h040;
  localparam logic [11:0] REGISTER_MEM_DATA = 12'h044;
  localparam logic [11:0] REGISTER_MEM_DATA_HIGH = 12'h048;
  localparam logic [11:0] REGISTER_BIST_CONTROL = 12'h050;
  localparam logic [11:0] REGISTER_BIST_FAIL = 12'h054;

  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_FRAME_IN_PROGRESS = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAIL = 3;
  localparam int STATUS_BIST_RUNNING = 4;

  // vector file limits
  localparam int SETUP_WORDS = 1 << 18;
  localparam int SAMPLE_WORDS = 1 << 17;
  localparam int EXPECTED_WORDS = 1 << 18;
  localparam int SMALL_WORDS = 1 << 12;
  localparam int EXPECTED_MAX = EXPECTED_WORDS / 4;
  localparam int EDGE_WORDS = 1 << 14;
  localparam int MAX_FRAMES = 1024;
  localparam int MIN_FRAME_CYCLES = 64;

  // bench timing
  localparam int INITIAL_PRESET_PERIODS = 8;
  localparam int APB_WAIT_LIMIT = 4000;
  localparam int REFUSED_LIMIT = 200;
  localparam longint unsigned QUIET_CYCLES = 3000;
  localparam longint unsigned DRAIN_LIMIT_CYCLES = 30000;
  localparam longint unsigned RESET_SETTLE_CYCLES = 8;
  localparam longint unsigned RESET_RELEASE_CYCLES = 17;
  localparam longint unsigned RESET_SYNCHRONIZER_EDGES = 2;
  localparam longint unsigned CORE_IN_RESET_CYCLES = 32;
  localparam longint unsigned APB_PERIOD_PS = 10000;
  localparam longint unsigned LEVEL_LEAD_MIN_PS = 50;
  localparam int RELEASE_SEARCH_CYCLES = 2000;
  localparam int ABANDON_AFTER_CYCLES = 320;
  localparam int IDLE_BIST_CYCLES = 64;
  localparam int MODE_SETTLE_CYCLES = 20;
  localparam longint unsigned BIST_MODE_READY_CYCLES = 4;
  localparam longint unsigned CORE_RESET_OFFSET = 3000;
  localparam int CORE_RESET_CYCLES = 20;
  localparam longint unsigned APB_RESET_OFFSET = 500;
  localparam int APB_RESET_PERIODS = 5;
  localparam int BACKPRESSURE_CYCLES = 3000;
  localparam int BACKPRESSURE_PASS = SLOTS - 2;
  localparam int STALL_PERCENT_BACKPRESSURE = 30;
  localparam int STREAK_FRAME = 2;
  localparam int STREAK_CYCLES_MIN = 10;
  localparam int STREAK_CYCLES_MAX = 20;
  localparam int MESSAGE_LIMIT = 40;
  localparam int PASS_SPACING_SLACK = 6;
  localparam int DRAIN_BOUND_CYCLES = 300;
  localparam int BIST_FRAME = 3;
  localparam longint unsigned BIST_LEAD_CYCLES = 320;
  localparam int BIST_START_DELAY = 20;
  localparam longint unsigned STATUS_QUIET_CYCLES = 100;
  localparam longint unsigned WINDOW_WRITE_DELAY = 5000;
  localparam int WINDOW_WRITE_PCLK_LIMIT = 50;
  localparam int RELOAD_FRAME = 7;
  localparam longint unsigned FRAME_END_LIMIT = 400;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        frame_sync;
  logic [31:0] s_axis_tdata;
  logic [7:0]  s_axis_tdest;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [7:0]  m_axis_tdest;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_mode;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic        bist_mode;

  audio_array dut (.*);

  // run selection
  string test_name;
  string case_name;
  string cases_root;
  string case_folder;
  real   period_ns;
  bit    pattern_spread;
  int    stall_percent;
  bit    frame_run;
  bit    frame_case;
  bit    verbose;
  int unsigned failures;
  int unsigned messages;
  int unsigned case_failures;
  bit          core_unknown_reported;
  bit          apb_unknown_reported;
  bit          irq_unknown_reported;
  bit          prdata_hold_reported;
  bit          reset_window_reported;
  bit          bist_ready_reported;

  // vector files
  logic [31:0] setup_file [SETUP_WORDS];
  logic [31:0] timing_file [SMALL_WORDS];
  logic [31:0] samples_file [SAMPLE_WORDS];
  logic [31:0] writes_file [SMALL_WORDS];
  logic [31:0] checks_file [SMALL_WORDS];
  logic [31:0] expected_file [EXPECTED_WORDS];
  logic [31:0] status_file [SMALL_WORDS];
  logic [31:0] figures_file [SMALL_WORDS];
  logic [31:0] late_file [SMALL_WORDS];
  logic [31:0] lengths_file [SMALL_WORDS];
  logic [31:0] edges_file [EDGE_WORDS];
  logic [31:0] events_file [SMALL_WORDS];
  int setup_count;
  int timing_count;
  int sample_count;
  int write_count;
  int check_count;
  int expected_file_count;
  int status_count;
  int figure_count;
  int late_count;
  int length_count;
  int edge_count;
  int event_count;

  // frame schedule
  int frame_count;
  int frame_period;
  int sample_offset;
  int pass_cycles;
  longint unsigned pulse_edge [MAX_FRAMES + 2];
  bit frames_started;
  bit event_frame [MAX_FRAMES + 2];

  // scoreboard list
  int          expected_count;
  int          expected_frame [EXPECTED_MAX];
  logic [7:0]  expected_channel [EXPECTED_MAX];
  logic [31:0] expected_data [EXPECTED_MAX];
  bit          expected_data_known [EXPECTED_MAX];
  logic        expected_last [EXPECTED_MAX];
  bit          expected_free [EXPECTED_MAX];
  int          frame_first_index [MAX_FRAMES + 2];
  int          expected_index;
  int          output_mismatches;
  int          output_extras;
  int          outputs_skipped;
  int          pass_frame;
  int          pass_slot;
  bit          pass_from_first_lane;
  longint unsigned pass_first_edge;
  int          spacing_count;
  longint unsigned spacing_min;
  longint unsigned spacing_max;
  longint unsigned skip_outputs_before_edge;
  longint unsigned last_output_edge;

  // outputs of frames in which bist_mode rose
  int          free_outputs;
  int          free_differing;
  int          free_first_channel;
  int          free_last_channel;
  longint unsigned first_output_min;
  longint unsigned first_output_max;

  // clock domain bookkeeping
  longint unsigned cycle;
  longint unsigned watchdog_cycles;
  longint unsigned pclk_cycle;
  bit              core_in_reset;
  longint unsigned reset_fall_edge;
  longint unsigned reset_rise_edge;
  longint unsigned traffic_reset_rise_edge;
  bit              core_reset_released;
  bit              apb_reset_released;
  longint unsigned both_released_pclk;

  // register and memory shadow
  logic [31:0] select_shadow;
  logic [31:0] staging_shadow [TILES];
  logic [63:0] written_words [int unsigned];
  logic [31:0] channel_enable_shadow [8];
  logic [31:0] irq_enable_shadow;

  // sink state
  int  backpressure_remaining;
  bit  backpressure_used;
  int  streak_remaining;

  // overrun observation
  longint unsigned overrun_ready_edge [MAX_FRAMES + 2];

  // scenario completion
  bit samples_done;
  bit writes_done;
  bit action_done;
  int samples_accepted;
  int late_accepted;
  int edges_accepted;

  function automatic void note_failure(string message);
    failures++;
    messages++;
    if (messages <= MESSAGE_LIMIT) begin
      $display("ERROR [cycle %0d, %t] %s", cycle, $realtime, message);
    end else if (messages == MESSAGE_LIMIT + 1) begin
      $display("ERROR further messages suppressed");
    end
  endfunction

  // a check that fails in every cycle is reported once
  function automatic void note_repeated_failure(inout bit reported, input string message);
    if (!reported) begin
      note_failure({message, " (reported once)"});
      reported = 1'b1;
    end else begin
      failures++;
    end
  endfunction

  final begin
    if (failures != 0) begin
      $error("%s: %0d checks failed", test_name, failures);
    end
  end

  function automatic void report_outputs();
    $display("%s: %0d of %0d outputs compared, %0d mismatched, %0d extra, %0d skipped, %0d samples accepted",
             case_name, expected_index, expected_count, output_mismatches, output_extras, outputs_skipped,
             samples_accepted);
  endfunction

  task automatic finish_run();
    report_outputs();
    if (spacing_count > 0) begin
      $display("%s: %0d pass spacings of %0d to %0d cycles, passes of %0d cycles", test_name, spacing_count,
               spacing_min, spacing_max, pass_cycles);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks, whose half periods come from a plusarg
  // verilator lint_off ZERODLY
  task automatic run_core_clock();
    longint unsigned period_ps;
    longint unsigned high_ps;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    fork
      check_core_period();
    join_none
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  endtask
  // verilator lint_on ZERODLY

  // the bench sets no time unit, so a coarse default precision would round the period
  task automatic check_core_period();
    realtime first;
    realtime second;
    @(posedge clk);
    first = $realtime;
    @(posedge clk);
    second = $realtime;
    if ((second - first) < 0.99 * period_ns * 1ns || (second - first) > 1.01 * period_ns * 1ns) begin
      note_failure($sformatf("core clock period is %t instead of %.3f ns, the time precision must be 1 ps or finer",
                             second - first, period_ns));
    end
  endtask

  task automatic run_apb_clock();
    #(2300ps);
    forever begin
      #(5ns) pclk = 1'b1;
      #(5ns) pclk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      note_failure($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  longint unsigned pclk_rise_ps;

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    pclk_rise_ps = longint'($realtime * 1000.0 + 0.5);
  end

  // scheduling, called at a negedge
  task automatic wait_for_edge(longint unsigned edge_number);
    while (cycle < edge_number) begin
      @(negedge clk);
    end
  endtask

  task automatic drive_before_edge(longint unsigned edge_number, string what);
    while (cycle + 1 < edge_number) begin
      @(negedge clk);
    end
    if (cycle + 1 != edge_number) begin
      note_failure($sformatf("%s scheduled for cycle %0d started late, at cycle %0d", what, edge_number, cycle + 1));
    end
  endtask

  // vector loading, where an absent file leaves the first word at all ones
  function automatic int record_count(string name, logic [31:0] first_word, int record_words, int capacity,
                                      bit present, bit required);
    if (!present) begin
      if (required) begin
        note_failure($sformatf("%s/%s is missing", case_folder, name));
      end
      return 0;
    end
    if ($isunknown(first_word)) begin
      note_failure($sformatf("%s/%s has no record count", case_folder, name));
      return 0;
    end
    if (first_word > 32'(capacity) || int'(first_word) * record_words + 1 > capacity) begin
      note_failure($sformatf("%s/%s holds %0d records, more than the bench takes", case_folder, name, first_word));
      return 0;
    end
    return int'(first_word);
  endfunction

  task automatic load_case();
    string path;
    bit present;
    bit needs_frames;

    needs_frames = frame_case;

    path = {case_folder, "/setup.hex"};
    setup_file[0] = '1;
    $readmemh(path, setup_file);
    present = (setup_file[0] !== '1);
    setup_count = record_count("setup.hex", setup_file[0], 2, SETUP_WORDS, present, needs_frames);

    path = {case_folder, "/timing.hex"};
    timing_file[0] = '1;
    $readmemh(path, timing_file);
    present = (timing_file[0] !== '1);
    timing_count = record_count("timing.hex", timing_file[0], 4, SMALL_WORDS, present, needs_frames);

    path = {case_folder, "/samples.hex"};
    samples_file[0] = '1;
    $readmemh(path, samples_file);
    present = (samples_file[0] !== '1);
    sample_count = record_count("samples.hex", samples_file[0], 3, SAMPLE_WORDS, present, 1'b0);

    path = {case_folder, "/writes.hex"};
    writes_file[0] = '1;
    $readmemh(path, writes_file);
    present = (writes_file[0] !== '1);
    write_count = record_count("writes.hex", writes_file[0], 4, SMALL_WORDS, present, test_name == "enables");

    path = {case_folder, "/checks.hex"};
    checks_file[0] = '1;
    $readmemh(path, checks_file);
    present = (checks_file[0] !== '1);
    check_count = record_count("checks.hex", checks_file[0], 5, SMALL_WORDS, present, test_name == "overrun");

    path = {case_folder, "/expected.hex"};
    expected_file[0] = '1;
    $readmemh(path, expected_file);
    present = (expected_file[0] !== '1);
    expected_file_count = record_count("expected.hex", expected_file[0], 4, EXPECTED_WORDS, present,
                                       needs_frames && test_name != "idle");

    path = {case_folder, "/status.hex"};
    status_file[0] = '1;
    $readmemh(path, status_file);
    present = (status_file[0] !== '1);
    status_count = record_count("status.hex", status_file[0], 3, SMALL_WORDS, present, test_name == "overrun");

    path = {case_folder, "/figures.hex"};
    figures_file[0] = '1;
    $readmemh(path, figures_file);
    present = (figures_file[0] !== '1);
    figure_count = record_count("figures.hex", figures_file[0], 1, SMALL_WORDS, present, test_name == "workload");

    path = {case_folder, "/late.hex"};
    late_file[0] = '1;
    $readmemh(path, late_file);
    present = (late_file[0] !== '1);
    late_count = record_count("late.hex", late_file[0], 3, SMALL_WORDS, present, test_name == "workload");

    path = {case_folder, "/lengths.hex"};
    lengths_file[0] = '1;
    $readmemh(path, lengths_file);
    present = (lengths_file[0] !== '1);
    length_count = record_count("lengths.hex", lengths_file[0], 1, SMALL_WORDS, present, test_name == "enables");

    path = {case_folder, "/edges.hex"};
    edges_file[0] = '1;
    $readmemh(path, edges_file);
    present = (edges_file[0] !== '1);
    edge_count = record_count("edges.hex", edges_file[0], 4, EDGE_WORDS, present, test_name == "enables");

    path = {case_folder, "/events.hex"};
    events_file[0] = '1;
    $readmemh(path, events_file);
    present = (events_file[0] !== '1);
    event_count = record_count("events.hex", events_file[0], 3, SMALL_WORDS, present, case_name == "bist_offsets");

    frame_count = 0;
    frame_period = FRAME_CYCLES;
    sample_offset = 0;
    pass_cycles = 0;
    if (timing_count >= 1) begin
      frame_count = int'(timing_file[1]);
      frame_period = int'(timing_file[2]);
      sample_offset = int'(timing_file[3]);
      pass_cycles = int'(timing_file[4]);
    end
    if (frame_case && (frame_count < 1 || frame_count > MAX_FRAMES || frame_period < 100)) begin
      note_failure($sformatf("timing.hex gives %0d frames of %0d cycles, which the bench cannot run",
                             frame_count, frame_period));
      frame_count = 0;
    end
    if (test_name == "workload" && late_count == 0) begin
      note_failure("workload case has no late sample");
    end
    if (length_count != 0 && length_count != frame_count) begin
      note_failure($sformatf("lengths.hex gives %0d frame lengths for %0d frames", length_count, frame_count));
      frame_count = 0;
    end
    for (int index = 0; index < length_count; index++) begin
      if (lengths_file[1 + index] < MIN_FRAME_CYCLES) begin
        note_failure($sformatf("lengths.hex gives frame %0d %0d cycles, fewer than the bench takes", index,
                               lengths_file[1 + index]));
        frame_count = 0;
      end
    end
    for (int index = 0; index < edge_count; index++) begin
      if (int'(edges_file[1 + 4 * index]) > frame_count
          || (index > 0 && {edges_file[1 + 4 * index], edges_file[2 + 4 * index]}
                           <= {edges_file[4 * index - 3], edges_file[4 * index - 2]})) begin
        note_failure($sformatf("edges.hex record %0d (frame %0d, cycle %0d) is out of order or after the last frame",
                               index, edges_file[1 + 4 * index], edges_file[2 + 4 * index]));
      end
    end
    for (int frame = 0; frame < MAX_FRAMES + 2; frame++) begin
      event_frame[frame] = 1'b0;
    end
    for (int index = 0; index < event_count; index++) begin
      if (events_file[1 + 3 * index] < 1 || int'(events_file[1 + 3 * index]) >= frame_count
          || (index > 0 && events_file[1 + 3 * index] <= events_file[3 * index - 2])
          || longint'(events_file[2 + 3 * index]) + longint'(events_file[3 + 3 * index])
             >= frame_length(int'(events_file[1 + 3 * index]))) begin
        note_failure($sformatf("events.hex record %0d (frame %0d) is out of order or does not fit its frame", index,
                               events_file[1 + 3 * index]));
        event_count = 0;
      end else begin
        event_frame[events_file[1 + 3 * index]] = 1'b1;
      end
    end
    $display("%s: %0d setup writes, %0d samples, %0d timed writes, %0d timed reads, %0d expected outputs, %0d status reads, %0d late samples",
             case_name, setup_count, sample_count, write_count, check_count, expected_file_count, status_count,
             late_count);
    if (edge_count > 0 || length_count > 0) begin
      $display("%s: %0d samples on given edges, %0d frame lengths, %0d cycles of frames", case_name, edge_count,
               length_count, schedule_cycles());
    end
    $display("%s: %0d frames of %0d cycles, samples from cycle %0d of each frame", case_name, frame_count,
             frame_period, sample_offset);
  endtask

  function automatic longint unsigned frame_length(int frame);
    return (frame < length_count) ? longint'(lengths_file[1 + frame]) : longint'(frame_period);
  endfunction

  function automatic longint unsigned schedule_cycles();
    longint unsigned total;
    total = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      total += frame_length(frame);
    end
    return total;
  endfunction

  task automatic build_expected_list();
    int first_frame;
    expected_count = 0;
    first_frame = (case_name == "core_reset") ? 3 : 0;
    for (int frame = 0; frame < MAX_FRAMES + 2; frame++) begin
      frame_first_index[frame] = -1;
    end
    if (!pattern_spread) begin
      for (int index = 0; index < expected_file_count && index < EXPECTED_MAX; index++) begin
        expected_frame[index] = int'(expected_file[1 + 4 * index]);
        expected_channel[index] = expected_file[2 + 4 * index][7:0];
        expected_data[index] = expected_file[3 + 4 * index];
        expected_last[index] = expected_file[4 + 4 * index][0];
        expected_data_known[index] = 1'b1;
        expected_free[index] = 1'b0;
        if (expected_frame[index] < first_frame || expected_frame[index] > frame_count) begin
          note_failure($sformatf("expected.hex record %0d is for frame %0d, outside frames %0d to %0d",
                                 index, expected_frame[index], first_frame, frame_count));
        end
        if (index > 0 && expected_frame[index] < expected_frame[index - 1]) begin
          note_failure($sformatf("expected.hex record %0d goes back to frame %0d", index, expected_frame[index]));
        end
        expected_count++;
      end
    end else begin
      // every other channel, with data only where the case has it
      for (int frame = 1; frame <= frame_count; frame++) begin
        for (int channel = 0; channel < 256; channel += 2) begin
          expected_frame[expected_count] = frame;
          expected_channel[expected_count] = 8'(channel);
          expected_data[expected_count] = 'x;
          expected_data_known[expected_count] = 1'b0;
          expected_last[expected_count] = (channel == 254);
          expected_free[expected_count] = 1'b0;
          for (int index = 0; index < expected_file_count; index++) begin
            if (int'(expected_file[1 + 4 * index]) == frame && int'(expected_file[2 + 4 * index]) == channel) begin
              expected_data[expected_count] = expected_file[3 + 4 * index];
              expected_data_known[expected_count] = 1'b1;
            end
          end
          expected_count++;
        end
      end
    end
    if (expected_count > 0 && !expected_last[expected_count - 1]) begin
      note_failure("expected.hex does not end on an output with tlast");
    end
    for (int index = expected_count - 1; index >= 0; index--) begin
      if (expected_frame[index] >= 0 && expected_frame[index] <= MAX_FRAMES) begin
        frame_first_index[expected_frame[index]] = index;
        expected_free[index] = event_frame[expected_frame[index]];
      end
    end
  endtask

  // register and memory shadow
  function automatic int unsigned word_key(int tile, int memory, int lane, int address);
    return 32'((tile << 12) | (memory << 10) | (lane << 8) | address);
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    int memory;
    int first_tile;
    int last_tile;
    int first_lane;
    int last_lane;
    memory = 32'(select_shadow[9:8]);
    first_tile = select_shadow[17] ? 0 : 32'(select_shadow[14:12]);
    last_tile = select_shadow[17] ? TILES - 1 : 32'(select_shadow[14:12]);
    first_lane = select_shadow[16] ? 0 : 32'(select_shadow[11:10]);
    last_lane = select_shadow[16] ? LANES - 1 : 32'(select_shadow[11:10]);
    if (memory == 32'(MEMORY_MICROCODE)) begin
      first_lane = 0;
      last_lane = 0;
    end
    case (address)
      REGISTER_MEM_SELECT: select_shadow = data;
      REGISTER_MEM_DATA_HIGH: begin
        for (int tile = 0; tile < TILES; tile++) begin
          staging_shadow[tile] = data;
        end
      end
      REGISTER_MEM_DATA: begin
        if (memory <= 32'(MEMORY_STATE)) begin
          for (int tile = first_tile; tile <= last_tile; tile++) begin
            for (int lane = first_lane; lane <= last_lane; lane++) begin
              written_words[word_key(tile, memory, lane, 32'(select_shadow[7:0]))] =
                (memory == 32'(MEMORY_STATE)) ? {32'd0, data} : {staging_shadow[tile], data};
            end
          end
        end
        select_shadow[7:0] = select_shadow[7:0] + 8'd1;
      end
      REGISTER_IRQ_ENABLE: irq_enable_shadow = data;
      default: begin
        if (address >= REGISTER_CHANNEL_ENABLE && address <= REGISTER_CHANNEL_ENABLE + 12'h01C) begin
          channel_enable_shadow[address[4:2]] = data;
        end
      end
    endcase
  endfunction

  function automatic void shadow_core_reset();
    select_shadow = '0;
    irq_enable_shadow = '0;
    for (int index = 0; index < 8; index++) begin
      channel_enable_shadow[index] = '0;
    end
  endfunction

  // apb master
  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_t;

  semaphore    apb_lock = new(1);
  apb_phase_t  apb_phase;
  bit          apb_request_pending;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  bit          apb_response_valid;
  logic [31:0] apb_response_rdata;
  bit          apb_response_slverr;
  bit          apb_response_aborted;
  int          apb_wait_cycles;
  int          presetn_low_periods;
  bit          access_at_preset_release;

  always @(negedge pclk) begin
    if (presetn_low_periods > 0) begin
      presetn <= 1'b0;
      presetn_low_periods = presetn_low_periods - 1;
      psel <= 1'b0;
      penable <= 1'b0;
      if (apb_phase != APB_IDLE) begin
        apb_phase = APB_IDLE;
        apb_response_rdata = '0;
        apb_response_slverr = 1'b0;
        apb_response_aborted = 1'b1;
        apb_response_valid = 1'b1;
      end
    end else begin
      if (presetn !== 1'b1) begin
        access_at_preset_release = apb_request_pending;
      end
      presetn <= 1'b1;
      case (apb_phase)
        APB_IDLE: begin
          if (apb_request_pending) begin
            psel <= 1'b1;
            penable <= 1'b0;
            pwrite <= apb_request_write;
            paddr <= apb_request_address;
            pwdata <= apb_request_write ? apb_request_wdata : 32'd0;
            apb_request_pending = 1'b0;
            apb_phase = APB_SETUP;
          end else begin
            psel <= 1'b0;
            penable <= 1'b0;
          end
        end
        APB_SETUP: begin
          penable <= 1'b1;
          apb_wait_cycles = 0;
          apb_phase = APB_ACCESS;
        end
        default: begin
        end
      endcase
    end
  end

  always @(posedge pclk) begin
    if (apb_phase == APB_ACCESS) begin
      assert (!$isunknown(pready))
      else note_failure($sformatf("pready unknown in the access phase to 0x%03h", paddr));
      if (pready === 1'b1) begin
        assert (!$isunknown(pslverr))
        else note_failure($sformatf("pslverr unknown at the end of an access to 0x%03h", paddr));
        assert (pwrite || pslverr === 1'b1 || !$isunknown(prdata))
        else note_failure($sformatf("prdata unknown at the end of a read of 0x%03h", paddr));
        apb_response_rdata = prdata;
        apb_response_slverr = (pslverr === 1'b1);
        apb_response_aborted = 1'b0;
        apb_phase = APB_IDLE;
        apb_response_valid = 1'b1;
      end else begin
        apb_wait_cycles++;
        if (apb_wait_cycles == APB_WAIT_LIMIT) begin
          note_failure($sformatf("APB access to 0x%03h still waiting after %0d pclk cycles", paddr, APB_WAIT_LIMIT));
          finish_run();
        end
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    apb_lock.get();
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_response_valid = 1'b0;
    apb_request_pending = 1'b1;
    wait (apb_response_valid);
    apb_response_valid = 1'b0;
    rdata = apb_response_rdata;
    slverr = apb_response_slverr;
    aborted = apb_response_aborted;
    if (!slverr && !aborted) begin
      if (write) begin
        shadow_write(address, wdata);
      end else if (address == REGISTER_MEM_DATA) begin
        select_shadow[7:0] = select_shadow[7:0] + 8'd1;
      end
    end
    apb_lock.put();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_transfer(1'b1, address, data, rdata, slverr, aborted);
    if (slverr || aborted) begin
      note_failure($sformatf("write of 0x%08h to 0x%03h ended with %s", data, address,
                             aborted ? "an abort" : "pslverr"));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_transfer(1'b0, address, 32'd0, data, slverr, aborted);
    if (slverr || aborted) begin
      note_failure($sformatf("read of 0x%03h ended with %s", address, aborted ? "an abort" : "pslverr"));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                           input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      note_failure($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data,
                             address, value, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input string what);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_transfer(write, address, data, rdata, slverr, aborted);
    if (!slverr) begin
      note_failure($sformatf("%s: %s of 0x%03h ended without pslverr", what, write ? "write" : "read", address));
    end
  endtask

  // repeats one access until the design stops refusing it
  task automatic apb_retry(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output int refused);
    bit slverr;
    bit aborted;
    refused = 0;
    forever begin
      apb_transfer(write, address, wdata, rdata, slverr, aborted);
      if (!slverr && !aborted) begin
        break;
      end
      refused++;
      if (refused == REFUSED_LIMIT) begin
        note_failure($sformatf("access to 0x%03h still refused after %0d attempts", address, refused));
        break;
      end
    end
  endtask

  // apb output checks
  always @(posedge pclk) begin
    if (apb_reset_released) begin
      assert (!$isunknown({prdata, pready, pslverr}))
      else note_repeated_failure(apb_unknown_reported,
                                 $sformatf("APB outputs unknown: prdata %h pready %b pslverr %b", prdata, pready, pslverr));
    end
    if (core_reset_released && apb_reset_released && pclk_cycle >= both_released_pclk + 4) begin
      assert (!$isunknown(irq))
      else note_repeated_failure(irq_unknown_reported, "irq unknown");
    end
  end

  // prdata changes only where pready ends an access
  logic [31:0] previous_prdata;
  int          preset_high_periods = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      preset_high_periods = 0;
    end else if (preset_high_periods < 4) begin
      preset_high_periods++;
    end
    if (preset_high_periods >= 4 && pready !== 1'b1) begin
      assert (prdata === previous_prdata)
      else note_repeated_failure(prdata_hold_reported,
                                 $sformatf("prdata changed from 0x%08h to 0x%08h without pready", previous_prdata,
                                           prdata));
    end
    previous_prdata = prdata;
  end

  // core output checks
  longint unsigned bist_mode_rise_edge = 0;

  always @(posedge bist_mode) begin
    bist_mode_rise_edge = cycle + 1;
  end

  always @(posedge clk) begin
    longint unsigned this_edge;
    bit reset_window;
    this_edge = cycle + 1;
    if (rst_n === 1'b0) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_fall_edge = this_edge;
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      reset_rise_edge = this_edge;
      if (frames_started) begin
        traffic_reset_rise_edge = this_edge;
      end
    end
    reset_window = core_in_reset ? (this_edge >= reset_fall_edge + RESET_SETTLE_CYCLES)
                                 : (reset_rise_edge != 0 && this_edge <= reset_rise_edge + RESET_RELEASE_CYCLES);
    if (reset_window) begin
      assert (s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0)
      else note_repeated_failure(reset_window_reported,
                                 $sformatf("core reset: s_axis_tready %b m_axis_tvalid %b, expected both low",
                                           s_axis_tready, m_axis_tvalid));
    end
    if (core_reset_released) begin
      assert (!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tdest, m_axis_tlast, scan_out}))
      else note_repeated_failure(core_unknown_reported,
                                 $sformatf("core outputs unknown: s_axis_tready %b m_axis_tvalid %b tdata %h tdest %h tlast %b scan_out %h",
                                           s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tdest, m_axis_tlast, scan_out));
      if (bist_mode === 1'b1 && !reset_window && this_edge > bist_mode_rise_edge + BIST_MODE_READY_CYCLES) begin
        assert (s_axis_tready === 1'b0)
        else note_repeated_failure(bist_ready_reported, "s_axis_tready high in bist_mode");
      end
    end
  end

  // axi stability under backpressure
  logic        previous_m_stalled;
  logic [31:0] previous_m_tdata;
  logic [7:0]  previous_m_tdest;
  logic        previous_m_tlast;
  logic        previous_s_stalled;
  logic [31:0] previous_s_tdata;
  logic [7:0]  previous_s_tdest;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && core_reset_released) begin
      if (previous_m_stalled) begin
        assert (m_axis_tvalid === 1'b1 && m_axis_tdata === previous_m_tdata && m_axis_tdest === previous_m_tdest
                && m_axis_tlast === previous_m_tlast)
        else note_failure($sformatf("m_axis changed while stalled: tvalid %b tdata %h tdest %h tlast %b, held tdata %h tdest %h tlast %b",
                                    m_axis_tvalid, m_axis_tdata, m_axis_tdest, m_axis_tlast, previous_m_tdata,
                                    previous_m_tdest, previous_m_tlast));
      end
      if (previous_s_stalled) begin
        assert (s_axis_tvalid === 1'b1 && s_axis_tdata === previous_s_tdata && s_axis_tdest === previous_s_tdest)
        else note_failure("s_axis changed by the bench while stalled");
      end
      previous_m_stalled = (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
      previous_s_stalled = (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1);
    end else begin
      previous_m_stalled = 1'b0;
      previous_s_stalled = 1'b0;
    end
    previous_m_tdata = m_axis_tdata;
    previous_m_tdest = m_axis_tdest;
    previous_m_tlast = m_axis_tlast;
    previous_s_tdata = s_axis_tdata;
    previous_s_tdest = s_axis_tdest;
  end

  // scoreboard
  function automatic int frame_of_edge(longint unsigned edge_number);
    int frame;
    frame = -1;
    for (int index = 0; index <= frame_count; index++) begin
      if (frames_started && pulse_edge[index] < edge_number) begin
        frame = index;
      end
    end
    return frame;
  endfunction

  function automatic bit in_event_frame(longint unsigned edge_number);
    int frame;
    if (event_count == 0 || !frames_started) begin
      return 1'b0;
    end
    frame = frame_of_edge(edge_number);
    return frame >= 0 && event_frame[frame];
  endfunction

  // A free output is held against the model's value for its channel, so that the log shows which offsets cut a
  // pass short. None of this is a check.
  function automatic void note_free_output(int frame, logic [7:0] channel, logic [31:0] data);
    int index;
    free_outputs++;
    if (free_first_channel < 0) begin
      free_first_channel = int'(channel);
    end
    free_last_channel = int'(channel);
    index = frame_first_index[frame];
    while (index >= 0 && index < expected_count && expected_frame[index] == frame
           && expected_channel[index] != channel) begin
      index++;
    end
    if (index < 0 || index >= expected_count || expected_frame[index] != frame || expected_data[index] !== data) begin
      free_differing++;
    end
  endfunction

  function automatic void check_output(longint unsigned edge_number, logic [7:0] channel, logic [31:0] data,
                                       logic last);
    int index;
    int frame;
    last_output_edge = edge_number;
    if (!frames_started) begin
      note_failure($sformatf("output before the first frame: channel %0d data 0x%08h", channel, data));
      output_extras++;
      return;
    end
    if (edge_number < skip_outputs_before_edge) begin
      outputs_skipped++;
      if (traffic_reset_rise_edge != 0 && edge_number > traffic_reset_rise_edge) begin
        note_failure($sformatf("output after the core reset and before frame 3: channel %0d data 0x%08h",
                               channel, data));
      end
      return;
    end
    if (in_event_frame(edge_number)) begin
      note_free_output(frame_of_edge(edge_number), channel, data);
      return;
    end
    frame = frame_of_edge(edge_number);
    while (expected_index < expected_count && expected_free[expected_index] && expected_frame[expected_index] < frame) begin
      expected_index++;
    end
    if (expected_index >= expected_count) begin
      output_extras++;
      note_failure($sformatf("extra output in frame %0d: channel %0d data 0x%08h last %b",
                             frame_of_edge(edge_number), channel, data, last));
      return;
    end
    index = expected_index;
    expected_index++;
    if (verbose) begin
      $display("OUTPUT cycle %0d frame %0d channel %0d data %08h last %b", edge_number, frame_of_edge(edge_number),
               channel, data, last);
    end
    if (channel !== expected_channel[index] || last !== expected_last[index]
        || (expected_data_known[index] && data !== expected_data[index])) begin
      output_mismatches++;
      note_failure($sformatf("output %0d (frame %0d): expected channel %0d data 0x%08h last %b, seen channel %0d data 0x%08h last %b",
                             index, expected_frame[index], expected_channel[index], expected_data[index],
                             expected_last[index], channel, data, last));
    end
    if (edge_number <= pulse_edge[expected_frame[index]]) begin
      note_failure($sformatf("output %0d of frame %0d seen before its frame_sync", index, expected_frame[index]));
    end
    if (index == frame_first_index[expected_frame[index]] && edge_number > pulse_edge[expected_frame[index]]) begin
      if (edge_number - pulse_edge[expected_frame[index]] < first_output_min) begin
        first_output_min = edge_number - pulse_edge[expected_frame[index]];
      end
      if (edge_number - pulse_edge[expected_frame[index]] > first_output_max) begin
        first_output_max = edge_number - pulse_edge[expected_frame[index]];
      end
    end
    pass_spacing(edge_number, expected_frame[index], int'(channel) / CHANNELS_PER_PASS,
                 int'(channel) % CHANNELS_PER_PASS == 0);
  endfunction

  // pass spacing, from first outputs at lane 0 of tile 0 with the sink never stalled
  // No pass is shorter than its program. Only a long pass must follow the previous one at once, because a
  // short one can wait for the router to take the outputs of the pass two before.
  function automatic void pass_spacing(longint unsigned edge_number, int frame, int slot, bit first_lane);
    longint unsigned spacing;
    if (frame == pass_frame && slot == pass_slot) begin
      return;
    end
    if (stall_percent == 0 && frame == pass_frame && pass_from_first_lane && first_lane && pass_cycles > 0) begin
      spacing = edge_number - pass_first_edge;
      spacing_count++;
      if (spacing < spacing_min) spacing_min = spacing;
      if (spacing > spacing_max) spacing_max = spacing;
      if (spacing + longint'(PASS_SPACING_SLACK) < longint'(pass_cycles)
          || (pass_cycles >= DRAIN_BOUND_CYCLES && spacing > longint'(pass_cycles))) begin
        note_failure($sformatf("passes of slots %0d and %0d in frame %0d are %0d cycles apart, expected %0d to %0d",
                               pass_slot, slot, frame, spacing, pass_cycles - PASS_SPACING_SLACK, pass_cycles));
      end
    end
    pass_frame = frame;
    pass_slot = slot;
    pass_from_first_lane = first_lane;
    pass_first_edge = edge_number;
  endfunction

  always @(posedge clk) begin
    if (core_reset_released && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      check_output(cycle + 1, m_axis_tdest, m_axis_tdata, m_axis_tlast);
    end
  end

  // Channel positions 256 to 263 (slot 10, lane positions 16 to 23) never run, because the scheduler loads
  // its processing set from the 256 channel bits and the lookups take those bits unguarded. One that ran
  // would follow channel 255 in the same frame as channel 0 to 7, so the channels of a frame must rise.
  logic [7:0] frame_previous_channel;
  bit         frame_output_open = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || !core_reset_released) begin
      frame_output_open = 1'b0;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && !in_event_frame(cycle + 1)) begin
      positions_256_to_263_never_processed: assert (!frame_output_open || m_axis_tdest > frame_previous_channel)
      else note_failure($sformatf("channel %0d sent after channel %0d in one frame, as position 256 + %0d of slot 10 would be",
                                  m_axis_tdest, frame_previous_channel, m_axis_tdest));
      frame_previous_channel = m_axis_tdest;
      frame_output_open = (m_axis_tlast !== 1'b1);
    end
  end

  // sink
  always @(negedge clk) begin
    if (backpressure_remaining > 0) begin
      m_axis_tready <= 1'b0;
      backpressure_remaining--;
    end else if (test_name == "backpressure" && !backpressure_used && frames_started && m_axis_tvalid === 1'b1
                 && m_axis_tdest / 8'(CHANNELS_PER_PASS) == 8'(BACKPRESSURE_PASS)
                 && cycle + 1 > pulse_edge[1] && cycle + 1 <= pulse_edge[2]) begin
      backpressure_used = 1'b1;
      backpressure_remaining = BACKPRESSURE_CYCLES - 1;
      m_axis_tready <= 1'b0;
      $display("%s: m_axis_tready held low from cycle %0d for %0d cycles", test_name, cycle + 1,
               BACKPRESSURE_CYCLES);
    end else if (test_name == "backpressure" && frames_started && cycle + 1 > pulse_edge[STREAK_FRAME]) begin
      // Low streaks of about one response spacing, each ended by a single ready cycle, let that cycle meet a
      // response while the output register is full and one sample waits. Random stalls almost never do.
      if (streak_remaining > 0) begin
        m_axis_tready <= 1'b0;
        streak_remaining--;
      end else begin
        m_axis_tready <= 1'b1;
        streak_remaining = $urandom_range(STREAK_CYCLES_MAX, STREAK_CYCLES_MIN);
      end
    end else if (stall_percent > 0) begin
      m_axis_tready <= ($urandom_range(99) >= stall_percent);
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // overrun hold of s_axis_tready
  always @(posedge clk) begin
    if (test_name == "overrun" && frames_started) begin
      for (int frame = 2; frame <= frame_count; frame++) begin
        if (cycle + 1 == pulse_edge[frame] + 4) begin
          assert (s_axis_tready === 1'b0)
          else note_failure($sformatf("s_axis_tready high 4 cycles after the overrunning frame_sync %0d", frame));
        end
        if (cycle + 1 > pulse_edge[frame] + 4 && overrun_ready_edge[frame] == 0 && s_axis_tready === 1'b1) begin
          overrun_ready_edge[frame] = cycle + 1;
          $display("%s: s_axis_tready low for %0d cycles after frame_sync %0d", test_name,
                   cycle + 1 - pulse_edge[frame], frame);
        end
      end
    end
  end

  // source
  task automatic offer_sample(input logic [7:0] channel, input logic [31:0] data, input bit last,
                              output longint unsigned accepted_edge);
    s_axis_tvalid = 1'b1;
    s_axis_tdest = channel;
    s_axis_tdata = data;
    s_axis_tlast = last;
    forever begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        accepted_edge = cycle + 1;
        samples_accepted++;
        @(negedge clk);
        break;
      end
      @(negedge clk);
      if (rst_n === 1'b0) begin
        s_axis_tvalid = 1'b0;
        while (rst_n !== 1'b1) begin
          @(negedge clk);
        end
        s_axis_tvalid = 1'b1;
      end
    end
  endtask

  // a sample that must be taken on its own edge, never a later one
  task automatic place_sample(input int index);
    int frame;
    longint unsigned edge_number;
    frame = int'(edges_file[1 + 4 * index]);
    edge_number = pulse_edge[frame] + longint'(edges_file[2 + 4 * index]);
    drive_before_edge(edge_number, $sformatf("edges.hex record %0d", index));
    s_axis_tvalid = 1'b1;
    s_axis_tdest = edges_file[3 + 4 * index][7:0];
    s_axis_tdata = edges_file[4 + 4 * index];
    s_axis_tlast = 1'b0;
    @(posedge clk);
    if (s_axis_tready === 1'b1) begin
      samples_accepted++;
      edges_accepted++;
    end else begin
      note_failure($sformatf("s_axis_tready low on cycle %0d of frame %0d, where edges.hex record %0d places channel %0d",
                             edges_file[2 + 4 * index], frame, index, edges_file[3 + 4 * index]));
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_samples();
    longint unsigned accepted_edge;
    longint unsigned first_edge;
    int last_index;
    int edge_index;
    edge_index = 0;
    for (int frame = 0; frame <= frame_count; frame++) begin
      while (edge_index < edge_count && int'(edges_file[1 + 4 * edge_index]) == frame
             && int'(edges_file[2 + 4 * edge_index]) < sample_offset) begin
        place_sample(edge_index);
        edge_index++;
      end
      drive_before_edge(pulse_edge[frame] + longint'(sample_offset), $sformatf("samples of frame %0d", frame));
      last_index = -1;
      for (int index = 0; index < sample_count; index++) begin
        if (int'(samples_file[1 + 3 * index]) == frame) begin
          last_index = index;
        end
      end
      first_edge = 0;
      for (int index = 0; index <= last_index; index++) begin
        if (int'(samples_file[1 + 3 * index]) == frame) begin
          offer_sample(samples_file[2 + 3 * index][7:0], samples_file[3 + 3 * index], index == last_index,
                       accepted_edge);
          if (first_edge == 0) begin
            first_edge = accepted_edge;
          end
          if (frame < frame_count && accepted_edge >= pulse_edge[frame + 1]) begin
            note_failure($sformatf("sample %0d of frame %0d accepted at cycle %0d, after frame_sync %0d", index,
                                   frame, accepted_edge, frame + 1));
          end
        end
      end
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      if (test_name == "overrun" && frame >= 2 && first_edge != 0) begin
        $display("%s: first sample of frame %0d accepted %0d cycles after frame_sync", test_name, frame,
                 first_edge - pulse_edge[frame]);
      end
      while (edge_index < edge_count && int'(edges_file[1 + 4 * edge_index]) == frame) begin
        place_sample(edge_index);
        edge_index++;
      end
      for (int index = 0; index < late_count; index++) begin
        if (int'(late_file[1 + 3 * index]) == frame) begin
          drive_before_edge(pulse_edge[frame + 1] - 1, $sformatf("late sample of frame %0d", frame));
          offer_sample(late_file[2 + 3 * index][7:0], late_file[3 + 3 * index], 1'b1, accepted_edge);
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
          if (accepted_edge != pulse_edge[frame + 1] - 1) begin
            note_failure($sformatf("late sample of frame %0d accepted at cycle %0d, not in cycle %0d before frame_sync",
                                   frame, accepted_edge, pulse_edge[frame + 1] - 1));
          end else begin
            late_accepted++;
          end
        end
      end
    end
    samples_done = 1'b1;
  endtask

  // frame_sync pulses
  task automatic send_frame_pulses();
    for (int frame = 0; frame <= frame_count; frame++) begin
      drive_before_edge(pulse_edge[frame], $sformatf("frame_sync %0d", frame));
      frame_sync = 1'b1;
      @(negedge clk);
      frame_sync = 1'b0;
    end
  endtask

  // timed register writes and reads, in the order of their start cycles
  task automatic send_timed_writes();
    longint unsigned write_edge;
    longint unsigned check_edge;
    int write_index;
    int check_index;
    write_index = 0;
    check_index = 0;
    while (write_index < write_count || check_index < check_count) begin
      write_edge = '1;
      check_edge = '1;
      if (write_index < write_count) begin
        write_edge = pulse_edge[int'(writes_file[1 + 4 * write_index])] + longint'(writes_file[2 + 4 * write_index]);
      end
      if (check_index < check_count) begin
        check_edge = pulse_edge[int'(checks_file[1 + 5 * check_index])] + longint'(checks_file[2 + 5 * check_index]);
      end
      if (write_edge <= check_edge) begin
        wait_for_edge(write_edge);
        apb_write(writes_file[3 + 4 * write_index][11:0], writes_file[4 + 4 * write_index]);
        write_index++;
      end else begin
        wait_for_edge(check_edge);
        apb_check(checks_file[3 + 5 * check_index][11:0], checks_file[4 + 5 * check_index],
                  checks_file[5 + 5 * check_index],
                  $sformatf("checks.hex record %0d (frame %0d)", check_index, checks_file[1 + 5 * check_index]));
        check_index++;
      end
    end
    writes_done = 1'b1;
  endtask

  // setup program
  task automatic apply_setup();
    logic [11:0] address;
    logic [31:0] data;
    for (int index = 0; index < setup_count; index++) begin
      address = setup_file[1 + 2 * index][11:0];
      data = setup_file[2 + 2 * index];
      if (pattern_spread && address >= REGISTER_CHANNEL_ENABLE && address <= REGISTER_CHANNEL_ENABLE + 12'h01C) begin
        data = 32'h5555_5555;
      end
      apb_write(address, data);
    end
  endtask

  // The core-in-reset level falls 2 + 17 + 32 core edges after the first edge with rst_n high. rst_n is released
  // where that fall comes less than a core period before a pclk edge, so that one cycle more moves its crossing
  // by a pclk period, and the read set up after that edge must be accepted.
  task automatic release_core_reset_timed();
    longint unsigned period_ps;
    longint unsigned now_ps;
    longint unsigned fall_ps;
    longint unsigned lead_ps;
    longint unsigned crossing_ps;
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int attempt;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    lead_ps = 0;
    for (attempt = 0; attempt < RELEASE_SEARCH_CYCLES; attempt++) begin
      @(negedge clk);
      now_ps = longint'($realtime * 1000.0 + 0.5);
      fall_ps = now_ps + period_ps / 2 + (RESET_SYNCHRONIZER_EDGES + RESET_RELEASE_CYCLES + CORE_IN_RESET_CYCLES) * period_ps;
      lead_ps = APB_PERIOD_PS - (fall_ps - pclk_rise_ps) % APB_PERIOD_PS;
      if (lead_ps >= LEVEL_LEAD_MIN_PS && lead_ps + LEVEL_LEAD_MIN_PS <= period_ps) begin
        break;
      end
    end
    if (attempt == RELEASE_SEARCH_CYCLES) begin
      note_failure("found no core reset release that puts the core-in-reset fall just ahead of a pclk edge");
    end
    rst_n = 1'b1;
    crossing_ps = fall_ps + lead_ps;
    while (longint'($realtime * 1000.0 + 0.5) < crossing_ps) begin
      @(posedge pclk);
    end
    apb_transfer(1'b0, REGISTER_ARRAY_INFO, 32'd0, rdata, slverr, aborted);
    if (slverr || aborted) begin
      note_failure($sformatf("read of ARRAY_INFO set up after the core-in-reset level crossed into pclk ended with %s",
                             aborted ? "an abort" : "pslverr"));
    end
  endtask

  // initial resets with an access in the first pclk cycle after presetn rises
  task automatic initial_resets();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    int refused;

    apb_transfer(1'b0, REGISTER_ARRAY_INFO, 32'd0, data, slverr, aborted);
    if (!access_at_preset_release) begin
      note_failure("first access did not start in the first pclk cycle after presetn rose");
    end
    if (!slverr) begin
      note_failure("read of ARRAY_INFO while rst_n is low ended without pslverr");
    end
    if (test_name == "idle") begin
      release_core_reset_timed();
    end else begin
      @(negedge clk);
      rst_n = 1'b1;
    end
    apb_retry(1'b0, REGISTER_ARRAY_INFO, 32'd0, data, refused);
    $display("%s: first access after the resets accepted after %0d refused attempts", test_name, refused + 1);
    if (data !== ARRAY_INFO_VALUE) begin
      note_failure($sformatf("ARRAY_INFO reads 0x%08h, expected 0x%08h", data, ARRAY_INFO_VALUE));
    end
  endtask

  // configuration run checks
  task automatic read_back_memories();
    int unsigned key;
    int tile;
    int memory;
    int lane;
    int address;
    int words;
    logic [31:0] wanted_select;
    logic [31:0] data;
    logic [63:0] expected;
    words = 0;
    if (written_words.first(key) != 0) begin
      do begin
        tile = int'(key >> 12);
        memory = int'((key >> 10) & 3);
        lane = int'((key >> 8) & 3);
        address = int'(key & 255);
        wanted_select = 32'((tile << 12) | (lane << 10) | (memory << 8) | address);
        if (select_shadow !== wanted_select) begin
          apb_write(REGISTER_MEM_SELECT, wanted_select);
        end
        expected = written_words[key];
        if (memory != 32'(MEMORY_STATE)) begin
          apb_read(REGISTER_MEM_DATA_HIGH, data);
          if (data !== expected[63:32]) begin
            note_failure($sformatf("tile %0d memory %0d lane %0d word %0d: bits 63:32 read 0x%08h, expected 0x%08h",
                                   tile, memory, lane, address, data, expected[63:32]));
          end
        end
        apb_read(REGISTER_MEM_DATA, data);
        if (data !== expected[31:0]) begin
          note_failure($sformatf("tile %0d memory %0d lane %0d word %0d: bits 31:0 read 0x%08h, expected 0x%08h",
                                 tile, memory, lane, address, data, expected[31:0]));
        end
        words++;
      end while (written_words.next(key) != 0);
    end
    $display("%s: %0d memory words read back", test_name, words);
    if (words == 0) begin
      note_failure("setup.hex writes no memory word to read back");
    end
  endtask

  // patterns that set and clear every bit over a few indices
  function automatic logic [31:0] bit_pattern(int index);
    logic [31:0] mixed;
    mixed = 32'(index + 1) * 32'h9E37_79B9;
    case (index % 4)
      0: return mixed;
      1: return ~mixed;
      2: return 32'hAAAA_AAAA ^ (32'd1 << (index % 32));
      default: return 32'h5555_5555 ^ (32'd1 << (index % 32));
    endcase
  endfunction

  // register read-back over all 32 bits, then the setup values again
  task automatic check_register_patterns();
    logic [31:0] saved_enables [8];
    logic [31:0] saved_irq_enable;
    logic [31:0] pattern;

    saved_enables = channel_enable_shadow;
    saved_irq_enable = irq_enable_shadow;
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 8; index++) begin
        apb_write(REGISTER_CHANNEL_ENABLE + 12'(4 * index), bit_pattern(8 * round + index));
      end
      for (int index = 0; index < 8; index++) begin
        apb_check(REGISTER_CHANNEL_ENABLE + 12'(4 * index), 32'hFFFF_FFFF, bit_pattern(8 * round + index),
                  $sformatf("CHANNEL_ENABLE[%0d] pattern %0d", index, round));
      end
      pattern = bit_pattern(round);
      apb_write(REGISTER_IRQ_ENABLE, pattern);
      apb_check(REGISTER_IRQ_ENABLE, 32'hFFFF_FFFF, {31'd0, pattern[0]}, $sformatf("IRQ_ENABLE pattern %0d", round));
      apb_write(REGISTER_MEM_SELECT, pattern);
      apb_check(REGISTER_MEM_SELECT, 32'hFFFF_FFFF, pattern & 32'h0003_7FFF, $sformatf("MEM_SELECT pattern %0d", round));
    end
    for (int index = 0; index < 8; index++) begin
      apb_write(REGISTER_CHANNEL_ENABLE + 12'(4 * index), saved_enables[index]);
    end
    apb_write(REGISTER_IRQ_ENABLE, saved_irq_enable);

    // clears with nothing set, idle status
    apb_write(REGISTER_STATUS, 32'hFFFF_FFFF);
    apb_write(REGISTER_DROPPED_PASSES, 32'hFFFF_FFFF);
    apb_check(REGISTER_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS before the first frame");
    apb_check(REGISTER_DROPPED_PASSES, 32'hFFFF_FFFF, 32'd0, "DROPPED_PASSES before the first frame");
    for (int index = 0; index < (FAIL_MAP_BITS + 31) / 32; index++) begin
      apb_check(REGISTER_BIST_FAIL + 12'(4 * index), 32'hFFFF_FFFF, 32'd0, $sformatf("BIST_FAIL[%0d]", index));
    end
  endtask

  // single-tile words of every tile, written and read back in turn where the program never reads
  function automatic logic [31:0] window_select(int tile, logic [1:0] memory, int lane, int address);
    return 32'((tile << 12) | (lane << 10) | (int'(memory) << 8) | (address & 255));
  endfunction

  task automatic window_word(int tile, logic [1:0] memory, int lane, int address, int index);
    logic [31:0] select;
    logic [31:0] high;
    logic [31:0] low;
    select = window_select(tile, memory, lane, address);
    high = bit_pattern(2 * index);
    low = bit_pattern(2 * index + 1);

    // the staging register is loaded with another tile selected
    if (memory != MEMORY_STATE) begin
      apb_write(REGISTER_MEM_SELECT, window_select((tile + 1) % TILES, memory, lane, address));
      apb_write(REGISTER_MEM_DATA_HIGH, high);
    end
    apb_write(REGISTER_MEM_SELECT, select);
    apb_write(REGISTER_MEM_DATA, low);
    apb_check(REGISTER_MEM_SELECT, 32'hFFFF_FFFF, window_select(tile, memory, lane, address + 1),
              $sformatf("MEM_SELECT after a write to tile %0d memory %0d", tile, memory));
    apb_write(REGISTER_MEM_SELECT, select);
    apb_check(REGISTER_MEM_DATA_HIGH, 32'hFFFF_FFFF, (memory == MEMORY_STATE) ? 32'd0 : high,
              $sformatf("tile %0d memory %0d lane %0d word %0d bits 63:32", tile, memory, lane, address));
    apb_check(REGISTER_MEM_DATA, 32'hFFFF_FFFF, low,
              $sformatf("tile %0d memory %0d lane %0d word %0d bits 31:0", tile, memory, lane, address));
    apb_check(REGISTER_MEM_SELECT, 32'hFFFF_FFFF, window_select(tile, memory, lane, address + 1),
              $sformatf("MEM_SELECT after a read of tile %0d memory %0d", tile, memory));
  endtask

  task automatic check_window_alternation();
    int address;
    int previous;
    for (int tile = 0; tile < TILES; tile++) begin
      address = int'(slot_base(SLOT_BITS'(tile % SLOTS))) + 8 + tile;
      window_word(tile, MEMORY_MICROCODE, 0, 248 + tile, 3 * tile);
      window_word(tile, MEMORY_COEFFICIENT, tile % LANES, address, 3 * tile + 1);
      window_word(tile, MEMORY_STATE, (tile + 1) % LANES, address, 3 * tile + 2);

      // previous tile's words untouched
      if (tile > 0) begin
        previous = int'(slot_base(SLOT_BITS'((tile - 1) % SLOTS))) + 8 + tile - 1;
        apb_write(REGISTER_MEM_SELECT, window_select(tile - 1, MEMORY_COEFFICIENT, (tile - 1) % LANES, previous));
        apb_check(REGISTER_MEM_DATA_HIGH, 32'hFFFF_FFFF, bit_pattern(2 * (3 * tile - 2)),
                  $sformatf("tile %0d coefficient word after writes to tile %0d", tile - 1, tile));
        apb_check(REGISTER_MEM_DATA, 32'hFFFF_FFFF, bit_pattern(2 * (3 * tile - 2) + 1),
                  $sformatf("tile %0d coefficient word after writes to tile %0d", tile - 1, tile));
        apb_write(REGISTER_MEM_SELECT, window_select(tile - 1, MEMORY_MICROCODE, 0, 248 + tile - 1));
        apb_check(REGISTER_MEM_DATA, 32'hFFFF_FFFF, bit_pattern(2 * (3 * tile - 3) + 1),
                  $sformatf("tile %0d microcode word after writes to tile %0d", tile - 1, tile));
      end
    end
  endtask

  task automatic check_configuration();
    logic [31:0] data;

    // unmapped addresses
    apb_expect_error(1'b0, 12'h010, 32'd0, "unmapped address");
    apb_expect_error(1'b1, 12'h014, 32'h1234_5678, "unmapped address");
    apb_expect_error(1'b0, 12'h04C, 32'd0, "unmapped address");
    apb_expect_error(1'b0, 12'h060, 32'd0, "unmapped address");
    apb_expect_error(1'b0, 12'hFFC, 32'd0, "unmapped address");
    apb_expect_error(1'b0, REGISTER_STATUS + 12'd2, 32'd0, "unaligned address");
    apb_expect_error(1'b1, REGISTER_CHANNEL_ENABLE + 12'd1, 32'hFFFF_FFFF, "unaligned address");
    apb_check(REGISTER_BIST_CONTROL, 32'hFFFF_FFFF, 32'd0, "BIST_CONTROL read");

    // read-only and ignored writes
    apb_write(REGISTER_ARRAY_INFO, 32'hFFFF_FFFF);
    apb_check(REGISTER_ARRAY_INFO, 32'hFFFF_FFFF, ARRAY_INFO_VALUE, "ARRAY_INFO after a write");
    apb_write(REGISTER_BIST_CONTROL, 32'd1);
    repeat (20) @(negedge pclk);
    apb_check(REGISTER_STATUS, (32'd1 << STATUS_BIST_DONE) | (32'd1 << STATUS_BIST_RUNNING) | (32'd1 << STATUS_BIST_FAIL),
              32'd0, "BIST start outside bist_mode");

    // register read-back
    for (int index = 0; index < 8; index++) begin
      apb_check(REGISTER_CHANNEL_ENABLE + 12'(4 * index), 32'hFFFF_FFFF, channel_enable_shadow[index],
                $sformatf("CHANNEL_ENABLE[%0d]", index));
    end
    apb_check(REGISTER_IRQ_ENABLE, 32'h0000_0001, irq_enable_shadow, "IRQ_ENABLE");

    read_back_memories();
    check_register_patterns();
    check_window_alternation();
  endtask

  // core reset in mid-traffic
  task automatic core_reset_action();
    longint unsigned reset_edge;
    logic [31:0] data;
    int refused;
    int total_refused;

    reset_edge = pulse_edge[1] + CORE_RESET_OFFSET;
    drive_before_edge(reset_edge, "core reset");
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    shadow_core_reset();
    repeat (5) @(negedge clk);
    apb_expect_error(1'b0, REGISTER_STATUS, 32'd0, "STATUS read during the core reset");

    // channel enables again, from the first cycle the core takes accesses
    total_refused = 0;
    for (int index = 0; index < setup_count; index++) begin
      if (setup_file[1 + 2 * index][11:0] >= REGISTER_CHANNEL_ENABLE
          && setup_file[1 + 2 * index][11:0] <= REGISTER_CHANNEL_ENABLE + 12'h01C) begin
        apb_retry(1'b1, setup_file[1 + 2 * index][11:0], setup_file[2 + 2 * index], data, refused);
        total_refused += refused;
      end
    end
    $display("%s: rst_n low at cycle %0d for %0d cycles, %0d accesses refused before the core took one",
             test_name, reset_edge, CORE_RESET_CYCLES, total_refused);
    if (total_refused == 0) begin
      note_failure("no access was refused after the core reset");
    end
    action_done = 1'b1;
  endtask

  // apb reset while a microcode read waits
  task automatic apb_reset_action();
    int unsigned key;
    int unsigned chosen;
    bit found;
    logic [31:0] data;
    bit slverr;
    bit aborted;
    logic [31:0] microcode_select;
    logic [63:0] microcode_word;

    // a microcode word whose bits 63:32 cannot pass for STATUS
    found = 1'b0;
    chosen = 0;
    if (written_words.first(key) != 0) begin
      do begin
        if (((key >> 10) & 3) == 32'(MEMORY_MICROCODE) && !found) begin
          chosen = key;
          if ((written_words[key][63:32] & ~(32'd1 << STATUS_FRAME_IN_PROGRESS)) != 0) begin
            found = 1'b1;
          end
        end
      end while (written_words.next(key) != 0);
    end
    if (!written_words.exists(chosen) || ((chosen >> 10) & 3) != 32'(MEMORY_MICROCODE)) begin
      note_failure("setup.hex writes no microcode word");
      action_done = 1'b1;
      return;
    end
    microcode_word = written_words[chosen];
    microcode_select = 32'(((chosen >> 12) << 12) | (32'(MEMORY_MICROCODE) << 8) | (chosen & 255));

    wait_for_edge(pulse_edge[1] + APB_RESET_OFFSET);
    apb_write(REGISTER_MEM_SELECT, microcode_select);
    fork
      begin
        apb_transfer(1'b0, REGISTER_MEM_DATA_HIGH, 32'd0, data, slverr, aborted);
        if (!aborted) begin
          note_failure("microcode read during a pass ended before the APB reset, it did not wait for the pass");
        end
      end
      begin
        wait (apb_phase == APB_ACCESS);
        while (apb_phase == APB_ACCESS && apb_wait_cycles < 3) begin
          @(posedge pclk);
        end
        presetn_low_periods = APB_RESET_PERIODS;
      end
    join
    $display("%s: presetn pulsed at cycle %0d during a microcode read", test_name, cycle);
    access_at_preset_release = 1'b0;

    // first pclk cycle after presetn rises
    apb_transfer(1'b0, REGISTER_STATUS, 32'd0, data, slverr, aborted);
    $display("%s: STATUS read from the first pclk cycle after presetn rose returned 0x%08h after %0d wait states",
             test_name, data, apb_wait_cycles);
    if (!access_at_preset_release) begin
      note_failure("STATUS read did not start in the first pclk cycle after presetn rose");
    end
    if (slverr || aborted) begin
      note_failure("STATUS read right after the APB reset ended with pslverr");
    end else if (data !== (32'd1 << STATUS_FRAME_IN_PROGRESS)) begin
      note_failure($sformatf("STATUS read right after the APB reset returned 0x%08h, expected 0x%08h (microcode bits 63:32 are 0x%08h)",
                             data, 32'd1 << STATUS_FRAME_IN_PROGRESS, microcode_word[63:32]));
    end

    // the interrupted access left nothing behind
    apb_write(REGISTER_MEM_SELECT, microcode_select);
    apb_check(REGISTER_MEM_DATA_HIGH, 32'hFFFF_FFFF, microcode_word[63:32], "microcode word after the APB reset");
    apb_check(REGISTER_MEM_DATA, 32'hFFFF_FFFF, microcode_word[31:0], "microcode word after the APB reset");
    action_done = 1'b1;
  endtask

  // bist runs
  function automatic int find_text(string text, string fragment, int from);
    for (int index = from; index + fragment.len() <= text.len(); index++) begin
      if (text.substr(index, index + fragment.len() - 1) == fragment) begin
        return index;
      end
    end
    return -1;
  endfunction

  // A run abandoned in up(r0,w1) leaves every SRAM with ones below one word and zeros from it on, and a later
  // bist_mode period without a run must keep that word. The second try stops a cycle later, so that one of the
  // two stops on a write.
  task automatic check_abandoned_bist(input int delay);
    logic [31:0] data;
    int low;
    int high;
    int middle;
    int boundary;
    int changed;

    apb_write(REGISTER_BIST_CONTROL, 32'd1);
    repeat (delay) @(negedge clk);
    bist_mode = 1'b0;
    repeat (MODE_SETTLE_CYCLES) @(negedge clk);

    // boundary in tile 0's microcode memory
    low = 0;
    high = 256;
    while (low < high) begin
      middle = (low + high) / 2;
      apb_write(REGISTER_MEM_SELECT, 32'(middle));
      apb_read(REGISTER_MEM_DATA, data);
      if (data == 32'd0) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    boundary = low;
    if (boundary == 0 || boundary == 256) begin
      note_failure($sformatf("BIST abandoned %0d cycles after its start left no boundary between ones and zeros",
                             delay));
      return;
    end
    apb_write(REGISTER_MEM_SELECT, 32'(boundary - 1));
    apb_check(REGISTER_MEM_DATA, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "word below the boundary of an abandoned BIST");

    // bist_mode period without a run
    bist_mode = 1'b1;
    repeat (IDLE_BIST_CYCLES) @(negedge clk);
    bist_mode = 1'b0;
    repeat (MODE_SETTLE_CYCLES) @(negedge clk);

    changed = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int macro = 0; macro < MACROS_PER_TILE; macro++) begin
        logic [1:0] memory;
        int lane;
        memory = (macro == 2 * LANES) ? MEMORY_MICROCODE : (macro < LANES) ? MEMORY_COEFFICIENT : MEMORY_STATE;
        lane = (macro == 2 * LANES) ? 0 : macro % LANES;
        apb_write(REGISTER_MEM_SELECT, 32'((tile << 12) | (lane << 10) | (int'(memory) << 8) | boundary));
        apb_read(REGISTER_MEM_DATA, data);
        if (data !== 32'd0) begin
          changed++;
          note_failure($sformatf("tile %0d macro %0d word %0d reads 0x%08h after bist_mode without a run, expected 0",
                                 tile, macro, boundary, data));
        end
      end
    end
    $display("%s: BIST abandoned after %0d cycles at word %0d, %0d SRAMs changed by bist_mode alone", test_name,
             delay, boundary, changed);
    bist_mode = 1'b1;
    repeat (MODE_SETTLE_CYCLES) @(negedge clk);
  endtask

  // bist run steps
  localparam int MARCH_OPERATIONS = 2560;
  localparam int BIST_POLL_LIMIT = 5000;
  localparam int BIST_RESET_CYCLES = 20;
  localparam int BIST_RESET_PERIODS = 3;
  localparam int IGNORED_START_POLL = 8;

  longint unsigned bist_reference_cycles;
  int              bist_reference_spacing;

  // rst_n, presetn or both low together, with bist_mode held at 1
  task automatic pulse_bist_resets(input bit core, input bit apb);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (apb) presetn_low_periods = BIST_RESET_PERIODS;
    repeat (BIST_RESET_CYCLES) @(negedge clk);
    if (core) rst_n = 1'b1;
  endtask

  // the access is repeated until the port takes it, from the first pclk cycle on which it can start
  task automatic first_access_after_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                          output logic [31:0] rdata, input string label);
    int refused;
    apb_retry(write, address, wdata, rdata, refused);
    if (refused == 0) begin
      note_failure($sformatf("first access %s was not refused, so it did not start while the core was in reset", label));
    end
  endtask

  task automatic check_bist_map(input logic [FAIL_MAP_BITS-1:0] expected_map, input string label);
    logic [95:0] map;
    logic [31:0] data;
    map = '0;
    for (int index = 0; index < (FAIL_MAP_BITS + 31) / 32; index++) begin
      apb_read(REGISTER_BIST_FAIL + 12'(4 * index), data);
      map[32 * index +: 32] = data;
    end
    if (map !== 96'(expected_map)) begin
      note_failure($sformatf("BIST fail map 0x%018h %s, expected 0x%018h", map, label, 96'(expected_map)));
    end else begin
      $display("%s: BIST fail map 0x%018h %s as expected", test_name, map, label);
    end
  endtask

  task automatic check_bist_status(input logic [31:0] data, input bit done, input bit fail, input string label);
    if (data[STATUS_BIST_RUNNING] !== 1'b0 || data[STATUS_BIST_DONE] !== done || data[STATUS_BIST_FAIL] !== fail) begin
      note_failure($sformatf("STATUS 0x%08h %s, expected running 0, done %0d and fail %0d", data, label, done, fail));
    end
  endtask

  // Every read until done must show the run going, with no fail in the first, also where the run before failed. The
  // map fills in the last cycles of a run, so a fault may show as fail just before done.
  task automatic poll_bist(input bit expect_fault, input logic [FAIL_MAP_BITS-1:0] expected_map,
                           input bit second_start, input string label);
    longint unsigned start_cycle;
    longint unsigned last_pclk;
    longint unsigned run_cycles;
    longint unsigned tolerance;
    logic [31:0] data;
    int polls;
    int running_polls;
    int spacing;

    start_cycle = cycle;
    last_pclk = pclk_cycle;
    polls = 0;
    running_polls = 0;
    spacing = 0;
    forever begin
      apb_read(REGISTER_STATUS, data);
      polls++;
      spacing = int'(pclk_cycle - last_pclk);
      last_pclk = pclk_cycle;
      if (data[STATUS_BIST_RUNNING] !== 1'b1 || data[STATUS_BIST_DONE] !== 1'b0) begin
        break;
      end
      running_polls++;
      if (data[STATUS_BIST_FAIL] !== 1'b0 && (polls == 1 || !expect_fault)) begin
        note_failure($sformatf("STATUS 0x%08h in read %0d of the run %s shows a fail", data, polls, label));
      end
      if (polls == BIST_POLL_LIMIT) begin
        break;
      end
      if (second_start && polls == IGNORED_START_POLL) begin
        apb_write(REGISTER_BIST_CONTROL, 32'd1);
        last_pclk = pclk_cycle;
      end
    end
    run_cycles = cycle - start_cycle;
    $display("%s: BIST done after %0d STATUS reads, STATUS 0x%08h", test_name, polls, data);

    if (running_polls == 0) begin
      note_failure($sformatf("STATUS never showed BIST running %s, the first read gave 0x%08h", label, data));
    end
    check_bist_status(data, 1'b1, expect_fault, {"after the run ", label});
    check_bist_map(expected_map, {"after the run ", label});
    if (data[STATUS_BIST_DONE] !== 1'b1) begin
      note_failure($sformatf("BIST never reported done %s", label));
      return;
    end

    // The time runs from the end of the start write to the end of the first read that shows done, so it is late
    // by up to one poll interval. The start takes effect up to an acknowledge crossing before its write ends,
    // which the settle and read-out cycles cover, so the March alone bounds it from below.
    $display("%s: BIST run time %0d core cycles (start write to done flag, polled every %0d pclk periods), %s",
             test_name, run_cycles, spacing, label);
    if (run_cycles < MARCH_OPERATIONS) begin
      note_failure($sformatf("BIST run %s took %0d core cycles, fewer than its %0d March operations", label,
                             run_cycles, MARCH_OPERATIONS));
    end
    if (bist_reference_cycles == 0) begin
      bist_reference_cycles = run_cycles;
      bist_reference_spacing = spacing;
    end else begin
      tolerance = longint'(real'((spacing > bist_reference_spacing ? spacing : bist_reference_spacing) + 1)
                           * real'(APB_PERIOD_PS) / (period_ns * 1000.0)) + 1;
      if (run_cycles + tolerance < bist_reference_cycles || run_cycles > bist_reference_cycles + tolerance) begin
        note_failure($sformatf("BIST run %s took %0d core cycles, the first run took %0d, more than %0d apart", label,
                               run_cycles, bist_reference_cycles, tolerance));
      end
    end
  endtask

  task automatic run_bist();
    string fault_path;
    int position;
    int tile;
    int lane;
    int macro;
    bit expect_fault;
    logic [FAIL_MAP_BITS-1:0] expected_map;
    logic [31:0] data;

    expected_map = '0;
    expect_fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      tile = -1;
      lane = 0;
      macro = -1;
      position = find_text(fault_path, "u_tile_", 0);
      if (position >= 0) begin
        tile = fault_path.substr(position + 7, position + 7).atoi();
      end
      position = find_text(fault_path, "lane_slot[", 0);
      if (position >= 0) begin
        lane = fault_path.substr(position + 10, position + 10).atoi();
      end
      if (find_text(fault_path, "u_coefficient_memory", 0) >= 0) macro = lane;
      if (find_text(fault_path, "u_state_memory", 0) >= 0) macro = LANES + lane;
      if (find_text(fault_path, "u_microcode_memory", 0) >= 0) macro = 2 * LANES;
      if (tile < 0 || tile >= TILES || macro < 0) begin
        note_failure($sformatf("cannot place +sram_fault=%s in the fail map", fault_path));
      end else begin
        expected_map[MACROS_PER_TILE * tile + macro] = 1'b1;
        expect_fault = 1'b1;
      end
    end
    if (test_name == "bist_fault" && !expect_fault) begin
      note_failure("bist_fault needs +sram_fault and +sram_fault_bit");
    end
    bist_reference_cycles = 0;
    bist_reference_spacing = 0;

    // start as the first access after both resets
    pulse_bist_resets(1'b1, 1'b1);
    first_access_after_reset(1'b1, REGISTER_BIST_CONTROL, 32'd1, data, "after both resets");
    poll_bist(expect_fault, expected_map, 1'b0, "started first after both resets");

    // memory window closed
    apb_expect_error(1'b0, REGISTER_MEM_DATA, 32'd0, "memory read in bist_mode");
    apb_expect_error(1'b0, REGISTER_MEM_DATA_HIGH, 32'd0, "memory read in bist_mode");
    apb_expect_error(1'b1, REGISTER_MEM_DATA, 32'h0F0F_0F0F, "memory write in bist_mode");
    apb_write(REGISTER_MEM_SELECT, 32'h0002_5A5A);
    apb_check(REGISTER_MEM_SELECT, 32'hFFFF_FFFF, 32'h0002_5A5A, "MEM_SELECT in bist_mode");
    check_status_file();

    // the APB reset alone keeps the result
    pulse_bist_resets(1'b0, 1'b1);
    apb_read(REGISTER_STATUS, data);
    check_bist_status(data, 1'b1, expect_fault, "in the first read after the APB reset");
    check_bist_map(expected_map, "after the APB reset");

    // the core reset clears it
    pulse_bist_resets(1'b1, 1'b0);
    first_access_after_reset(1'b0, REGISTER_STATUS, 32'd0, data, "after the core reset");
    check_bist_status(data, 1'b0, 1'b0, "in the first read after the core reset");
    check_bist_map('0, "after the core reset");

    // start as the first access after the core reset
    pulse_bist_resets(1'b1, 1'b0);
    first_access_after_reset(1'b1, REGISTER_BIST_CONTROL, 32'd1, data, "after the core reset");
    poll_bist(expect_fault, expected_map, 1'b0, "started first after the core reset");

    if (expect_fault) begin
      // a new start over the failed run, and a start while it runs that is ignored
      apb_write(REGISTER_BIST_CONTROL, 32'd1);
      poll_bist(expect_fault, expected_map, 1'b1, "started again over a finished run");
    end else begin
      // both resets clear it
      pulse_bist_resets(1'b1, 1'b1);
      first_access_after_reset(1'b0, REGISTER_STATUS, 32'd0, data, "after both resets");
      check_bist_status(data, 1'b0, 1'b0, "in the first read after both resets");
      check_bist_map('0, "after both resets");
    end
  endtask

  // setup writes again, with the channel enables held back until enable_edge
  task automatic reload_setup(longint unsigned enable_edge);
    logic [11:0] address;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        wait_for_edge(enable_edge);
      end
      for (int index = 0; index < setup_count; index++) begin
        address = setup_file[1 + 2 * index][11:0];
        if ((address >= REGISTER_CHANNEL_ENABLE && address <= REGISTER_CHANNEL_ENABLE + 12'h01C) == (round == 1)) begin
          apb_write(address, setup_file[2 + 2 * index]);
        end
      end
    end
  endtask

  // A write that hangs here would hold the APB master until its own limit, so it is given a much shorter one and
  // ends the run.
  task automatic bounded_write(input logic [11:0] address, input logic [31:0] data, input string what);
    bit done;
    longint unsigned start_pclk;
    done = 1'b0;
    start_pclk = pclk_cycle;
    fork
      begin
        apb_write(address, data);
        done = 1'b1;
      end
    join_none
    while (!done && pclk_cycle < start_pclk + WINDOW_WRITE_PCLK_LIMIT) begin
      @(posedge pclk);
    end
    if (!done) begin
      note_failure($sformatf("%s: write of 0x%08h to 0x%03h still without pready after %0d pclk cycles", what, data,
                             address, WINDOW_WRITE_PCLK_LIMIT));
      finish_run();
    end else begin
      $display("%s: %s took %0d pclk cycles", test_name, what, pclk_cycle - start_pclk);
    end
  endtask

  // BIST run between frames
  task automatic bist_frames_action();
    longint unsigned start_edge;
    longint unsigned done_edge;
    longint unsigned quiet_edge;
    int unsigned key;
    logic [63:0] word;

    wait_for_edge(pulse_edge[BIST_FRAME] - BIST_LEAD_CYCLES);
    if (expected_index < expected_count && expected_frame[expected_index] < BIST_FRAME) begin
      note_failure($sformatf("frame %0d has outputs left at cycle %0d, where bist_mode is to rise after them",
                             expected_frame[expected_index], cycle));
    end
    bist_mode = 1'b1;
    repeat (BIST_START_DELAY) @(negedge clk);
    apb_write(REGISTER_BIST_CONTROL, 32'd1);
    start_edge = cycle;
    $display("%s: BIST started at cycle %0d, %0d cycles before frame_sync %0d", test_name, start_edge,
             pulse_edge[BIST_FRAME] - start_edge, BIST_FRAME);
    poll_bist(1'b0, '0, 1'b0, "with frames running");
    bist_mode = 1'b0;
    done_edge = cycle;
    repeat (MODE_SETTLE_CYCLES) @(negedge clk);
    if (done_edge >= pulse_edge[BIST_FRAME + 1]) begin
      note_failure($sformatf("BIST run ended at cycle %0d, after frame_sync %0d", done_edge, BIST_FRAME + 1));
    end

    // the start cleared the enables, so the frame started during the run has no pass
    for (int index = 0; index < 8; index++) begin
      apb_check(REGISTER_CHANNEL_ENABLE + 12'(4 * index), 32'hFFFF_FFFF, 32'd0,
                $sformatf("CHANNEL_ENABLE[%0d] after a BIST start", index));
      channel_enable_shadow[index] = 32'd0;
    end
    apb_check(REGISTER_STATUS, 32'h1F, 32'd1 << STATUS_BIST_DONE,
              $sformatf("STATUS after the BIST run, frame_sync %0d in it", BIST_FRAME));

    // next frame_sync
    wait_for_edge(pulse_edge[BIST_FRAME + 1] + STATUS_QUIET_CYCLES);
    apb_check(REGISTER_STATUS, 32'h1F, 32'd1 << STATUS_BIST_DONE,
              $sformatf("STATUS %0d cycles after frame_sync %0d", STATUS_QUIET_CYCLES, BIST_FRAME + 1));
    quiet_edge = cycle;
    if (last_output_edge > start_edge) begin
      note_failure($sformatf("output at cycle %0d, after the BIST start at cycle %0d and before the reload",
                             last_output_edge, start_edge));
    end

    // microcode word 0 of tile 0, which must not wait for a pass
    key = word_key(0, 32'(MEMORY_MICROCODE), 0, 0);
    if (!written_words.exists(key)) begin
      note_failure("setup.hex writes no microcode word 0 of tile 0");
      action_done = 1'b1;
      return;
    end
    word = written_words[key];
    wait_for_edge(quiet_edge + WINDOW_WRITE_DELAY);
    apb_write(REGISTER_MEM_SELECT, window_select(0, MEMORY_MICROCODE, 0, 0));
    apb_write(REGISTER_MEM_DATA_HIGH, word[63:32]);
    bounded_write(REGISTER_MEM_DATA, word[31:0], "microcode write after the BIST run");
    apb_write(REGISTER_MEM_SELECT, window_select(0, MEMORY_MICROCODE, 0, 0));
    apb_check(REGISTER_MEM_DATA, 32'hFFFF_FFFF, word[31:0], "microcode word 0 after the BIST run");

    // program, coefficients and state again, enables from the frame before the samples
    reload_setup(pulse_edge[RELOAD_FRAME - 1] + 1);
    $display("%s: setup loaded again by cycle %0d, frame_sync %0d at cycle %0d", test_name, cycle, RELOAD_FRAME,
             pulse_edge[RELOAD_FRAME]);
    if (cycle + 1 >= pulse_edge[RELOAD_FRAME]) begin
      note_failure($sformatf("setup loaded again only at cycle %0d, not before frame_sync %0d", cycle,
                             RELOAD_FRAME));
    end
    action_done = 1'b1;
  endtask

  // bist_mode at offsets from frame_sync
  task automatic bist_offsets_action();
    int frame;
    int offset;
    int hold;
    int cut;
    int before_passes;
    int whole;
    int polls;
    int unchecked;
    longint unsigned rise_edge;
    longint unsigned fall_edge;
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] dropped_before;
    string outcome;

    cut = 0;
    before_passes = 0;
    whole = 0;
    unchecked = 0;
    apb_read(REGISTER_DROPPED_PASSES, dropped_before);
    for (int index = 0; index < event_count; index++) begin
      frame = int'(events_file[1 + 3 * index]);
      offset = int'(events_file[2 + 3 * index]);
      hold = int'(events_file[3 + 3 * index]);
      rise_edge = pulse_edge[frame] + longint'(offset);
      fall_edge = rise_edge + longint'(hold);
      free_outputs = 0;
      free_differing = 0;
      free_first_channel = -1;
      free_last_channel = -1;

      // The passes of the frame start at their usual cycles only if the router has taken every output before.
      drive_before_edge(rise_edge, $sformatf("bist_mode rise in frame %0d", frame));
      if (expected_index < expected_count && expected_frame[expected_index] < frame) begin
        note_failure($sformatf("frame %0d has outputs left at frame_sync %0d, so its passes start late",
                               expected_frame[expected_index], frame));
      end
      bist_mode = 1'b1;
      drive_before_edge(fall_edge, $sformatf("bist_mode fall in frame %0d", frame));
      bist_mode = 1'b0;

      // frame end
      polls = 0;
      forever begin
        apb_read(REGISTER_STATUS, status);
        polls++;
        if (status[STATUS_OVERRUN] !== 1'b0) begin
          note_failure($sformatf("STATUS 0x%08h after bist_mode rose %0d cycles after frame_sync %0d shows an overrun",
                                 status, offset, frame));
        end
        if (status[STATUS_FRAME_IN_PROGRESS] === 1'b0) begin
          break;
        end
        if (cycle > fall_edge + FRAME_END_LIMIT) begin
          note_failure($sformatf("frame %0d still in progress %0d cycles after bist_mode fell (rose %0d cycles after frame_sync, held %0d), STATUS 0x%08h after %0d reads",
                                 frame, cycle - fall_edge, offset, hold, status, polls));
          finish_run();
        end
      end
      apb_read(REGISTER_DROPPED_PASSES, dropped);
      if (dropped[15:0] !== dropped_before[15:0]) begin
        note_failure($sformatf("DROPPED_PASSES %0d after bist_mode in frame %0d, %0d before", dropped[15:0], frame,
                               dropped_before[15:0]));
      end

      // free outputs of the frame
      wait_for_edge(pulse_edge[frame + 1]);
      unchecked += free_outputs;
      if (free_outputs == 0) begin
        before_passes++;
        outcome = "no pass";
      end else if (free_differing > 0) begin
        cut++;
        outcome = "pass cut";
      end else begin
        whole++;
        outcome = "whole passes";
      end
      $display("%s: bist_mode %2d to %3d cycles after frame_sync %0d: %2d outputs (channels %0d to %0d), %2d unlike the full pass, %s",
               case_name, offset, offset + hold, frame, free_outputs, free_first_channel, free_last_channel,
               free_differing, outcome);
    end
    $display("%s: %0d of %0d offsets cut a pass in flight, %0d came before the first pass, %0d found whole passes, %0d outputs of these frames unchecked",
             case_name, cut, event_count, before_passes, whole, unchecked);
    $display("%s: first output of a checked frame %0d to %0d cycles after its frame_sync", case_name,
             first_output_min, first_output_max);
    action_done = 1'b1;
  endtask

  // The simulator compiles the main sequence with every task it calls as one function, and its compile time
  // grows faster than its length. These steps therefore run in processes of their own.
  event bist_frames_start;
  event bist_offsets_start;
  event next_case_start;
  bit   next_case_ready = 1'b0;
  event bist_steps_start;
  bit   bist_steps_done = 1'b0;
  event configuration_start;
  bit   configuration_done = 1'b0;

  initial begin
    @(bist_steps_start);
    run_bist();
    if (test_name == "bist") begin
      check_abandoned_bist(ABANDON_AFTER_CYCLES);
      check_abandoned_bist(ABANDON_AFTER_CYCLES + 1);
      bist_mode = 1'b0;
      repeat (MODE_SETTLE_CYCLES) @(negedge clk);
    end
    bist_steps_done = 1'b1;
  end

  initial begin
    @(configuration_start);
    check_configuration();
    configuration_done = 1'b1;
  end

  initial begin
    @(next_case_start);
    next_offsets_case();
    next_case_ready = 1'b1;
  end

  initial begin
    @(bist_frames_start);
    bist_frames_action();
  end

  initial begin
    @(bist_offsets_start);
    bist_offsets_action();
  end

  // end of a frame run
  task automatic drain_outputs();
    longint unsigned idle_since;
    wait_for_edge(pulse_edge[frame_count] + 1);
    idle_since = cycle;
    forever begin
      @(negedge clk);
      if (last_output_edge > idle_since) begin
        idle_since = last_output_edge;
      end
      if (expected_index >= expected_count && samples_done && cycle >= idle_since + QUIET_CYCLES) begin
        break;
      end
      if (cycle >= idle_since + DRAIN_LIMIT_CYCLES) begin
        note_failure($sformatf("no output for %0d cycles while %0d outputs are missing, the next is channel %0d of frame %0d",
                               DRAIN_LIMIT_CYCLES, expected_count - expected_index, expected_channel[expected_index],
                               expected_frame[expected_index]));
        break;
      end
    end
  endtask

  task automatic check_status_file();
    for (int index = 0; index < status_count; index++) begin
      apb_check(status_file[1 + 3 * index][11:0], status_file[2 + 3 * index], status_file[3 + 3 * index],
                $sformatf("status.hex record %0d", index));
    end
  endtask

  task automatic check_end_status(output bit overrun);
    logic [31:0] status;
    logic [31:0] dropped;

    check_status_file();

    apb_read(REGISTER_STATUS, status);
    apb_read(REGISTER_DROPPED_PASSES, dropped);
    overrun = (status[STATUS_OVERRUN] !== 1'b0);
    $display("%s: STATUS 0x%08h, DROPPED_PASSES %0d", test_name, status, dropped[15:0]);
    if (test_name != "overrun" && (overrun || dropped[15:0] != 0)) begin
      note_failure($sformatf("overrun in a run that must have none: STATUS 0x%08h, DROPPED_PASSES %0d", status,
                             dropped[15:0]));
    end

    // irq follows the enabled sticky flag
    repeat (4) @(negedge pclk);
    if (irq !== (status[STATUS_OVERRUN] & irq_enable_shadow[0])) begin
      note_failure($sformatf("irq is %b with STATUS.overrun %b and IRQ_ENABLE %b", irq, status[STATUS_OVERRUN],
                             irq_enable_shadow[0]));
    end

    // sticky flag and counter clear
    if (test_name == "overrun") begin
      apb_write(REGISTER_STATUS, 32'd1 << STATUS_OVERRUN);
      apb_write(REGISTER_DROPPED_PASSES, 32'd0);
      apb_check(REGISTER_STATUS, 32'd1 << STATUS_OVERRUN, 32'd0, "STATUS.overrun after write 1 to clear");
      apb_check(REGISTER_DROPPED_PASSES, 32'h0000_FFFF, 32'd0, "DROPPED_PASSES after a write");
      repeat (4) @(negedge pclk);
      if (irq !== 1'b0) begin
        note_failure("irq still high after STATUS.overrun was cleared");
      end
    end
  endtask

  task automatic run_frames();
    bit overrun;
    longint unsigned first_edge;

    first_edge = cycle + 16;
    pulse_edge[0] = first_edge;
    for (int frame = 1; frame <= frame_count + 1; frame++) begin
      pulse_edge[frame] = pulse_edge[frame - 1] + frame_length(frame - 1);
    end
    frames_started = 1'b1;

    // the core reset in frame 1 loses frames 1 and 2, so their outputs are counted but not compared
    if (case_name == "core_reset") begin
      skip_outputs_before_edge = pulse_edge[3] + 1;
    end

    fork
      send_frame_pulses();
      send_samples();
      send_timed_writes();
    join_none
    if (case_name == "core_reset") begin
      fork
        core_reset_action();
      join_none
    end else if (test_name == "apb_reset") begin
      fork
        apb_reset_action();
      join_none
    end else if (case_name == "bist") begin
      ->bist_frames_start;
    end else if (case_name == "bist_offsets") begin
      ->bist_offsets_start;
    end else begin
      action_done = 1'b1;
    end

    drain_outputs();
    if (!samples_done || !writes_done || !action_done) begin
      note_failure($sformatf("scenario unfinished at the end: samples %0d, writes %0d, action %0d", samples_done,
                             writes_done, action_done));
    end
    if (expected_index < expected_count) begin
      note_failure($sformatf("%0d expected outputs never appeared", expected_count - expected_index));
    end
    if (test_name == "backpressure" && !backpressure_used) begin
      note_failure($sformatf("the backpressure window never started, no output of pass %0d in frame 1", BACKPRESSURE_PASS));
    end
    if (test_name == "workload" && late_accepted != late_count) begin
      note_failure($sformatf("%0d of %0d late samples accepted in the last cycle", late_accepted, late_count));
    end
    if (edge_count > 0) begin
      $display("%s: %0d of %0d samples of edges.hex taken on their edges", test_name, edges_accepted, edge_count);
      if (edges_accepted != edge_count) begin
        note_failure($sformatf("%0d samples of edges.hex not taken on their edges", edge_count - edges_accepted));
      end
    end

    check_end_status(overrun);
    if (test_name == "workload") begin
      if (failures == 0 && output_mismatches == 0 && expected_index == expected_count && !overrun
          && figure_count >= 1) begin
        $display("FIGURE mac_slots %0d", figures_file[1]);
      end
    end
  endtask

  // The core_reset run has a second case of frames. One more core reset empties the channel sets, so that its
  // first frame has no pass.
  task automatic next_offsets_case();
    logic [31:0] data;
    int refused;

    report_outputs();
    pulse_bist_resets(1'b1, 1'b0);
    shadow_core_reset();
    skip_outputs_before_edge = 0;
    apb_retry(1'b0, REGISTER_ARRAY_INFO, 32'd0, data, refused);
    case_name = "bist_offsets";
    case_folder = {cases_root, "/", case_name};
    load_case();
    build_expected_list();
    expected_index = 0;
    samples_done = 1'b0;
    writes_done = 1'b0;
    action_done = 1'b0;
    pass_frame = -1;
    pass_slot = -1;
    pass_from_first_lane = 1'b0;
    first_output_min = '1;
    first_output_max = 0;
    watchdog_cycles = cycle + longint'((100000.0 + 400.0 * real'(setup_count)) / period_ns) + schedule_cycles()
                      + 4 * longint'(frame_period);
  endtask

  // main sequence
  initial begin
    string pattern;

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    frame_sync = 1'b0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;

    failures = 0;
    messages = 0;
    case_failures = 0;
    core_unknown_reported = 1'b0;
    apb_unknown_reported = 1'b0;
    irq_unknown_reported = 1'b0;
    prdata_hold_reported = 1'b0;
    reset_window_reported = 1'b0;
    bist_ready_reported = 1'b0;
    cycle = 0;
    watchdog_cycles = '1;
    pclk_cycle = 0;
    core_in_reset = 1'b0;
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    traffic_reset_rise_edge = 0;
    core_reset_released = 1'b0;
    apb_reset_released = 1'b0;
    both_released_pclk = 0;
    frames_started = 1'b0;
    expected_count = 0;
    expected_index = 0;
    output_mismatches = 0;
    output_extras = 0;
    outputs_skipped = 0;
    pass_frame = -1;
    pass_slot = -1;
    pass_from_first_lane = 1'b0;
    pass_first_edge = 0;
    spacing_count = 0;
    spacing_min = '1;
    spacing_max = 0;
    skip_outputs_before_edge = 0;
    last_output_edge = 0;
    free_outputs = 0;
    free_differing = 0;
    free_first_channel = -1;
    free_last_channel = -1;
    first_output_min = '1;
    first_output_max = 0;
    event_count = 0;
    backpressure_remaining = 0;
    backpressure_used = 1'b0;
    streak_remaining = 0;
    samples_done = 1'b0;
    writes_done = 1'b0;
    action_done = 1'b0;
    samples_accepted = 0;
    late_accepted = 0;
    edges_accepted = 0;
    previous_m_stalled = 1'b0;
    previous_s_stalled = 1'b0;
    apb_phase = APB_IDLE;
    apb_request_pending = 1'b0;
    apb_response_valid = 1'b0;
    apb_wait_cycles = 0;
    presetn_low_periods = INITIAL_PRESET_PERIODS;
    access_at_preset_release = 1'b0;
    select_shadow = '0;
    irq_enable_shadow = '0;
    for (int index = 0; index < TILES; index++) staging_shadow[index] = '0;
    for (int index = 0; index < 8; index++) channel_enable_shadow[index] = '0;
    for (int index = 0; index < MAX_FRAMES + 2; index++) begin
      pulse_edge[index] = 0;
      overrun_ready_edge[index] = 0;
    end
    $timeformat(-9, 3, " ns", 0);

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases";
    end
    case_name = test_name;
    case_folder = {cases_root, "/", test_name};
    pattern_spread = $value$plusargs("pattern=%s", pattern) && pattern == "spread";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = (test_name == "backpressure") ? STALL_PERCENT_BACKPRESSURE : 0;
    end
    case (test_name)
      "workload", "half", "idle", "config", "core_reset", "apb_reset", "overrun", "backpressure", "shift",
      "enables": frame_run = 1'b1;
      "bist", "bist_fault": frame_run = 1'b0;
      default: begin
        frame_run = 1'b0;
        note_failure($sformatf("unknown run +test=%s", test_name));
      end
    endcase
    frame_case = frame_run || test_name == "bist";
    bist_mode = !frame_run && (test_name == "bist" || test_name == "bist_fault");
    $display("%s: core clock %.3f ns, case folder %s", test_name, period_ns, case_folder);

    load_case();
    build_expected_list();
    case_failures = failures;

    // watchdog, with room for the read-back of broadcast words in config and the abandoned runs in bist
    watchdog_cycles = longint'((100000.0 + 400.0 * real'(setup_count) * ((test_name == "config") ? 16.0 : 1.0)
                                + ((test_name == "bist") ? 200000.0 : 0.0))
                               / period_ns) + schedule_cycles() + 4 * longint'(frame_period);

    // clocks
    fork
      run_core_clock();
      run_apb_clock();
    join_none

    // resets
    fork
      begin
        wait (presetn === 1'b1);
        @(posedge pclk);
        apb_reset_released = 1'b1;
      end
      begin
        wait (rst_n === 1'b1);
        @(posedge clk);
        core_reset_released = 1'b1;
      end
    join_none
    initial_resets();
    both_released_pclk = pclk_cycle;

    if (case_failures == 0) begin
      if (!frame_run) begin
        ->bist_steps_start;
        wait (bist_steps_done);
      end
      while (frame_case) begin
        apply_setup();
        if (test_name == "config") begin
          ->configuration_start;
          wait (configuration_done);
        end
        run_frames();
        if (case_name != "core_reset") begin
          break;
        end
        ->next_case_start;
        wait (next_case_ready);
      end
    end
    finish_run();
  end

endmodule
