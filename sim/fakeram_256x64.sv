module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic [63:0] fault_mask;

  // planted fault, matched against the instance path without escapes
  initial begin : fault
    string fragment;
    string path;
    string name;
    int    fault_bit;
    string piece;
    int    position;
    int    piece_start;
    int    found;
    bit    matched;
    fault_mask = '0;
    if ($value$plusargs("sram_fault=%s", fragment) && $value$plusargs("sram_fault_bit=%d", fault_bit)) begin
      path = $sformatf("%m");
      name = "";
      for (int index = 0; index < path.len(); index++) begin
        if (path[index] != 8'h5c && path[index] != 8'h20) begin
          name = {name, path.substr(index, index)};
        end
      end
      // pieces of the fragment between '*' must appear in the path in order
      matched = 1'b1;
      position = 0;
      piece_start = 0;
      for (int index = 0; index <= fragment.len(); index++) begin
        if (index == fragment.len() || fragment[index] == "*") begin
          if (index > piece_start) begin
            piece = fragment.substr(piece_start, index - 1);
            found = -1;
            for (int at = position; at + piece.len() <= name.len() && found < 0; at++) begin
              if (name.substr(at, at + piece.len() - 1) == piece) begin
                found = at;
              end
            end
            if (found < 0) begin
              matched = 1'b0;
            end else begin
              position = found + piece.len();
            end
          end
          piece_start = index + 1;
        end
      end
      if (matched && fault_bit >= 0 && fault_bit < $bits(fault_mask)) begin
        fault_mask[fault_bit] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in] ^ fault_mask;
      end
    end
  end

endmodule
