module audio_array
  import audio_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        frame_sync,

  input  logic [31:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tdest,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [7:0]  m_axis_tdest,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,
  input  logic        bist_mode
);

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset, extended after the synchronizer releases
  logic       core_reset_sync;
  logic [4:0] reset_extension;
  logic       core_reset;

  reset_synchronizer u_core_reset_synchronizer (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset_sync)
  );

  always_ff @(posedge clk) begin
    if (core_reset_sync) begin
      reset_extension <= 5'd16;
    end else if (reset_extension != 5'd0) begin
      reset_extension <= reset_extension - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_reset <= core_reset_sync || reset_extension != 5'd0;
  end

  // core-in-reset level for the APB side
  logic [5:0] reset_hold;
  logic       core_in_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_hold <= 6'd32;
    end else if (reset_hold != 6'd0) begin
      reset_hold <= reset_hold - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= core_reset || reset_hold != 6'd0;
  end

  // reset copies, one per unit and one beside each tile
  logic             scheduler_reset;
  logic             router_reset;
  logic             register_reset;
  logic             bist_reset;
  logic [TILES-1:0] tile_reset;

  always_ff @(posedge clk) begin
    scheduler_reset <= core_reset;
    router_reset <= core_reset;
    register_reset <= core_reset;
    bist_reset <= core_reset;
    tile_reset <= {TILES{core_reset}};
  end

  // APB reset
  logic apb_reset;

  reset_synchronizer u_apb_reset_synchronizer (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  // static mode input
  logic bist_mode_registered;

  always_ff @(posedge clk) begin
    bist_mode_registered <= bist_mode;
  end

  // tile ports
  logic [TILES-1:0]                     clock_enable;
  logic                                 pass_start;
  logic [SLOT_BITS-1:0]                 pass_slot;
  logic                                 pass_parity;
  logic [TILES-1:0][LANES-1:0]          pass_lane_enable;
  logic [TILES-1:0]                     pass_done;
  logic [TILES-1:0]                     sample_in_valid;
  logic [SAMPLE_BEAT_BITS-1:0]          sample_in_beat;
  logic [TILES-1:0][LANES-1:0]          sample_in_done;
  logic [TILES-1:0]                     sample_out_request;
  logic [LANE_BITS-1:0]                 sample_out_lane;
  logic [TILES-1:0]                     sample_out_done;
  logic [TILES-1:0][READBACK_BITS-1:0]  sample_out_data;
  logic [TILES-1:0]                     config_valid;
  logic [CONFIG_BEAT_BITS-1:0]          config_beat;
  logic [TILES-1:0]                     config_done;
  logic [TILES-1:0][READBACK_BITS-1:0]  config_rdata;
  logic [TILES-1:0]                     bist_fail;

  // row ends and scan outputs are left open
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES-1:0][31:0]               shift_east_out;
  logic [TILES-1:0][31:0]               shift_west_out;
  logic [TILES-1:0][1:0]                tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // scheduler and router
  logic                     frame_start;
  logic                     frame_parity;
  logic [CHANNELS-1:0]      channel_enable;
  logic [CHANNELS-1:0]      acceptance;
  logic [SLOTS*TILES*LANES-1:0] processing;
  logic [SLOTS-1:0]         slot_occupied;
  logic [SLOTS-1:0]         slot_onehot;
  logic [TILES*LANES-1:0]   slot_mask;
  logic [SLOT_BITS-1:0]     lookup_slot;
  logic [4:0]               lookup_position;
  logic                     channel_accepted;
  logic [ENABLE_WORDS-1:0]  enable_word_hit;
  logic [31:0]              enable_word;
  logic [1:0]               samples_pending;
  logic                     pass_room;
  logic                     sample_hold;
  logic                     launch;
  logic [SLOT_BITS-1:0]     launch_slot;
  logic [TILES*LANES-1:0]   launch_mask;
  logic                     launch_last;
  logic                     finish;
  logic                     mark_last;
  logic [TILES-1:0]         sample_busy;
  logic [TILES-1:0]         output_busy;
  logic [TILES-1:0]         config_busy;
  logic                     clear_overrun;
  logic                     clear_dropped;
  logic                     overrun;
  logic [15:0]              dropped_passes;
  logic                     frame_in_progress;
  logic                     bist_start;
  logic                     output_waiting;
  logic [TILE_BITS-1:0]     output_tile;
  logic [READBACK_BITS-1:0] output_chain_data;

  channel_scheduler u_channel_scheduler (
    .clk               (clk),
    .reset             (scheduler_reset),
    .bist_mode         (bist_mode_registered),
    .scan_en           (scan_en),
    .clear_sets        (bist_start),
    .frame_sync        (frame_sync),
    .channel_enable    (channel_enable),
    .frame_start       (frame_start),
    .frame_parity      (frame_parity),
    .acceptance        (acceptance),
    .processing        (processing),
    .slot_occupied     (slot_occupied),
    .slot_onehot       (slot_onehot),
    .slot_mask         (slot_mask),
    .samples_pending   (samples_pending),
    .pass_room         (pass_room),
    .sample_hold       (sample_hold),
    .launch            (launch),
    .launch_slot       (launch_slot),
    .launch_mask       (launch_mask),
    .launch_last       (launch_last),
    .finish            (finish),
    .mark_last         (mark_last),
    .pass_start        (pass_start),
    .pass_slot         (pass_slot),
    .pass_parity       (pass_parity),
    .pass_lane_enable  (pass_lane_enable),
    .pass_done         (pass_done),
    .sample_busy       (sample_busy),
    .output_busy       (output_busy),
    .config_busy       (config_busy),
    .clock_enable      (clock_enable),
    .clear_overrun     (clear_overrun),
    .clear_dropped     (clear_dropped),
    .overrun           (overrun),
    .dropped_passes    (dropped_passes),
    .frame_in_progress (frame_in_progress)
  );

  sample_router u_sample_router (
    .clk                (clk),
    .reset              (router_reset),
    .stream_reset       (core_reset_sync),
    .bist_mode          (bist_mode_registered),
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

  // channel-set lookups, one a column of tiles, chained from the east column to the west one
  logic [COLUMNS:0]                         column_accepted;
  logic [COLUMNS:0][31:0]                   column_word;
  logic [COLUMNS:0][SLOTS-1:0]              column_occupied;
  logic [COLUMNS-1:0][COLUMN_POSITIONS-1:0] column_mask;

  assign column_accepted[COLUMNS] = 1'b0;
  assign column_word[COLUMNS] = '0;
  assign column_occupied[COLUMNS] = '0;

  for (genvar s = 0; s < COLUMNS; s++) begin : g_column
    logic [COLUMN_BITS-1:0] enable_bits;
    logic [COLUMN_BITS-1:0] acceptance_bits;
    logic [COLUMN_BITS-1:0] processing_bits;

    always_comb begin
      enable_bits = '0;
      acceptance_bits = '0;
      for (int k = 0; k < SLOTS; k++) begin
        for (int j = 0; j < COLUMN_POSITIONS; j++) begin
          automatic int number = k * TILES * LANES + column_position(s, j);
          if (number < CHANNELS) begin
            enable_bits[k * COLUMN_POSITIONS + j] = channel_enable[number];
            acceptance_bits[k * COLUMN_POSITIONS + j] = acceptance[number];
          end
          processing_bits[k * COLUMN_POSITIONS + j] = processing[number];
        end
      end
    end

    channel_column #(
      .COLUMN (s)
    ) u_lookup (
      .enable_bits           (enable_bits),
      .acceptance_bits       (acceptance_bits),
      .processing_bits       (processing_bits),
      .frame_start           (frame_start),
      .channel_slot          (lookup_slot),
      .channel_position      (lookup_position),
      .channel_accepted_east (column_accepted[s + 1]),
      .channel_accepted      (column_accepted[s]),
      .enable_word_hit       (enable_word_hit),
      .enable_word_east      (column_word[s + 1]),
      .enable_word           (column_word[s]),
      .slot_occupied_east    (column_occupied[s + 1]),
      .slot_occupied         (column_occupied[s]),
      .slot_onehot           (slot_onehot),
      .slot_mask             (column_mask[s])
    );

    for (genvar j = 0; j < COLUMN_POSITIONS; j++) begin : g_position
      assign slot_mask[column_position(s, j)] = column_mask[s][j];
    end
  end

  assign channel_accepted = column_accepted[0];
  assign enable_word = column_word[0];
  assign slot_occupied = column_occupied[0];

  // registers and memory window
  logic                             bist_running;
  logic                             bist_done;
  logic [TILES*MACROS_PER_TILE-1:0] bist_fail_map;
  logic                             readback_waiting;
  logic [TILE_BITS-1:0]             readback_tile;
  logic [READBACK_BITS-1:0]         readback_data;
  logic [CONFIG_BEAT_BITS-1:0]      window_beat;
  logic [CONFIG_BEAT_BITS-1:0]      bist_command;

  apb_register_file u_apb_register_file (
    .clk               (clk),
    .reset             (register_reset),
    .core_in_reset     (core_in_reset),
    .bist_mode         (bist_mode_registered),
    .scan_en           (scan_en),
    .pclk              (pclk),
    .apb_reset         (apb_reset),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .channel_enable    (channel_enable),
    .enable_word_hit   (enable_word_hit),
    .enable_word       (enable_word),
    .overrun           (overrun),
    .frame_in_progress (frame_in_progress),
    .dropped_passes    (dropped_passes),
    .clear_overrun     (clear_overrun),
    .clear_dropped     (clear_dropped),
    .bist_done         (bist_done),
    .bist_running      (bist_running),
    .bist_fail_map     (bist_fail_map),
    .bist_start        (bist_start),
    .config_valid      (config_valid),
    .config_beat       (window_beat),
    .config_done       (config_done),
    .readback_waiting  (readback_waiting),
    .readback_tile     (readback_tile),
    .readback_data     (readback_data),
    .config_busy       (config_busy)
  );

  // read-back chains along the spine to the router and the register file
  readback_chain #(
    .WIDTH    (READBACK_BITS),
    .EASTWARD (OUTPUT_CHAIN_EASTWARD)
  ) u_output_chain (
    .clk       (clk),
    .reset     (router_reset),
    .scan_en   (scan_en),
    .active    (output_waiting),
    .select    (output_tile),
    .tile_data (sample_out_data),
    .data      (output_chain_data)
  );

  readback_chain #(
    .WIDTH    (READBACK_BITS),
    .EASTWARD (MEMORY_CHAIN_EASTWARD)
  ) u_readback_chain (
    .clk       (clk),
    .reset     (register_reset),
    .scan_en   (scan_en),
    .active    (readback_waiting),
    .select    (readback_tile),
    .tile_data (config_rdata),
    .data      (readback_data)
  );

  mbist_controller u_mbist_controller (
    .clk          (clk),
    .reset        (bist_reset),
    .bist_mode    (bist_mode_registered),
    .scan_en      (scan_en),
    .start        (bist_start),
    .command      (bist_command),
    .bist_fail    (bist_fail),
    .running      (bist_running),
    .done         (bist_done),
    .fail_map     (bist_fail_map)
  );

  // march operations in bist mode, where the memory window takes no access
  assign config_beat = bist_mode_registered ? bist_command : window_beat;

  // tiles, lower row 0 to 3 and upper row 4 to 7

  audio_tile u_tile_0 (
    .clk                (clk),
    .reset              (tile_reset[0]),
    .clock_enable       (clock_enable[0]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[0]),
    .shift_west_end     (1'b1),
    .shift_east_end     (1'b0),
    .shift_east_in      ('0),
    .shift_east_out     (shift_east_out[0]),
    .shift_west_in      (shift_west_out[1]),
    .shift_west_out     (shift_west_out[0]),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_parity        (pass_parity),
    .pass_lane_enable   (pass_lane_enable[0]),
    .pass_done          (pass_done[0]),
    .sample_in_valid    (sample_in_valid[0]),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done[0]),
    .sample_out_request (sample_out_request[0]),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done[0]),
    .sample_out_data    (sample_out_data[0]),
    .config_valid       (config_valid[0]),
    .config_beat        (config_beat),
    .config_done        (config_done[0]),
    .config_rdata       (config_rdata[0]),
    .bist_mode          (bist_mode_registered),
    .bist_fail          (bist_fail[0])
  );

  audio_tile u_tile_1 (
    .clk                (clk),
    .reset              (tile_reset[1]),
    .clock_enable       (clock_enable[1]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[1]),
    .shift_west_end     (1'b0),
    .shift_east_end     (1'b0),
    .shift_east_in      (shift_east_out[0]),
    .shift_east_out     (shift_east_out[1]),
    .shift_west_in      (shift_west_out[2]),
    .shift_west_out     (shift_west_out[1]),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_parity        (pass_parity),
    .pass_lane_enable   (pass_lane_enable[1]),
    .pass_done          (pass_done[1]),
    .sample_in_valid    (sample_in_valid[1]),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done[1]),
    .sample_out_request (sample_out_request[1]),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done[1]),
    .sample_out_data    (sample_out_data[1]),
    .config_valid       (config_valid[1]),
    .config_beat        (config_beat),
    .config_done        (config_done[1]),
    .config_rdata       (config_rdata[1]),
    .bist_mode          (bist_mode_registered),
    .bist_fail          (bist_fail[1])
  );

  audio_tile u_tile_2 (
    .clk                (clk),
    .reset              (tile_reset[2]),
    .clock_enable       (clock_enable[2]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[2]),
    .shift_west_end     (1'b0),
    .shift_east_end     (1'b0),
    .shift_east_in      (shift_east_out[1]),
    .shift_east_out     (shift_east_out[2]),
    .shift_west_in      (shift_west_out[3]),
    .shift_west_out     (shift_west_out[2]),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_parity        (pass_parity),
    .pass_lane_enable   (pass_lane_enable[2]),
    .pass_done          (pass_done[2]),
    .sample_in_valid    (sample_in_valid[2]),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done[2]),
    .sample_out_request (sample_out_request[2]),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done[2]),
    .sample_out_data    (sample_out_data[2]),
    .config_valid       (config_valid[2]),
    .config_beat        (config_beat),
    .config_done        (config_done[2]),
    .config_rdata       (config_rdata[2]),
    .bist_mode          (bist_mode_registered),
    .bist_fail          (bist_fail[2])
  );

  audio_tile u_tile_3 (
    .clk                (clk),
    .reset              (tile_reset[3]),
    .clock_enable       (clock_enable[3]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[3]),
    .shift_west_end     (1'b0),
    .shift_east_end     (1'b1),
    .shift_east_in      (shift_east_out[2]),
    .shift_east_out     (shift_east_out[3]),
    .shift_west_in      ('0),
    .shift_west_out     (shift_west_out[3]),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_parity        (pass_parity),
    .pass_lane_enable   (pass_lane_enable[3]),
    .pass_done          (pass_done[3]),
    .sample_in_valid    (sample_in_valid[3]),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done[3]),
    .sample_out_request (sample_out_request[3]),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done[3]),
    .sample_out_data    (sample_out_data[3]),
    .config_valid       (config_valid[3]),
    .config_beat        (config_beat),
    .config_done        (config_done[3]),
    .config_rdata       (config_rdata[3]),
    .bist_mode          (bist_mode_registered),
    .bist_fail          (bist_fail[3])
  );

  audio_tile u_tile_4 (
    .clk                (clk),
    .reset              (tile_reset[4]),
    .clock_enable       (clock_enable[4]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[4]),
    .shift_west_end     (1'b1),
    .shift_east_end     (1'b0),
    .shift_east_in      ('0),
    .shift_east_out     (shift_east_out[4]),
    .shift_west_in      (shift_west_out[5]),
    .shift_west_out     (shift_west_out[4]),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_parity        (pass_parity),
    .pass_lane_enable   (pass_lane_enable[4]),
    .pass_done          (pass_done[4]),
    .sample_in_valid    (sample_in_valid[4]),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done[4]),
    .sample_out_request (sample_out_request[4]),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done[4]),
    .sample_out_data    (sample_out_data[4]),
    .config_valid       (config_valid[4]),
    .config_beat        (config_beat),
    .config_done        (config_done[4]),
    .config_rdata       (config_rdata[4]),
    .bist_mode          (bist_mode_registered),
    .bist_fail          (bist_fail[4])
  );

  audio_tile u_tile_5 (
    .clk                (clk),
    .reset              (tile_reset[5]),
    .clock_enable       (clock_enable[5]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[5]),
    .shift_west_end     (1'b0),
    .shift_east_end     (1'b0),
    .shift_east_in      (shift_east_out[4]),
    .shift_east_out     (shift_east_out[5]),
    .shift_west_in      (shift_west_out[6]),
    .shift_west_out     (shift_west_out[5]),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_parity        (pass_parity),
    .pass_lane_enable   (pass_lane_enable[5]),
    .pass_done          (pass_done[5]),
    .sample_in_valid    (sample_in_valid[5]),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done[5]),
    .sample_out_request (sample_out_request[5]),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done[5]),
    .sample_out_data    (sample_out_data[5]),
    .config_valid       (config_valid[5]),
    .config_beat        (config_beat),
    .config_done        (config_done[5]),
    .config_rdata       (config_rdata[5]),
    .bist_mode          (bist_mode_registered),
    .bist_fail          (bist_fail[5])
  );

  audio_tile u_tile_6 (
    .clk                (clk),
    .reset              (tile_reset[6]),
    .clock_enable       (clock_enable[6]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[6]),
    .shift_west_end     (1'b0),
    .shift_east_end     (1'b0),
    .shift_east_in      (shift_east_out[5]),
    .shift_east_out     (shift_east_out[6]),
    .shift_west_in      (shift_west_out[7]),
    .shift_west_out     (shift_west_out[6]),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_parity        (pass_parity),
    .pass_lane_enable   (pass_lane_enable[6]),
    .pass_done          (pass_done[6]),
    .sample_in_valid    (sample_in_valid[6]),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done[6]),
    .sample_out_request (sample_out_request[6]),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done[6]),
    .sample_out_data    (sample_out_data[6]),
    .config_valid       (config_valid[6]),
    .config_beat        (config_beat),
    .config_done        (config_done[6]),
    .config_rdata       (config_rdata[6]),
    .bist_mode          (bist_mode_registered),
    .bist_fail          (bist_fail[6])
  );

  audio_tile u_tile_7 (
    .clk                (clk),
    .reset              (tile_reset[7]),
    .clock_enable       (clock_enable[7]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (tile_scan_out[7]),
    .shift_west_end     (1'b0),
    .shift_east_end     (1'b1),
    .shift_east_in      (shift_east_out[6]),
    .shift_east_out     (shift_east_out[7]),
    .shift_west_in      ('0),
    .shift_west_out     (shift_west_out[7]),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_parity        (pass_parity),
    .pass_lane_enable   (pass_lane_enable[7]),
    .pass_done          (pass_done[7]),
    .sample_in_valid    (sample_in_valid[7]),
    .sample_in_beat     (sample_in_beat),
    .sample_in_done     (sample_in_done[7]),
    .sample_out_request (sample_out_request[7]),
    .sample_out_lane    (sample_out_lane),
    .sample_out_done    (sample_out_done[7]),
    .sample_out_data    (sample_out_data[7]),
    .config_valid       (config_valid[7]),
    .config_beat        (config_beat),
    .config_done        (config_done[7]),
    .config_rdata       (config_rdata[7]),
    .bist_mode          (bist_mode_registered),
    .bist_fail          (bist_fail[7])
  );

endmodule
