module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  logic [31:0] fault_mask;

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

  // enabled cycles, held to the reference model's accesses when a run asks
  bit              enables_judged;
  bit              enables_counting;
  realtime         enables_from;
  longint unsigned enables_counted;
  longint          enables_expected;
  string           enables_key;
  string           enables_path;

  function automatic int text_position(string text, string fragment);
    for (int index = 0; index + fragment.len() <= text.len(); index++) begin
      if (text.substr(index, index + fragment.len() - 1) == fragment) begin
        return index;
      end
    end
    return -1;
  endfunction

  // tile, kind and lane from the instance path, escapes removed as for the fault
  function automatic string sram_key(string name);
    int    position;
    int    tile;
    string kind;
    string lane;
    position = text_position(name, "u_tile_");
    if (position < 0 || $sscanf(name.substr(position + 7, name.len() - 1), "%d", tile) != 1) begin
      return "";
    end
    lane = "-";
    if (text_position(name, "u_microcode_memory") >= 0) begin
      kind = "microcode";
    end else begin
      if (text_position(name, "u_coefficient_memory") >= 0) begin
        kind = "coefficient";
      end else if (text_position(name, "u_state_memory") >= 0) begin
        kind = "state";
      end else begin
        return "";
      end
      position = text_position(name, "lane_slot[");
      if (position < 0 || position + 11 >= name.len() || name[position + 11] != "]") begin
        return "";
      end
      lane = name.substr(position + 10, position + 10);
    end
    return $sformatf("%0d %s %s", tile, kind, lane);
  endfunction

  initial begin : enable_counts
    string  path;
    string  name;
    string  line;
    string  kind;
    string  lane;
    int     handle;
    int     tile;
    int     from_ns;
    longint count;
    int     entries;
    bit     from_given;
    bit     malformed;
    enables_judged = 1'b0;
    enables_counting = 1'b0;
    enables_counted = 0;
    enables_expected = 0;
    if ($value$plusargs("sram_enables=%s", enables_path)) begin
      path = $sformatf("%m");
      name = "";
      for (int index = 0; index < path.len(); index++) begin
        if (path[index] != 8'h5c && path[index] != 8'h20) begin
          name = {name, path.substr(index, index)};
        end
      end
      enables_key = sram_key(name);
      entries = 0;
      from_given = 1'b0;
      malformed = 1'b0;
      handle = $fopen(enables_path, "r");
      if (enables_key == "") begin
        $error("SRAM enables: no tile, memory and lane in the instance path %s", name);
      end else if (handle == 0) begin
        $error("SRAM enables: cannot read %s", enables_path);
      end else begin
        while ($fgets(line, handle) > 0) begin
          while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
            line = line.substr(0, line.len() - 2);
          end
          if (line.len() == 0 || text_position(line, "//") == 0) begin
            continue;
          end
          // a line counts only if it reads back exactly as parsed
          if ($sscanf(line, "from_ns %d", from_ns) == 1 && line == $sformatf("from_ns %0d", from_ns)
              && !from_given) begin
            from_given = 1'b1;
          end else if ($sscanf(line, "%d %s %s %d", tile, kind, lane, count) == 4
                       && line == $sformatf("%0d %s %s %0d", tile, kind, lane, count) && count >= 0
                       && ((kind == "microcode" && lane == "-")
                           || ((kind == "coefficient" || kind == "state") && lane.len() == 1
                               && lane[0] >= "0" && lane[0] <= "9"))) begin
            if ($sformatf("%0d %s %s", tile, kind, lane) == enables_key) begin
              entries++;
              enables_expected = count;
            end
          end else begin
            $error("SRAM enables: malformed line in %s: '%s'", enables_path, line);
            malformed = 1'b1;
          end
        end
        $fclose(handle);
        if (!from_given) begin
          $error("SRAM enables: %s has no from_ns line", enables_path);
        end else if (entries != 1) begin
          $error("SRAM enables: %s has %0d entries for tile %s", enables_path, entries, enables_key);
        end else if (!malformed) begin
          enables_from = from_ns * 1ns;
          enables_judged = 1'b1;
        end
      end
    end

    // a delay here rather than a wait in a block of its own, which slowed every run
    if (enables_judged) begin
      #(enables_from);
      enables_counting = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (enables_counting && ce_in === 1'b1) begin
      enables_counted <= enables_counted + 1;
    end
  end

  final begin
    if (enables_judged && enables_counted != longint'(enables_expected)) begin
      $error("SRAM enables: tile %s enabled in %0d cycles from %0d ns, the reference model accesses it in %0d (%s)",
             enables_key, enables_counted, longint'(enables_from / 1ns), enables_expected, enables_path);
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
