// Lancers-OC reference model
package lancers_oc_model;

  typedef bit [511:0] half_row_t;
  typedef bit [1535:0] operands_t;

  // Register map
  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] STATUS_ADDRESS = 12'h004;
  localparam bit [11:0] CONTROL_ADDRESS = 12'h008;
  localparam bit [11:0] INJECT_ADDRESS = 12'h00C;
  localparam bit [11:0] COUNT_ADDRESS = 12'h010;
  localparam bit [11:0] ERROR_ADDRESS = 12'h020;
  localparam bit [11:0] MONITOR_ADDRESS = 12'h024;
  localparam bit [11:0] LIMIT_ADDRESS = 12'h028;

  localparam bit [31:0] ID_VALUE = 32'h4C4F_4301;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0008;
  localparam bit [31:0] INJECT_FIELDS = 32'h017F_7F7D;
  localparam bit [31:0] LIMIT_RESET = 32'h0001_C0C0;

  // Error status bits
  localparam int ALARM = 8;
  localparam int BEAT_UNALLOCATED = 9;
  localparam int LANE_UNEXPECTED = 10;
  localparam int LANE_REPEATED = 11;
  localparam int TAG_IN_USE = 12;

  function automatic int bank_of(int warp, int register_number);
    return (register_number + warp) % 4;
  endfunction

  function automatic bit core_register(bit [11:0] address);
    return address >= CONTROL_ADDRESS && address <= LIMIT_ADDRESS;
  endfunction

  function automatic bit mapped(bit [11:0] address);
    return address <= LIMIT_ADDRESS && address[1:0] == 2'b00;
  endfunction

  // Random numbers
  class random_source;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function half_row_t half_row();
      half_row_t data;
      for (int lane = 0; lane < 16; lane++)
        data[32*lane +: 32] = next();
      return data;
    endfunction
  endclass

  // Load in flight
  class load_record;
    bit [2:0] tag;
    bit [3:0] warp;
    bit [4:0] base;
    bit [31:0] mask;
    bit [15:0] arrived [8];
    half_row_t data [8];
    longint allocated;
    longint last_beat;
    bit reported_hang = 0;

    function new(bit [2:0] tag, bit [3:0] warp, bit [4:0] base, bit [31:0] mask, longint cycle);
      this.tag = tag;
      this.warp = warp;
      this.base = base;
      this.mask = mask;
      allocated = cycle;
      last_beat = cycle;
      foreach (arrived[h]) arrived[h] = '0;
      foreach (data[h]) data[h] = '0;
    endfunction

    function bit [15:0] expected(int half_row);
      return half_row % 2 ? mask[31:16] : mask[15:0];
    endfunction

    function bit half_row_complete(int half_row);
      return arrived[half_row] == expected(half_row);
    endfunction

    function bit complete();
      for (int h = 0; h < 8; h++)
        if (!half_row_complete(h)) return 0;
      return 1;
    endfunction

    function bit writes(bit [3:0] other_warp, int quad);
      return warp == other_warp && base[4:2] == quad;
    endfunction
  endclass

  // Instruction in the collector
  class instruction_record;
    bit [5:0] id;
    bit [3:0] warp;
    bit [2:0][4:0] source;
    bit [2:0] use_mask;
    operands_t data [2];
    longint order;
    longint accepted;
    longint report_cycle = 0;
    bit first_in_idle = 0;
    int unit = -1;
    int reports = 0;
    int dispatches = 0;
    longint dispatch_cycle [2] = '{-1, -1};
    bit reported_hang = 0;

    function bit reads(bit [3:0] other_warp, int quad);
      for (int s = 0; s < 3; s++)
        if (use_mask[s] && warp == other_warp && source[s][4:2] == quad) return 1;
      return 0;
    endfunction
  endclass

  // Registers, banks and staging as seen at the ports
  class reference;
    bit [31:0] value [16][32][32];
    bit [71:0] flips [16][32][2][8];
    bit [15:0] single_count [4];
    bit [15:0] double_count [4];
    bit [31:0] error_status;
    bit [31:0] control;
    bit [31:0] inject;
    bit [31:0] limit;
    load_record loads [8];

    function new();
      reset_core();
    endfunction

    function void reset_core();
      foreach (value[w, r, l]) value[w][r][l] = '0;
      foreach (flips[w, r, h, p]) flips[w][r][h][p] = '0;
      foreach (single_count[b]) single_count[b] = '0;
      foreach (double_count[b]) double_count[b] = '0;
      foreach (loads[t]) loads[t] = null;
      error_status = '0;
      control = CONTROL_RESET;
      inject = '0;
      limit = LIMIT_RESET;
    endfunction

    function bit idle();
      foreach (loads[t])
        if (loads[t] != null) return 0;
      return 1;
    endfunction

    // Count the errors of one code word
    function void count(int bank, bit [71:0] word_flips);
      case ($countones(word_flips))
        0: ;
        1: begin
          if (single_count[bank] != 16'hFFFF) single_count[bank]++;
          error_status[bank] = 1;
        end
        default: begin
          if (double_count[bank] != 16'hFFFF) double_count[bank]++;
          error_status[4 + bank] = 1;
        end
      endcase
    endfunction

    // Deliver a lane pair corrected, or raw when uncorrectable
    function bit [63:0] delivered(int warp, int register_number, int half, int pair);
      bit [71:0] word_flips = flips[warp][register_number][half][pair];
      bit [63:0] word = {value[warp][register_number][16*half + 2*pair + 1], value[warp][register_number][16*half + 2*pair]};
      return $countones(word_flips) >= 2 ? word ^ word_flips[63:0] : word;
    endfunction

    function half_row_t read_half_row(int warp, int register_number, int half);
      half_row_t data;
      for (int pair = 0; pair < 8; pair++)
        data[64*pair +: 64] = delivered(warp, register_number, half, pair);
      return data;
    endfunction

    // Count what a collector read of a row sees in its eight lane pairs
    function void count_read(int warp, int register_number, int half);
      for (int pair = 0; pair < 8; pair++)
        count(bank_of(warp, register_number), flips[warp][register_number][half][pair]);
    endfunction

    // Operands of a half-warp, with the errors its reads count
    function operands_t operands(bit [3:0] warp, bit [2:0][4:0] source, bit [2:0] use_mask, bit half);
      operands_t data = '0;
      for (int s = 0; s < 3; s++)
        if (use_mask[s]) data[512*s +: 512] = read_half_row(warp, source[s], half);
      for (int s = 0; s < 3; s++)
        if (use_mask[s]) count_read(warp, source[s], half);
      return data;
    endfunction

    function void write_half_row(int warp, int register_number, int half, bit [15:0] mask, half_row_t data);
      int bank = bank_of(warp, register_number);
      for (int pair = 0; pair < 8; pair++) begin
        bit [1:0] written = mask[2*pair +: 2];
        bit [71:0] word_flips = flips[warp][register_number][half][pair];
        bit [63:0] word = delivered(warp, register_number, half, pair);

        // Leave an untouched pair as stored, errors included
        if (written == 2'b00) continue;

        // Merge a partly written pair, and poison it when uncorrectable
        if (written != 2'b11) count(bank, word_flips);
        for (int i = 0; i < 2; i++)
          if (written[i]) word[32*i +: 32] = data[64*pair + 32*i +: 32];
        value[warp][register_number][16*half + 2*pair] = word[31:0];
        value[warp][register_number][16*half + 2*pair + 1] = word[63:32];
        flips[warp][register_number][half][pair] = written != 2'b11 && $countones(word_flips) >= 2 ? 72'h3 << 64 : '0;
      end

      // Inject into the next full write of the chosen bank
      if (mask == 16'hFFFF && inject[0] && inject[3:2] == bank) begin
        flips[warp][register_number][half][inject[6:4]] = (72'h1 << inject[14:8]) ^ (inject[24] ? 72'h1 << inject[22:16] : 72'h0);
        inject[0] = 0;
      end
    endfunction

    function void allocate(bit [2:0] tag, bit [3:0] warp, bit [4:0] base, bit [31:0] mask, longint cycle);
      if (loads[tag] != null) begin
        error_status[TAG_IN_USE] = 1;
        return;
      end
      loads[tag] = new(tag, warp, base, mask, cycle);
    endfunction

    function void beat(bit [2:0] tag, bit [2:0] half_row, bit [15:0] mask, half_row_t data, longint cycle);
      load_record load = loads[tag];
      bit [15:0] expected;
      bit [15:0] fresh;
      if (load == null) begin
        error_status[BEAT_UNALLOCATED] = 1;
        return;
      end
      if (load.half_row_complete(half_row)) begin
        error_status[LANE_REPEATED] = 1;
        return;
      end
      expected = load.expected(half_row);
      if ((mask & ~expected) != '0) error_status[LANE_UNEXPECTED] = 1;
      if ((mask & expected & load.arrived[half_row]) != '0) error_status[LANE_REPEATED] = 1;
      fresh = mask & expected & ~load.arrived[half_row];
      for (int lane = 0; lane < 16; lane++)
        if (fresh[lane]) load.data[half_row][32*lane +: 32] = data[32*lane +: 32];
      load.arrived[half_row] |= fresh;
      load.last_beat = cycle;
    endfunction

    function void release_load(bit [2:0] tag);
      load_record load = loads[tag];
      for (int h = 0; h < 8; h++)
        if (load.expected(h) != '0) write_half_row(load.warp, load.base + h / 2, h % 2, load.expected(h), load.data[h]);
      loads[tag] = null;
    endfunction

    function bit [31:0] read_register(bit [11:0] address, bit [15:0] readings);
      case (address)
        ID_ADDRESS: return ID_VALUE;
        STATUS_ADDRESS: return 32'h1;
        CONTROL_ADDRESS: return control;
        INJECT_ADDRESS: return inject;
        ERROR_ADDRESS: return error_status;
        MONITOR_ADDRESS: return {16'h0, readings};
        LIMIT_ADDRESS: return limit;
        default: return {double_count[address[3:2]], single_count[address[3:2]]};
      endcase
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data);
      case (address)
        CONTROL_ADDRESS: control = data & 32'hF;
        INJECT_ADDRESS: inject = data & INJECT_FIELDS;
        ERROR_ADDRESS: error_status &= ~data;
        LIMIT_ADDRESS: limit = data & 32'h1_FFFF;
        12'h010, 12'h014, 12'h018, 12'h01C: begin
          single_count[address[3:2]] = '0;
          double_count[address[3:2]] = '0;
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage
