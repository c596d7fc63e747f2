// invariants that the mutant proofs take from the array, checked while the top-level bench runs

// a tile takes a pass start only where its next cycle begins the pass
module pass_start_monitor (
  input logic clk,
  input logic reset,
  input logic clock_enable,
  input logic scan_en,
  input logic bist_mode,
  input logic pass_start
);

  logic allowed;
  logic reset_seen = 1'b0;
  longint unsigned taken = 0;

  pass_start_rule u_rule (
    .clk          (clk),
    .reset        (reset),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .allowed      (allowed)
  );

  // judged from the first reset on, since the proofs start from any power-up state
  always @(posedge clk) begin
    reset_seen <= reset_seen || reset === 1'b1;
    if (reset_seen && pass_start === 1'b1 && (clock_enable === 1'b1 || scan_en === 1'b1)) begin
      taken++;
      if (allowed !== 1'b1) begin
        $error("mutant_invariants: %m takes a pass start at %0t in reset (bist_mode %b)",
               $time, bist_mode);
      end
    end
  end

  final begin
    $display("mutant_invariants: %m pass starts %0d", taken);
  end

endmodule

// the router registers a write-back only for a lane position with a sample in flight
module write_back_monitor
  import audio_pkg::*;
(
  input logic                            clk,
  input logic                            reset,
  input logic [TILES*LANES-1:0][1:0]     lane_count,
  input logic [TILES*LANES-1:0]          in_done_captured,
  input logic [TILES*LANES-1:0]          in_done_previous
);

  logic reset_seen = 1'b0;
  longint unsigned written = 0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || reset === 1'b1;
    if (reset_seen && reset === 1'b0) begin
      for (int p = 0; p < TILES * LANES; p++) begin
        if ((in_done_captured[p] ^ in_done_previous[p]) === 1'b1) begin
          written++;
          if (lane_count[p] === 2'd0) begin
            $error("mutant_invariants: %m registers a write-back at %0t for position %0d with no sample in flight",
                   $time, p);
          end
        end
      end
    end
  end

  final begin
    $display("mutant_invariants: %m write-backs %0d", written);
  end

endmodule

// while a pass runs, the pass base and input address are those of the slot and parity that the
// sequencer held a cycle earlier
module pass_base_monitor
  import audio_pkg::*;
(
  input logic                 clk,
  input logic                 reset,
  input logic                 pass_active,
  input logic [SLOT_BITS-1:0] pass_slot,
  input logic                 pass_parity,
  input logic [7:0]           pass_base,
  input logic [7:0]           pass_input_address
);

  logic [SLOT_BITS-1:0] slot_last;
  logic                 parity_last;
  logic                 reset_seen = 1'b0;
  longint unsigned      checked = 0;

  always @(posedge clk) begin
    if (reset_seen && reset === 1'b0 && pass_active === 1'b1) begin
      checked++;
      if (pass_base !== slot_base(slot_last)
          || pass_input_address !== slot_base(slot_last) + 8'(WORDS - 2) + 8'(parity_last)) begin
        $error("mutant_invariants: %m at %0t holds base %0d and input address %0d for slot %0d parity %b",
               $time, pass_base, pass_input_address, slot_last, parity_last);
      end
    end
    slot_last <= pass_slot;
    parity_last <= pass_parity;
    reset_seen <= reset_seen || reset === 1'b1;
  end

  final begin
    $display("mutant_invariants: %m pass cycles %0d", checked);
  end

endmodule

// a lane makes no pass access in the cycle that begins a pass
module pass_access_monitor (
  input logic clk,
  input logic reset,
  input logic pass_start,
  input logic pass_active,
  input logic pass_coefficient_access,
  input logic pass_state_access
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || reset === 1'b1;
    if (reset_seen && reset === 1'b0 && pass_start === 1'b1 && pass_active === 1'b0
        && (pass_coefficient_access !== 1'b0 || pass_state_access !== 1'b0)) begin
      $error("mutant_invariants: %m accesses a memory at %0t in the cycle that begins a pass", $time);
    end
  end

endmodule

// a queue is never popped while empty
module queue_pop_monitor (
  input logic       clk,
  input logic       reset,
  input logic       pop,
  input logic [1:0] count
);

  logic reset_seen = 1'b0;
  longint unsigned popped = 0;

  always @(posedge clk) begin
    reset_seen <= reset_seen || reset === 1'b1;
    if (reset_seen && reset === 1'b0 && pop === 1'b1) begin
      popped++;
      if (count === 2'd0) begin
        $error("mutant_invariants: %m pops an empty queue at %0t", $time);
      end
    end
  end

  final begin
    $display("mutant_invariants: %m pops %0d", popped);
  end

endmodule

bind audio_tile pass_start_monitor u_pass_start_monitor (
  .clk          (clk),
  .reset        (reset),
  .clock_enable (clock_enable),
  .scan_en      (scan_en),
  .bist_mode    (bist_mode),
  .pass_start   (pass_start)
);

bind sample_router write_back_monitor u_write_back_monitor (
  .clk              (clk),
  .reset            (reset),
  .lane_count       (lane_count),
  .in_done_captured (in_done_captured),
  .in_done_previous (in_done_previous)
);

bind tile_sequencer pass_base_monitor u_pass_base_monitor (
  .clk                (clk),
  .reset              (reset),
  .pass_active        (pass_active),
  .pass_slot          (pass_slot),
  .pass_parity        (pass_parity),
  .pass_base          (pass_base),
  .pass_input_address (pass_input_address)
);

bind lane pass_access_monitor u_pass_access_monitor (
  .clk                     (clk),
  .reset                   (reset),
  .pass_start              (pass_start),
  .pass_active             (pass_active),
  .pass_coefficient_access (pass_coefficient_access),
  .pass_state_access       (pass_state_access)
);

bind two_entry_queue queue_pop_monitor u_queue_pop_monitor (
  .clk   (clk),
  .reset (reset),
  .pop   (pop),
  .count (count)
);
