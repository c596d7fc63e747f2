`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic              reset,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN = 64;
  localparam int TAIL = 16;
  localparam real PERIOD_NS = 10.0;

  initial begin
    clk = 1'b0;
    reset = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  logic observed [CHAINS][$];

  // marker, chain number, alternating bits, then zeros
  function automatic bit pattern_bit(int chain, int step);
    if (step < 4) return 1'b1;
    if (step < 8) return 1'b0;
    if (step < 16) return 1'(chain >> (step - 8));
    if (step < PATTERN) return 1'(step % 2);
    return 1'b0;
  endfunction

  function automatic bit arrived(int chain, int delay, bit invert);
    for (int step = 0; step < PATTERN + TAIL; step++) begin
      if (observed[chain][delay + step] !== (pattern_bit(chain, step) ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string chains_file;
    int handle;
    int chain;
    int chain_length;
    int chain_inverted;
    int longest;
    int failures;
    int found;
    bit found_inverted;

    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "scan shift: no +chains=FILE");
    handle = $fopen(chains_file, "r");
    if (handle == 0) $fatal(1, "scan shift: cannot read %s", chains_file);
    for (int index = 0; index < CHAINS; index++) length[index] = -1;
    while ($fscanf(handle, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "scan shift: chain %0d out of range", chain);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(handle);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1) $fatal(1, "scan shift: no length for chain %0d in %s", index, chains_file);
      longest = (length[index] > longest) ? length[index] : longest;
    end

    // functional reset first, then shift from the first edge with scan_en high
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    for (int step = 0; step < longest + PATTERN + TAIL; step++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        observed[index].push_back(scan_out[index]);
        scan_in[index] = pattern_bit(index, step);
      end
    end

    failures = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (arrived(index, length[index], inverted[index])) begin
        $display("scan shift: chain %0d passed, %0d cycles, %s", index, length[index],
                 inverted[index] ? "inverted" : "not inverted");
        $display("FIGURE scan_chain_length_%0d %0d", index, length[index]);
        continue;
      end
      failures++;
      found = -1;
      for (int delay = 0; delay + PATTERN + TAIL <= observed[index].size() && found < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (arrived(index, delay, invert[0])) begin
            found = delay;
            found_inverted = invert[0];
          end
        end
      end
      if (found >= 0) begin
        $error("scan shift: chain %0d came out after %0d cycles %s, expected %0d %s", index,
               found, found_inverted ? "inverted" : "not inverted",
               length[index], inverted[index] ? "inverted" : "not inverted");
      end else begin
        $error("scan shift: chain %0d pattern never came out (expected after %0d cycles), first bits %b%b%b%b",
               index, length[index], observed[index][length[index]], observed[index][length[index] + 1],
               observed[index][length[index] + 2], observed[index][length[index] + 3]);
      end
    end

    $display("scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
