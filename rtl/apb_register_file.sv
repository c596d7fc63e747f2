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
  output logic                               config_write,
  output logic                               config_broadcast,
  output logic                               config_high,
  output logic [1:0]                         config_memory,
  output logic [LANE_BITS-1:0]               config_lane,
  output logic [7:0]                         config_address,
  output logic [31:0]                        config_wdata,
  input  logic [TILES-1:0]                   config_done,
  input  logic [TILES-1:0][31:0]             config_rdata,
  output logic [TILES-1:0]                   config_busy
);

  localparam int ENABLE_WORDS = CHANNELS / 32;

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
    EXECUTE,
    WINDOW,
    COMPLETE,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          armed;
  logic          accept;

  // a request is taken only after it has been seen low, and an access whose request fell is never acknowledged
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

  // decode
  logic [9:0] word;
  logic       aligned;
  logic       window_access;
  logic       mapped;
  logic       window_error;

  // memory select fields
  logic [7:0]           select_address;
  logic [1:0]           select_memory;
  logic [LANE_BITS-1:0] select_lane;
  logic [TILE_BITS-1:0] select_tile;
  logic                 select_all_lanes;
  logic                 select_all_tiles;

  always_comb begin
    word = command_address[11:2];
    aligned = command_address[1:0] == 2'b00;
    window_access = word == MEM_DATA || word == MEM_DATA_HIGH;
    mapped = aligned && (word <= DROPPED_PASSES
                         || (word >= CHANNEL_ENABLE && word < CHANNEL_ENABLE + 10'(ENABLE_WORDS))
                         || word == MEM_SELECT || window_access
                         || (word >= BIST_CONTROL && word <= BIST_FAIL + 10'd2));
    window_error = bist_mode || select_memory == 2'd3;
  end

  // read data
  logic [31:0]                          read_value;
  logic [2:0][31:0]                     fail_words;
  logic [ENABLE_WORDS-1:0][31:0]        enable_words;
  logic                                 irq_enable;

  always_comb begin
    fail_words = 96'(bist_fail_map);
    enable_words = channel_enable;
    read_value = '0;
    case (word)
      ARRAY_INFO: read_value = {8'd0, 8'(SLOTS), 8'(TILES), 8'(LANES)};
      STATUS: read_value = {27'd0, bist_running, |bist_fail_map, bist_done, frame_in_progress, overrun};
      IRQ_ENABLE: read_value = {31'd0, irq_enable};
      DROPPED_PASSES: read_value = {16'd0, dropped_passes};
      MEM_SELECT: read_value = {14'd0, select_all_tiles, select_all_lanes, 1'b0, 3'(select_tile),
                                2'(select_lane), select_memory, select_address};
      BIST_FAIL: read_value = fail_words[0];
      BIST_FAIL + 10'd1: read_value = fail_words[1];
      BIST_FAIL + 10'd2: read_value = fail_words[2];
      default: begin
        for (int n = 0; n < ENABLE_WORDS; n++) begin
          if (word == CHANNEL_ENABLE + 10'(n)) begin
            read_value = enable_words[n];
          end
        end
      end
    endcase
  end

  // memory window
  logic        window_start;
  logic        window_done;
  logic [31:0] window_rdata;

  assign window_start = state == EXECUTE && mapped && window_access && !window_error;

  memory_window u_memory_window (
    .clk              (access_clock),
    .reset            (reset),
    .start            (window_start),
    .write            (command_write),
    .high             (word == MEM_DATA_HIGH),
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
    .config_write     (config_write),
    .config_broadcast (config_broadcast),
    .config_high      (config_high),
    .config_memory    (config_memory),
    .config_lane      (config_lane),
    .config_address   (config_address),
    .config_wdata     (config_wdata),
    .config_done      (config_done),
    .config_rdata     (config_rdata),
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
            state <= EXECUTE;
          end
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

  assign write_strobe = state == EXECUTE && command_write && mapped;

  always_ff @(posedge access_clock) begin
    if (reset) begin
      channel_enable <= '0;
      irq_enable <= 1'b0;
    end else if (write_strobe) begin
      if (word == IRQ_ENABLE) begin
        irq_enable <= command_wdata[0];
      end
      for (int n = 0; n < ENABLE_WORDS; n++) begin
        if (word == CHANNEL_ENABLE + 10'(n)) begin
          channel_enable[n*32 +: 32] <= command_wdata;
        end
      end
    end
  end

  // the window select keeps its value through a core reset
  always_ff @(posedge access_clock) begin
    if (write_strobe && word == MEM_SELECT) begin
      select_address <= command_wdata[7:0];
      select_memory <= command_wdata[9:8];
      select_lane <= command_wdata[10 +: LANE_BITS];
      select_tile <= command_wdata[12 +: TILE_BITS];
      select_all_lanes <= command_wdata[16];
      select_all_tiles <= command_wdata[17];
    end else if (state == WINDOW && window_done && word == MEM_DATA) begin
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
      clear_overrun <= write_strobe && word == STATUS && command_wdata[0];
      clear_dropped <= write_strobe && word == DROPPED_PASSES;
      bist_start <= write_strobe && word == BIST_CONTROL && command_wdata[0] && bist_mode;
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
