module apb_bridge (
  input  logic        pclk,
  input  logic        reset,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        request,
  output logic        command_write,
  output logic [11:0] command_address,
  output logic [31:0] command_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_in_reset,
  input  logic        interrupt
);

  // port registers
  logic        select_captured;
  logic        enable_captured;
  logic        write_captured;
  logic [11:0] address_captured;
  logic [31:0] wdata_captured;

  always_ff @(posedge pclk) begin
    select_captured <= psel;
    enable_captured <= penable;
    write_captured <= pwrite;
    address_captured <= paddr;
    wdata_captured <= pwdata;
  end

  // crossings from the core
  logic acknowledge_sync;
  logic core_in_reset_sync;

  synchronizer u_acknowledge_synchronizer (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer u_core_reset_synchronizer (
    .clk      (pclk),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_sync)
  );

  synchronizer u_interrupt_synchronizer (
    .clk      (pclk),
    .data_in  (interrupt),
    .data_out (irq)
  );

  // transfer control
  typedef enum logic [1:0] {
    IDLE,
    WAIT_RELEASE,
    WAIT_ACKNOWLEDGE
  } bridge_state_t;

  bridge_state_t state;
  logic          served;
  logic          start;

  // the captured access phase also starts a transfer, so that one begun just after a reset is served
  assign start = state == IDLE && select_captured && (!enable_captured || !served);

  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      served <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (!enable_captured) begin
        served <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            if (core_in_reset_sync) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              served <= 1'b1;
            end else begin
              state <= WAIT_RELEASE;
            end
          end
        end

        WAIT_RELEASE: begin
          if (core_in_reset_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            served <= 1'b1;
            state <= IDLE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (core_in_reset_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            served <= 1'b1;
            request <= 1'b0;
            state <= IDLE;
          end else if (acknowledge_sync) begin
            prdata <= response_data;
            pready <= 1'b1;
            pslverr <= response_error;
            served <= 1'b1;
            request <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command held while the request is high
  always_ff @(posedge pclk) begin
    if (start) begin
      command_write <= write_captured;
      command_address <= address_captured;
      command_wdata <= wdata_captured;
    end
  end

endmodule
