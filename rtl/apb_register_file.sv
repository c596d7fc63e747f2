module apb_register_file
  import audio_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               core_in_reset,
  input  logic                               bist_mode,
  input  logic                               scan_en,

  input  logic                               pclk,
  input  logic                               apb_reset,
  input  logic                               psel,
  input  logic                               penable,
  input  logic                               pwrite,
  input  logic [11:0]                        paddr,
  input  logic [31:0]                        pwdata,
  output logic [31:0]                        prdata,
  output logic                               pready,
  output logic                               pslverr,
  output logic                               irq,

  output logic [CHANNELS-1:0]                channel_enable,
  output logic [ENABLE_WORDS-1:0]            enable_word_hit,
  input  logic [31:0]                        enable_word,
  input  logic                               overrun,
  input  logic                               frame_in_progress,
  input  logic [15:0]                        dropped_passes,
  output logic                               clear_overrun,
  output logic                               clear_dropped,
  input  logic                               bist_done,
  input  logic                               bist_running,
  input  logic [TILES*MACROS_PER_TILE-1:0]   bist_fail_map,
  output logic                               bist_start,

  output logic [TILES-1:0]                   config_valid,
  output logic [CONFIG_BEAT_BITS-1:0]        config_beat,
  input  logic [TILES-1:0]                   config_done,
  output logic                               readback_waiting,
  output logic [TILE_BITS-1:0]               readback_tile,
  input  logic [READBACK_BITS-1:0]           readback_data,
  output logic [TILES-1:0]                   config_busy
);

  // word addresses
  localparam logic [9:0] ARRAY_INFO = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] IRQ_ENABLE = 10'h002;
  localparam logic [9:0] DROPPED_PASSES = 10'h003;
  localparam logic [9:0] CHANNEL_ENABLE = 10'h008;
  localparam logic [9:0] MEM_SELECT = 10'h010;
  localparam logic [9:0] MEM_DATA = 10'h011;
  localparam logic [9:0] MEM_DATA_HIGH = 10'h012;
  localparam logic [9:0] BIST_CONTROL = 10'h014;
  localparam logic [9:0] BIST_FAIL = 10'h015;

  // handshake with the pclk side
  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        bridge_write;
  logic [11:0] bridge_address;
  logic [31:0] bridge_wdata;
  logic [31:0] response_data;
  logic        response_error;
  logic        interrupt;

  apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .reset           (apb_reset),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .request         (request),
    .command_write   (bridge_write),
    .command_address (bridge_address),
    .command_wdata   (bridge_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .core_in_reset   (core_in_reset),
    .interrupt       (interrupt)
  );

  synchronizer u_request_synchronizer (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WINDOW,
    COMPLETE,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          armed;
  logic          accept;

  // a request is taken only after it has been seen low, and an access whose request fell
  // completes without an acknowledge, so that a stale acknowledge never ends a new access
  assign accept = state == IDLE && request_sync && armed;

  // access clock
  logic access_clock;

  clock_gate u_access_clock_gate (
    .clk         (clk),
    .enable      (reset | accept | (state != IDLE)),
    .test_enable (scan_en),
    .gated_clock (access_clock)
  );

  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_wdata;

  always_ff @(posedge access_clock) begin
    if (accept) begin
      command_write <= bridge_write;
      command_address <= bridge_address;
      command_wdata <= bridge_wdata;
    end
  end

  // decode, registered a cycle before the access executes
  localparam int FAIL_WORDS = 3;

  logic [9:0]              word;
  logic                    hit_info;
  logic                    hit_status;
  logic                    hit_irq;
  logic                    hit_dropped;
  logic [ENABLE_WORDS-1:0] hit_enable;
  logic                    hit_select;
  logic                    hit_data;
  logic                    hit_data_high;
  logic                    hit_bist;
  logic [FAIL_WORDS-1:0]   hit_fail;
  logic                    mapped;
  logic                    window_access;

  logic                    aligned;

  assign word = command_address[11:2];
  assign aligned = command_address[1:0] == 2'b00;

  always_ff @(posedge access_clock) begin
    if (state == DECODE) begin
      hit_info <= aligned && word == ARRAY_INFO;
      hit_status <= aligned && word == STATUS;
      hit_irq <= aligned && word == IRQ_ENABLE;
      hit_dropped <= aligned && word == DROPPED_PASSES;
      for (int n = 0; n < ENABLE_WORDS; n++) begin
        hit_enable[n] <= aligned && word == CHANNEL_ENABLE + 10'(n);
      end
      hit_select <= aligned && word == MEM_SELECT;
      hit_data <= aligned && word == MEM_DATA;
      hit_data_high <= aligned && word == MEM_DATA_HIGH;
      hit_bist <= aligned && word == BIST_CONTROL;
      for (int n = 0; n < FAIL_WORDS; n++) begin
        hit_fail[n] <= aligned && word == BIST_FAIL + 10'(n);
      end
    end
  end

  // memory select fields
  logic [7:0]           select_address;
  logic [1:0]           select_memory;
  logic [LANE_BITS-1:0] select_lane;
  logic [TILE_BITS-1:0] select_tile;
  logic                 select_all_lanes;
  logic                 select_all_tiles;

  assign window_access = hit_data || hit_data_high;
  assign mapped = hit_info || hit_status || hit_irq || hit_dropped || (|hit_enable) || hit_select
                  || window_access || hit_bist || (|hit_fail);

  // read data
  logic [31:0]                   read_value;
  logic [FAIL_WORDS-1:0][31:0]   fail_words;
  logic                          irq_enable;

  always_comb begin
    fail_words = (FAIL_WORDS * 32)'(bist_fail_map);
    read_value = {32{hit_info}} & {8'd0, 8'(SLOTS), 8'(TILES), 8'(LANES)};
    read_value |= {32{hit_status}} & {27'd0, bist_running, |bist_fail_map, bist_done, frame_in_progress, overrun};
    read_value |= {32{hit_irq}} & {31'd0, irq_enable};
    read_value |= {32{hit_dropped}} & {16'd0, dropped_passes};
    read_value |= {32{hit_select}} & {14'd0, select_all_tiles, select_all_lanes, 1'b0, 3'(select_tile),
                                      2'(select_lane), select_memory, select_address};
    read_value |= enable_word;
    for (int n = 0; n < FAIL_WORDS; n++) begin
      read_value |= {32{hit_fail[n]}} & fail_words[n];
    end
  end

  assign enable_word_hit = hit_enable;

  // memory window
  logic        window_start;
  logic        window_done;
  logic [31:0] window_rdata;

  assign window_start = state == EXECUTE && window_access && !bist_mode;

  memory_window u_memory_window (
    .clk              (access_clock),
    .reset            (reset),
    .start            (window_start),
    .write            (command_write),
    .high             (hit_data_high),
    .memory           (select_memory),
    .lane             (select_lane),
    .tile             (select_tile),
    .all_lanes        (select_all_lanes),
    .all_tiles        (select_all_tiles),
    .address          (select_address),
    .wdata            (command_wdata),
    .done             (window_done),
    .rdata            (window_rdata),
    .config_valid     (config_valid),
    .config_beat      (config_beat),
    .config_done      (config_done),
    .readback_waiting (readback_waiting),
    .readback_tile    (readback_tile),
    .readback_data    (readback_data),
    .config_busy      (config_busy)
  );

  // access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            armed <= 1'b0;
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (window_start) begin
            state <= WINDOW;
          end else begin
            state <= COMPLETE;
          end
        end

        WINDOW: begin
          if (window_done) begin
            state <= COMPLETE;
          end
        end

        COMPLETE: begin
          if (!armed && request_sync) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response, held while the acknowledge is high
  always_ff @(posedge access_clock) begin
    if (state == EXECUTE && !window_start) begin
      response_data <= command_write ? 32'd0 : read_value;
      response_error <= !mapped || window_access;
    end else if (state == WINDOW && window_done) begin
      response_data <= command_write ? 32'd0 : window_rdata;
      response_error <= 1'b0;
    end
  end

  // register writes
  logic write_strobe;
  logic bist_start_write;

  assign write_strobe = state == EXECUTE && command_write && mapped;
  assign bist_start_write = write_strobe && hit_bist && command_wdata[0] && bist_mode;

  always_ff @(posedge access_clock) begin
    if (reset) begin
      channel_enable <= '0;
      irq_enable <= 1'b0;
    end else if (bist_start_write) begin
      // a BIST start disables every channel
      channel_enable <= '0;
    end else if (write_strobe) begin
      if (hit_irq) begin
        irq_enable <= command_wdata[0];
      end
      for (int n = 0; n < ENABLE_WORDS; n++) begin
        if (hit_enable[n]) begin
          channel_enable[n*32 +: 32] <= command_wdata;
        end
      end
    end
  end

  // the window select keeps its value through a core reset
  always_ff @(posedge access_clock) begin
    if (write_strobe && hit_select) begin
      select_address <= command_wdata[7:0];
      select_memory <= command_wdata[9:8];
      select_lane <= command_wdata[10 +: LANE_BITS];
      select_tile <= command_wdata[12 +: TILE_BITS];
      select_all_lanes <= command_wdata[16];
      select_all_tiles <= command_wdata[17];
    end else if (state == WINDOW && window_done && hit_data) begin
      select_address <= select_address + 8'd1;
    end
  end

  // events to the scheduler and the BIST controller
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_overrun <= 1'b0;
      clear_dropped <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      clear_overrun <= write_strobe && hit_status && command_wdata[0];
      clear_dropped <= write_strobe && hit_dropped;
      bist_start <= bist_start_write;
    end
  end

  // interrupt, one register before the crossing
  always_ff @(posedge clk) begin
    if (reset) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= overrun & irq_enable;
    end
  end

endmodule
