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
    fault_mask = '0;
    if ($value$plusargs("sram_fault=%s", fragment) && $value$plusargs("sram_fault_bit=%d", fault_bit)) begin
      path = $sformatf("%m");
      name = "";
      for (int index = 0; index < path.len(); index++) begin
        if (path[index] != 8'h5c && path[index] != 8'h20) begin
          name = {name, path.substr(index, index)};
        end
      end
      for (int index = 0; index + fragment.len() <= name.len(); index++) begin
        if (fault_bit >= 0 && fault_bit < 64 && name.substr(index, index + fragment.len() - 1) == fragment) begin
          fault_mask[fault_bit] = 1'b1;
        end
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
