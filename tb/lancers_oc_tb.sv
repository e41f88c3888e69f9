// Lancers-OC top-level testbench
module lancers_oc_tb;
  import lancers_oc_model::*;

  // Ports
  logic clk = 0;
  logic rst_n = 1;
  logic hclk = 0;
  logic hresetn = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [76:0] scan_in = '0;
  wire [76:0] scan_out;
  logic ld_valid = 0;
  wire ld_ready;
  logic [2:0] ld_tag = '0;
  logic [3:0] ld_warp = '0;
  logic [4:0] ld_register = '0;
  logic [31:0] ld_mask = '0;
  logic lr_valid = 0;
  wire lr_ready;
  logic [2:0] lr_tag = '0;
  logic [2:0] lr_half_row = '0;
  logic [15:0] lr_mask = '0;
  logic [511:0] lr_data = '0;
  wire sb_valid;
  wire [2:0] sb_tag;
  wire [3:0] sb_warp;
  wire [4:0] sb_register;
  logic op_valid = 0;
  wire op_ready;
  logic [3:0] op_warp = '0;
  logic [4:0] op_source0 = '0;
  logic [4:0] op_source1 = '0;
  logic [4:0] op_source2 = '0;
  logic [2:0] op_use = '0;
  logic [5:0] op_id = '0;
  wire [1:0] op_read_valid;
  wire [11:0] op_read_id;
  wire [1:0] op_read_half;
  wire dsp_valid;
  wire [5:0] dsp_id;
  wire dsp_half;
  wire [1535:0] dsp_data;
  wire alarm;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = '0;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  assign hready = hreadyout;

  lancers_oc dut (.*);

  // Clocks
  real period_ns = 0.909;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // Bench state
  reference model;
  random_source random;
  string test = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  int errors = 0;
  int error_limit = 20;
  bit verbose = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%s] cycle %0d: ERROR %s", test, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit [15:0] readings();
    return {monitor_stimulus::temp, monitor_stimulus::droop};
  endfunction

  // Scheduler requests
  typedef struct packed {
    bit [2:0] tag;
    bit [3:0] warp;
    bit [4:0] base;
    bit [31:0] mask;
    bit auto_beats;
    bit forced;
  } load_request_t;

  typedef struct packed {
    bit [2:0] tag;
    bit [2:0] half_row;
    bit [15:0] mask;
    half_row_t data;
    bit forced;
  } beat_t;

  typedef struct packed {
    bit [3:0] warp;
    bit [2:0][4:0] source;
    bit [2:0] use_mask;
  } instruction_request_t;

  typedef struct {
    instruction_record instruction;
    bit half;
    longint granted;
  } half_warp_t;

  load_request_t load_requests [$];
  beat_t beats [$];

  // Release boundary cases: one tag's beat or allocation offered in every cycle up to its release
  int boundary_tag = -1;
  bit boundary_allocated = 0;
  bit boundary_beats = 0;
  bit boundary_beat_after = 0;
  bit boundary_reallocate = 0;
  bit boundary_beat_offered = 0;
  bit [2:0] boundary_half_row = '0;
  bit [15:0] boundary_mask = '0;
  load_request_t boundary_load = '0;
  instruction_request_t instruction_requests [$];
  load_request_t load_offer = '0;
  instruction_request_t instruction_offer = '0;

  // Scheduler settings
  bit random_loads = 0;
  bit random_instructions = 0;
  int partial_percent = 0;
  int split_percent = 0;
  int chase_percent = 0;
  int full_use_percent = 100;
  bit distinct_banks = 0;
  bit distinct_sources = 0;
  int backlog = 4;
  real instruction_interval = 0.0;
  real instruction_credit = 0.0;

  // Collector and release tracking
  instruction_record instructions [$];
  instruction_record last_instruction;
  instruction_record last_report [2];
  bit last_report_half [2] = '{default: 0};
  half_warp_t unit_queue [2][$];
  int unit_parity [2] = '{-1, -1};
  bit [6:0] released_quads [$];
  bit [6:0] reported_quads [$];
  longint accepted_count = 0;
  longint last_completion = -100;
  bit [5:0] next_id = 0;
  operands_t last_dispatch_data [2];
  longint allocation_cycle [8] = '{default: 0};
  longint release_cycle [8] = '{default: 0};
  int last_release_latency = 0;

  // Dispatch ledger: every accepted half-warp is dispatched once, or lost in a core reset
  instruction_record latest_by_id [64];
  bit [1:0] lost_in_reset [64];
  longint halves_accepted = 0;
  longint halves_dispatched = 0;
  longint halves_lost = 0;
  longint accepted_since_reset = 0;
  int bus_unit = -1;
  int bus_idle = 0;
  bit pair_open = 0;
  longint pairs_then_idle = 0;

  // Beats of the last few cycles, for checking a directed beat order
  typedef struct packed {
    longint cycle;
    bit [2:0] tag;
    bit [2:0] half_row;
  } accepted_beat_t;
  accepted_beat_t beat_log [$];

  // Payload faults past the first few are counted, so that one fault does not hide the rest of a run
  int payload_faults = 0;

  // Reset tracking
  int reset_edges = 0;
  int release_edges = 0;
  bit judging = 0;
  bit core_up = 0;
  bit op_ready_seen = 0;
  int fabric_edges = 0;
  int fabric_up_edges = 0;
  int fabric_busy_edges = 0;
  int fabric_first_busy = 0;
  realtime hclk_rise = 0;

  // Alarm tracking
  bit alarm_checking = 1;
  int alarm_warmup = 0;
  bit [3:0] alarm_expect = 0;
  bit alarm_seen = 0;
  longint alarm_rise = 0;

  // Statistics and figures
  longint beats_accepted = 0;
  longint releases = 0;
  longint dispatches = 0;
  longint reports_both = 0;
  bit measuring = 0;
  longint window_start = 0;
  longint window_beats = 0;
  longint window_idle = 0;
  longint window_tags_busy = 0;
  longint unit_first [2] = '{default: 0};
  longint unit_last [2] = '{default: 0};
  longint unit_count [2] = '{default: 0};
  int read_latency_max = 0;

  // Tell whether a pending or offered load writes a quad
  function automatic bit quad_pending(bit [3:0] warp, int quad);
    foreach (model.loads[t])
      if (model.loads[t] != null && model.loads[t].writes(warp, quad)) return 1;
    return 0;
  endfunction

  function automatic bit quad_written(bit [3:0] warp, int quad);
    return quad_pending(warp, quad) || ld_valid && ld_warp == warp && ld_register[4:2] == quad;
  endfunction

  // Tell whether an instruction still waiting for reads uses a quad
  function automatic bit quad_read(bit [3:0] warp, int quad, instruction_request_t offer, bit offered);
    foreach (instructions[i])
      if (instructions[i].reports < 2 && instructions[i].reads(warp, quad)) return 1;
    if (offered)
      for (int s = 0; s < 3; s++)
        if (offer.use_mask[s] && offer.warp == warp && offer.source[s][4:2] == quad) return 1;
    return 0;
  endfunction

  function automatic bit load_legal(load_request_t request, instruction_request_t offer, bit offered);
    if (request.forced) return 1;
    return model.loads[request.tag] == null && !quad_written(request.warp, request.base[4:2]) &&
           !quad_read(request.warp, request.base[4:2], offer, offered);
  endfunction

  function automatic bit instruction_legal(instruction_request_t request);
    for (int s = 0; s < 3; s++)
      if (request.use_mask[s] && quad_written(request.warp, request.source[s][4:2])) return 0;
    return 1;
  endfunction

  function automatic bit [31:0] random_mask();
    bit [31:0] mask = '1;
    if (partial_percent == 0) return mask;
    if (random.chance(3)) return '0;
    for (int half = 0; half < 2; half++) begin
      if (random.chance(5)) mask[16*half +: 16] = '0;
      else if (random.chance(partial_percent))
        for (int lane = 0; lane < 16; lane++) mask[16*half + lane] = random.chance(70);
    end
    return mask;
  endfunction

  // Pick a free tag and a quad that no rule blocks
  function automatic bit random_load(output load_request_t request, input instruction_request_t offer, input bit offered);
    int tags [$];
    for (int t = 0; t < 8; t++)
      if (model.loads[t] == null) tags.push_back(t);
    if (tags.size() == 0) begin
      window_tags_busy += measuring;
      return 0;
    end
    request = '0;
    request.tag = tags[random.below(tags.size())];
    request.auto_beats = 1;
    for (int attempt = 0; attempt < 144; attempt++) begin
      bit [6:0] quad = attempt < 16 ? 7'(random.next()) : 7'(attempt);
      if (attempt == 0 && reported_quads.size() && random.chance(chase_percent))
        quad = reported_quads[random.below(reported_quads.size())];
      if (!quad_written(quad[6:3], quad[2:0]) && !quad_read(quad[6:3], quad[2:0], offer, offered)) begin
        request.warp = quad[6:3];
        request.base = {quad[2:0], 2'b00};
        request.mask = random_mask();
        return 1;
      end
    end
    return 0;
  endfunction

  // Pick sources outside every pending quad
  function automatic bit random_instruction(output instruction_request_t request);
    bit chase = released_quads.size() && random.chance(chase_percent);
    bit [6:0] quad = chase ? released_quads[random.below(released_quads.size())] : 7'(random.next());
    request.warp = quad[6:3];
    request.use_mask = random.chance(full_use_percent) ? 3'b111 : 3'(random.next());
    for (int s = 0; s < 3; s++) begin
      int attempt;
      bit [4:0] source;
      for (attempt = 0; attempt < 32; attempt++) begin
        bit clash = 0;
        source = chase && s == 0 && attempt == 0 ? {quad[2:0], 2'(random.next())} : 5'(random.next());
        for (int earlier = 0; earlier < s; earlier++)
          if (request.use_mask[earlier] && request.use_mask[s])
            clash |= distinct_banks && bank_of(request.warp, request.source[earlier]) == bank_of(request.warp, source) ||
                     distinct_sources && request.source[earlier] == source;
        if (!clash && !quad_written(request.warp, source[4:2])) break;
      end
      if (attempt == 32) return 0;
      request.source[s] = source;
    end
    return 1;
  endfunction

  // Queue the beats of an allocated load, split and shuffled when asked
  function automatic void queue_beats(load_record load);
    for (int h = 0; h < 8; h++) begin
      bit [15:0] lanes = load.expected(h);
      bit [15:0] parts [3] = '{default: '0};
      if (lanes == '0) continue;
      if (random.chance(split_percent)) begin
        for (int lane = 0; lane < 16; lane++)
          if (lanes[lane]) parts[random.below(3)][lane] = 1;
      end else begin
        parts[0] = lanes;
      end
      foreach (parts[p])
        if (parts[p] != '0) begin
          beat_t beat = '{load.tag, h[2:0], parts[p], random.half_row(), 1'b0};
          int position = beats.size();
          if (split_percent > 0 && position > 1) position -= random.below(position > 12 ? 12 : position - 1);
          beats.insert(position, beat);
        end
    end
  endfunction

  function automatic bit [5:0] free_id();
    for (int attempt = 0; attempt < 64; attempt++) begin
      bit used = 0;
      next_id++;
      foreach (instructions[i]) used |= instructions[i].id == next_id;
      if (!used) return next_id;
    end
    fail("bench ran out of instruction tags");
    return next_id;
  endfunction

  // Choose the inputs of the next cycle
  function automatic void drive();
    bit op_held = op_valid && !op_ready;
    bit ld_held = ld_valid && !ld_ready;
    instruction_request_t instruction = instruction_offer;
    load_request_t load;
    bit boundary_released;

    if (!rst_n || !judging) begin
      ld_valid <= 0;
      lr_valid <= 0;
      op_valid <= 0;
      return;
    end

    // Pace instructions when asked, with up to two in credit
    if (instruction_interval > 0.0) begin
      if (op_valid && op_ready) instruction_credit -= 1.0;
      if (instruction_credit < 2.0) instruction_credit += 1.0 / instruction_interval;
    end

    // Offer the next instruction
    if (!op_held) begin
      bit offer = 0;
      if (instruction_requests.size() && instruction_legal(instruction_requests[0])) begin
        instruction = instruction_requests.pop_front();
        offer = 1;
      end else if (random_instructions && (instruction_interval == 0.0 || instruction_credit >= 1.0)) begin
        offer = random_instruction(instruction);
      end
      op_valid <= offer;
      if (offer) begin
        instruction_offer = instruction;
        op_warp <= instruction.warp;
        op_source0 <= instruction.source[0];
        op_source1 <= instruction.source[1];
        op_source2 <= instruction.source[2];
        op_use <= instruction.use_mask;
        op_id <= free_id();
      end
      op_held = offer;
    end

    // Follow the boundary tag from its allocation to its release
    if (boundary_tag >= 0 && model.loads[boundary_tag] != null) boundary_allocated = 1;
    boundary_released = boundary_tag >= 0 && boundary_allocated && model.loads[boundary_tag] == null;

    // Offer the next load
    if (!ld_held) begin
      bit offer = 0;
      if (boundary_tag >= 0 && boundary_reallocate && boundary_allocated) begin
        load = boundary_load;
        offer = 1;
      end else if (load_requests.size() && load_legal(load_requests[0], instruction, op_held)) begin
        load = load_requests.pop_front();
        offer = 1;
      end else if (random_loads && beats.size() < backlog) begin
        offer = random_load(load, instruction, op_held);
      end
      ld_valid <= offer;
      if (offer) begin
        load_offer = load;
        ld_tag <= load.tag;
        ld_warp <= load.warp;
        ld_register <= load.base;
        ld_mask <= load.mask;
      end
    end

    // Offer the next beat, or the boundary tag's beat again
    if (lr_valid && lr_ready && !boundary_beat_offered) void'(beats.pop_front());
    boundary_beat_offered = 0;
    lr_valid <= 0;
    if (boundary_tag >= 0 && boundary_beats && boundary_allocated && (!boundary_released || boundary_beat_after)) begin
      lr_valid <= 1;
      lr_tag <= 3'(boundary_tag);
      lr_half_row <= boundary_half_row;
      lr_mask <= boundary_mask;
      lr_data <= random.half_row();
      boundary_beat_offered = 1;
    end else if (beats.size() && (beats[0].forced || model.loads[beats[0].tag] != null)) begin
      lr_valid <= 1;
      lr_tag <= beats[0].tag;
      lr_half_row <= beats[0].half_row;
      lr_mask <= beats[0].mask;
      lr_data <= beats[0].data;
    end

    // End the boundary case once the release has been seen
    if (boundary_released) boundary_tag = -1;
  endfunction

  function automatic void clear_scheduler();
    beats.delete();
    boundary_tag = -1;
    load_requests.delete();
    instruction_requests.delete();
    instructions.delete();
    released_quads.delete();
    reported_quads.delete();
    for (int unit = 0; unit < 2; unit++) begin
      unit_queue[unit].delete();
      unit_parity[unit] = -1;
      last_report[unit] = null;
    end
    bus_unit = -1;
    pair_open = 0;
    alarm_warmup = 0;
  endfunction

  // Check a release against the allocation
  function automatic void observe_release();
    load_record load;
    if (!sb_valid) return;
    load = model.loads[sb_tag];
    if (load == null) begin
      fail($sformatf("release of tag %0d, which is not allocated", sb_tag));
      return;
    end
    if (!load.complete())
      fail($sformatf("release of tag %0d before all of its lanes arrived", sb_tag));
    if (sb_warp != load.warp || sb_register != load.base)
      fail($sformatf("release of tag %0d says warp %0d register %0d, allocated warp %0d register %0d",
                     sb_tag, sb_warp, sb_register, load.warp, load.base));
    if (verbose) $display("[%s] cycle %0d: release tag %0d warp %0d register %0d", test, cycle, sb_tag, sb_warp, sb_register);
    last_release_latency = int'(cycle - load.last_beat);
    release_cycle[sb_tag] = cycle;
    releases++;
    released_quads.push_back({load.warp, load.base[4:2]});
    if (released_quads.size() > 4) void'(released_quads.pop_front());
    model.release_load(sb_tag);
  endfunction

  function automatic instruction_record find_instruction(bit [5:0] id);
    foreach (instructions[i])
      if (instructions[i].id == id) return instructions[i];
    return null;
  endfunction

  // Check the read-granted reports against unit order
  function automatic void observe_reports();
    if (op_read_valid == 2'b11) reports_both++;
    for (int unit = 0; unit < 2; unit++) begin
      bit [5:0] id = op_read_id[6*unit +: 6];
      bit half = op_read_half[unit];
      instruction_record record;
      if (!op_read_valid[unit]) continue;
      record = find_instruction(id);
      if (record == null || record.reports == 2) begin
        fail($sformatf("unit %0d reports id %0d, which has no reads outstanding", unit, id));
        continue;
      end
      if (half != record.reports[0])
        fail($sformatf("unit %0d reports half %0d of id %0d out of order", unit, half, id));
      if (last_report[unit] != null && last_report_half[unit] == 0 && last_report[unit] != record)
        fail($sformatf("unit %0d reports id %0d before half 1 of id %0d", unit, id, last_report[unit].id));
      if (record.reports == 0) begin
        if (last_report[unit] != null && last_report[unit].order > record.order)
          fail($sformatf("unit %0d reports id %0d after a later instruction", unit, id));
        if (record.first_in_idle && unit != 0)
          fail($sformatf("id %0d, accepted with both units free, went to unit %0d", id, unit));
        record.unit = unit;
      end else if (record.unit != unit) begin
        fail($sformatf("half 1 of id %0d reported by unit %0d, half 0 by unit %0d", id, unit, record.unit));
      end
      if (verbose) $display("[%s] cycle %0d: unit %0d reports id %0d half %0d", test, cycle, unit, id, half);
      record.reports++;
      record.report_cycle = cycle;
      unit_queue[unit].push_back('{record, half, cycle - 2});
      last_report[unit] = record;
      last_report_half[unit] = half;
      if (record.reports == 2)
        for (int s = 0; s < 3; s++)
          if (record.use_mask[s]) begin
            reported_quads.push_back({record.warp, record.source[s][4:2]});
            if (reported_quads.size() > 6) void'(reported_quads.pop_front());
          end
    end
  endfunction

  // Explain a dispatch that no unit has due
  function automatic void reject_dispatch();
    instruction_record record = latest_by_id[dsp_id];
    if (lost_in_reset[dsp_id][dsp_half])
      fail($sformatf("dispatch of id %0d half %0d, a half-warp lost in the last core reset", dsp_id, dsp_half));
    else if (record != null && record.dispatch_cycle[dsp_half] >= 0)
      fail($sformatf("id %0d half %0d dispatched again, first in cycle %0d", dsp_id, dsp_half,
                     record.dispatch_cycle[dsp_half]));
    else if (accepted_since_reset == 0)
      fail($sformatf("dsp_valid high with id %0d half %0d before any instruction was accepted after the core reset", dsp_id,
                     dsp_half));
    else
      fail($sformatf("dispatch of id %0d half %0d, which is not the next reported half-warp of a unit", dsp_id, dsp_half));
  endfunction

  // Count dispatches of both units in consecutive cycles that idle cycles follow
  function automatic void follow_bus(int unit);
    if (unit >= 0) begin
      pair_open = bus_unit >= 0 && bus_unit != unit;
      bus_idle = 0;
    end else begin
      bus_idle++;
      if (bus_idle == 4 && pair_open) begin
        pairs_then_idle++;
        pair_open = 0;
      end
    end
    bus_unit = unit;
  endfunction

  // Check a dispatch's timing and operands, and return its unit
  function automatic int observe_dispatch();
    half_warp_t entry;
    int unit = -1;
    int latency;
    operands_t expected;
    if (!dsp_valid) return -1;
    for (int u = 0; u < 2; u++)
      if (unit_queue[u].size() && unit_queue[u][0].instruction.id == dsp_id && unit_queue[u][0].half == dsp_half) unit = u;
    if (unit < 0) begin
      reject_dispatch();
      return -1;
    end
    entry = unit_queue[unit].pop_front();
    if (entry.instruction.dispatch_cycle[dsp_half] >= 0)
      fail($sformatf("id %0d half %0d dispatched again, first in cycle %0d", dsp_id, dsp_half,
                     entry.instruction.dispatch_cycle[dsp_half]));
    entry.instruction.dispatch_cycle[dsp_half] = cycle;
    last_dispatch_data[dsp_half] = dsp_data;
    halves_dispatched++;
    if (verbose) $display("[%s] cycle %0d: unit %0d dispatches id %0d half %0d", test, cycle, unit, dsp_id, dsp_half);
    latency = int'(cycle - entry.granted);
    if (latency > read_latency_max) read_latency_max = latency;

    // Check the dispatch cycle against the unit's phase
    if (unit_parity[unit] < 0) begin
      if (latency != 5 && latency != 6)
        fail($sformatf("id %0d half %0d dispatched %0d cycles after its last grant", dsp_id, dsp_half, latency));
      unit_parity[unit] = int'(cycle % 2);
    end else if (latency != ((entry.granted + 5) % 2 == unit_parity[unit] ? 5 : 6)) begin
      fail($sformatf("id %0d half %0d dispatched %0d cycles after its last grant, first free phase is %0d cycles",
                     dsp_id, dsp_half, latency, (entry.granted + 5) % 2 == unit_parity[unit] ? 5 : 6));
    end
    if (unit_parity[1 - unit] == unit_parity[unit])
      fail("both units dispatch in the same phase");
    if (unit_queue[unit].size() && unit_queue[unit][0].granted < cycle - 4)
      fail($sformatf("unit %0d was granted the next half-warp's reads %0d cycles before dispatch", unit,
                     cycle - unit_queue[unit][0].granted));

    // Compare the operands lane by lane
    expected = entry.instruction.data[dsp_half];
    if (dsp_data != expected)
      for (int lane = 0; lane < 48; lane++)
        if (dsp_data[32*lane +: 32] != expected[32*lane +: 32]) begin
          fail($sformatf("id %0d half %0d slot %0d lane %0d (warp %0d register %0d) is %h, expected %h", dsp_id, dsp_half,
                         lane / 16, lane % 16, entry.instruction.warp, entry.instruction.source[lane / 16], dsp_data[32*lane +: 32],
                         expected[32*lane +: 32]));
          break;
        end

    dispatches++;
    if (measuring) begin
      if (unit_count[unit] == 0) unit_first[unit] = cycle;
      unit_last[unit] = cycle;
      unit_count[unit]++;
    end
    entry.instruction.dispatches++;
    if (entry.instruction.dispatches == 2) begin
      foreach (instructions[i])
        if (instructions[i] == entry.instruction) begin
          instructions.delete(i);
          break;
        end
      last_completion = cycle;
    end
    return unit;
  endfunction

  // Drop the half-warps that a core reset loses, and remember them so that none may appear after it
  function automatic void lose_half_warps();
    int lost = 0;
    foreach (lost_in_reset[id]) lost_in_reset[id] = '0;
    foreach (instructions[i])
      for (int half = 0; half < 2; half++)
        if (instructions[i].dispatch_cycle[half] < 0) begin
          lost_in_reset[instructions[i].id][half] = 1;
          lost++;
        end
    halves_lost += lost;
    accepted_since_reset = 0;
    if (lost > 0) $display("[%s] cycle %0d: core reset loses %0d half-warps", test, cycle, lost);
  endfunction

  // Check that every accepted half-warp was dispatched exactly once
  function automatic void close_ledger();
    longint missing = 0;
    foreach (instructions[i])
      for (int half = 0; half < 2; half++)
        if (instructions[i].dispatch_cycle[half] < 0) begin
          missing++;
          if (missing <= 4)
            fail($sformatf("id %0d half %0d, accepted in cycle %0d, was never dispatched", instructions[i].id, half,
                           instructions[i].accepted));
        end
    $display("[%s] dispatch ledger: %0d half-warps accepted, %0d dispatched, %0d lost in core resets, %0d never dispatched",
             test, halves_accepted, halves_dispatched, halves_lost, missing);
    if (halves_accepted != halves_dispatched + halves_lost + missing)
      fail("dispatch ledger does not balance: a half-warp was dispatched twice or not counted");
  endfunction

  function automatic void accept_load();
    if (!load_offer.forced) begin
      if (model.loads[ld_tag] != null) fail($sformatf("bench allocated tag %0d while in use", ld_tag));
      foreach (model.loads[t])
        if (model.loads[t] != null && model.loads[t].writes(ld_warp, ld_register[4:2])) fail("bench broke write after write");
      foreach (instructions[i])
        if (instructions[i].reports < 2 && instructions[i].reads(ld_warp, ld_register[4:2])) fail("bench broke write after read");
    end
    if (model.loads[ld_tag] != null) begin
      model.allocate(ld_tag, ld_warp, ld_register, ld_mask, cycle);
      return;
    end
    allocation_cycle[ld_tag] = cycle;
    if (verbose)
      $display("[%s] cycle %0d: allocate tag %0d warp %0d register %0d mask %h", test, cycle, ld_tag, ld_warp, ld_register, ld_mask);
    model.allocate(ld_tag, ld_warp, ld_register, ld_mask, cycle);
    if (load_offer.auto_beats) queue_beats(model.loads[ld_tag]);
  endfunction

  function automatic void accept_instruction();
    instruction_record record = new;
    record.id = op_id;
    record.warp = op_warp;
    record.source = {op_source2, op_source1, op_source0};
    record.use_mask = op_use;
    for (int s = 0; s < 3; s++)
      if (op_use[s] && quad_pending(op_warp, record.source[s][4:2])) fail("bench broke read after write");
    record.data[0] = model.operands(op_warp, record.source, op_use, 0);
    record.data[1] = model.operands(op_warp, record.source, op_use, 1);
    record.order = accepted_count++;
    record.accepted = cycle;
    record.first_in_idle = instructions.size() == 0 && cycle - last_completion >= 4;
    instructions.push_back(record);
    latest_by_id[op_id] = record;
    lost_in_reset[op_id] = '0;
    halves_accepted += 2;
    accepted_since_reset++;
    last_instruction = record;
    if (verbose)
      $display("[%s] cycle %0d: accept id %0d warp %0d sources %0d %0d %0d use %b", test, cycle, op_id, op_warp, op_source0,
               op_source1, op_source2, op_use);
  endfunction

  // Take the beat and the allocation of a cycle before its release, because a tag is in use until the cycle after
  // the one that shows its release
  function automatic void observe();
    observe_reports();
    follow_bus(observe_dispatch());
    if (lr_valid && lr_ready) begin
      if (verbose) $display("[%s] cycle %0d: beat tag %0d half-row %0d mask %h", test, cycle, lr_tag, lr_half_row, lr_mask);
      model.beat(lr_tag, lr_half_row, lr_mask, lr_data, cycle);
      beats_accepted++;
      beat_log.push_back('{cycle, lr_tag, lr_half_row});
      if (beat_log.size() > 8) void'(beat_log.pop_front());
    end
    if (measuring) begin
      window_beats += lr_valid && lr_ready;
      window_idle += !lr_valid;
    end
    if (ld_valid && ld_ready) accept_load();
    observe_release();
    if (op_valid && op_ready) accept_instruction();
  endfunction

  function automatic void payload_fault(string message);
    payload_faults++;
    if (payload_faults <= 3) fail(message);
  endfunction

  function automatic void check_payloads();
    if (!sb_valid && (sb_tag != '0 || sb_warp != '0 || sb_register != '0)) payload_fault("sb_ payload not zero while sb_valid is low");
    if (!dsp_valid && (dsp_id != '0 || dsp_half)) payload_fault("dsp_id or dsp_half not zero while dsp_valid is low");
    if (!dsp_valid && dsp_data != '0) payload_fault("dsp_data not zero while dsp_valid is low");
    for (int unit = 0; unit < 2; unit++)
      if (!op_read_valid[unit] && (op_read_id[6*unit +: 6] != '0 || op_read_half[unit]))
        payload_fault($sformatf("op_read_ payload of unit %0d not zero while its valid is low", unit));
  endfunction

  // Check the ports from the third edge of a core reset on
  function automatic void check_quiet();
    if (ld_ready || lr_ready || op_ready) fail("a ready is high during the core reset");
    if (sb_valid || dsp_valid || op_read_valid != '0) fail("an output is valid during the core reset");
  endfunction

  // Check the readies after a core reset
  function automatic void check_readiness();
    if (release_edges >= 8 && !lr_ready) fail("lr_ready low outside the core reset");
    if (op_ready) op_ready_seen = 1;
    if (!op_ready_seen && release_edges == 272) fail("op_ready not high 270 cycles after the core reset");
    if (core_up && !ld_ready) fail("ld_ready low after the initialization");
    if (!core_up && ld_ready) core_up = 1;
    if (!core_up && release_edges == 272) fail("ld_ready not high 270 cycles after the core reset");
  endfunction

  // Check the alarm port against the monitor's readings three cycles earlier
  function automatic void check_alarm();
    bit condition = model.limit[16] && (monitor_stimulus::droop > model.limit[7:0] || monitor_stimulus::temp > model.limit[15:8]);
    if (alarm && !alarm_seen) alarm_rise = cycle;
    if (verbose && alarm != alarm_seen) $display("[%s] cycle %0d: alarm %0d", test, cycle, alarm);
    alarm_seen = alarm;
    if (alarm) model.error_status[ALARM] = 1;
    alarm_expect = {alarm_expect[2:0], condition};
    if (!core_up || !alarm_checking) begin
      alarm_warmup = 0;
      return;
    end
    if (alarm_warmup < 4) alarm_warmup++;
    if (alarm_warmup >= 4 && alarm != alarm_expect[3])
      fail($sformatf("alarm is %0d, readings three cycles earlier give %0d", alarm, alarm_expect[3]));
  endfunction

  function automatic void check_hangs();
    foreach (model.loads[t])
      if (model.loads[t] != null && model.loads[t].complete() && cycle - model.loads[t].last_beat > 400 && !model.loads[t].reported_hang) begin
        fail($sformatf("tag %0d not released 400 cycles after its last lane", t));
        model.loads[t].reported_hang = 1;
      end
    foreach (instructions[i])
      if (cycle - instructions[i].accepted > 800 && !instructions[i].reported_hang) begin
        fail($sformatf("id %0d not dispatched 800 cycles after it was accepted", instructions[i].id));
        instructions[i].reported_hang = 1;
      end
  endfunction

  // Core clock edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;

      // Check that the readies stay high until the third edge of the reset
      if (judging && reset_edges < 4 && core_up && !test_mode && !(lr_ready && ld_ready))
        fail($sformatf("lr_ready %0d ld_ready %0d after %0d clk edges of the core reset, expected high until the third",
                       lr_ready, ld_ready, reset_edges - 1));
      if (reset_edges == 4) begin
        if (judging) lose_half_warps();
        judging = 1;
        core_up = 0;
        op_ready_seen = 0;
        model.reset_core();
        clear_scheduler();
      end
    end else begin
      reset_edges = 0;
      release_edges++;
    end

    if (judging) begin
      check_payloads();
      if (!rst_n && reset_edges >= 4) check_quiet();

      // Follow the transfers of the three edges that the core logic still runs after rst_n falls
      if (!rst_n && reset_edges < 4) observe();
      if (rst_n) begin
        check_readiness();
        observe();
        check_alarm();
        if (cycle % 64 == 0) check_hangs();
      end
    end
    drive();

    if (cycle % 2000 == 0)
      $display("[%s] %0d cycles, %0d beats, %0d releases, %0d dispatches, %0d errors", test, cycle, beats_accepted,
               releases, dispatches, errors);
  end

  // Fabric clock edge, which reports a fabric reset's wait states and errors once, at the first edge after it
  always @(posedge hclk) begin
    hclk_rise = $realtime;
    if (hresetn && fabric_busy_edges > 0)
      fail($sformatf("hreadyout low or ERROR at %0d of %0d hclk edges of the fabric reset, the first at edge %0d",
                     fabric_busy_edges, fabric_edges, fabric_first_busy));
    if (hresetn) fabric_busy_edges = 0;
    if (hresetn) fabric_edges = 0;
    else fabric_edges++;
    if (hresetn) fabric_up_edges++;
    else fabric_up_edges = 0;
    if (fabric_edges >= 4 && (!hreadyout || hresp)) begin
      if (fabric_busy_edges == 0) fabric_first_busy = fabric_edges;
      fabric_busy_edges++;
    end
  end

  // AHB-Lite master
  typedef enum {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_result_t;
  event address_taken;
  int last_wait_states = 0;
  int last_address_edge = 0;
  int last_end_edge = 0;

  function automatic string result_name(ahb_result_t result);
    return result == AHB_OKAY ? "OKAY" : result == AHB_ERROR ? "ERROR" : "no response";
  endfunction

  // Drive and sample between the edges, where a task sees the values that the next edge takes
  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                              output bit [31:0] read_data, output ahb_result_t result, input bit at_once = 0);
    bit error_first = 0;
    int waits = 0;
    result = AHB_ABORTED;
    read_data = '0;

    // Address phase, taken by the edge at which hreadyout is high
    if (!at_once) begin
      @(posedge hclk);
      @(negedge hclk);
    end
    if (!hresetn) return;
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    hburst = '0;
    hprot = 4'b0011;
    while (hresetn && !hreadyout) @(negedge hclk);
    if (hresetn) begin
      @(posedge hclk);
      -> address_taken;
      @(negedge hclk);
    end
    last_address_edge = fabric_up_edges;
    hsel = 0;
    htrans = '0;
    hwrite = 0;
    hwdata = write ? data : '0;

    // Data phase, ended by the edge at which hreadyout is high
    while (hresetn) begin
      if (error_first && !(hreadyout && hresp)) fail($sformatf("ERROR response to %h is not two cycles long", address));
      if (hreadyout) begin
        if (hresp && !error_first) fail($sformatf("ERROR response to %h has no first cycle", address));
        read_data = hrdata;
        result = hresp ? AHB_ERROR : AHB_OKAY;
        last_end_edge = fabric_up_edges + 1;
        break;
      end
      error_first = hresp;
      if (++waits == 300) begin
        fail($sformatf("AHB transfer to %h hangs", address));
        break;
      end
      @(negedge hclk);
    end
    last_wait_states = waits;
    if (verbose)
      $display("[%s] cycle %0d: AHB %0s %h data %h, %0d wait states, %s", test, cycle, write ? "write" : "read", address,
               write ? data : read_data, waits, result_name(result));
  endtask

  // First hclk edge after hresetn rises whose address phase is carried out
  function automatic int first_carried_edge();
    return test_mode ? 2 : 4;
  endfunction

  // Check an access whose address phase came at one of the first four hclk edges after hresetn rose, and tell whether
  // it was carried out
  // The first three get OKAY with no wait state and are dropped. The fourth takes one wait state, so a fabric-domain
  // register answers at the sixth edge and a core-domain register at the tenth or eleventh. In test mode only the first
  // is dropped, and the second is carried out with one wait state, so a fabric-domain register answers at the fourth
  // edge and a core-domain register at the eighth or ninth. The core-domain figures hold for this bench's clocks in
  // every mode, clk at its default 0.909 ns and hclk at 2.0 ns; with both clocks at 10 ns, as in shift and capture, a
  // core-domain register answers at the tenth edge in test mode.
  function automatic bit carried_after_rise(bit [11:0] address, ahb_result_t result);
    int first = first_carried_edge();
    if (last_address_edge < 1 || last_address_edge > first || result == AHB_ABORTED) return 1;
    if (last_address_edge < first) begin
      if (result != AHB_OKAY || last_end_edge != last_address_edge + 1)
        fail($sformatf("address phase of %h at hclk edge %0d after hresetn rose%s answered %s at edge %0d, expected OKAY at edge %0d",
                       address, last_address_edge, test_mode ? " in test mode" : "", result_name(result), last_end_edge,
                       last_address_edge + 1));
      return 0;
    end
    if (result == AHB_OKAY &&
        (core_register(address) ? last_end_edge < first + 6 || last_end_edge > first + 7 : last_end_edge != first + 2))
      fail($sformatf("access to %h at hclk edge %0d after hresetn rose%s answered at edge %0d, expected %0s", address,
                     first, test_mode ? " in test mode" : "", last_end_edge,
                     core_register(address) ? $sformatf("%0d or %0d", first + 6, first + 7) : $sformatf("%0d", first + 2)));
    return 1;
  endfunction

  // Check that the address phase of an access offered as hresetn rose was taken at the first edge
  function automatic void check_first_edge(bit [11:0] address);
    if (last_address_edge != 1)
      fail($sformatf("address phase of %h offered as hresetn rose was taken at hclk edge %0d, not the first", address,
                     last_address_edge));
  endfunction

  // Read a register and compare it with the model
  task automatic expect_read(bit [11:0] address, ahb_result_t expected = AHB_OKAY, bit [2:0] size = 3'd2, bit at_once = 0);
    bit [31:0] data;
    ahb_result_t result;
    bit fabric_rose = at_once && fabric_up_edges == 0;
    ahb_transfer(0, address, '0, size, data, result, at_once);
    if (fabric_rose) check_first_edge(address);
    if (result == AHB_ABORTED && !hresetn) return;
    if (!carried_after_rise(address, result)) return;
    if (result != expected)
      fail($sformatf("read of %h answered %s, expected %s", address, result_name(result), result_name(expected)));
    else if (result == AHB_OKAY && data != model.read_register(address, readings()))
      fail($sformatf("read of %h gives %h, expected %h", address, data, model.read_register(address, readings())));
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] data, ahb_result_t expected = AHB_OKAY, bit [2:0] size = 3'd2,
                             bit at_once = 0);
    bit [31:0] ignored;
    ahb_result_t result;
    bit fabric_rose = at_once && fabric_up_edges == 0;
    ahb_transfer(1, address, data, size, ignored, result, at_once);
    if (fabric_rose) check_first_edge(address);
    if (result == AHB_ABORTED && !hresetn) return;
    if (!carried_after_rise(address, result)) return;
    if (result != expected)
      fail($sformatf("write of %h answered %s, expected %s", address, result_name(result), result_name(expected)));
    if (result == AHB_OKAY) model.write_register(address, data);
  endtask

  // Read a register back to back from the first edge after hresetn rises, up to the first read carried out
  task automatic expect_read_after_rise(bit [11:0] address, ahb_result_t expected = AHB_OKAY);
    for (int i = 0; i < 4 && hresetn; i++) begin
      expect_read(address, expected, 3'd2, 1);
      if (last_address_edge >= first_carried_edge()) break;
    end
  endtask

  task automatic expect_value(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    ahb_result_t result;
    ahb_transfer(0, address, '0, 3'd2, data, result);
    if (result != AHB_OKAY || data != value)
      fail($sformatf("read of %h gives %h %s, expected %h OKAY", address, data, result_name(result), value));
  endtask

  // Poll a core-domain register until the core answers, then check it
  task automatic poll_core_register(bit [11:0] address);
    bit [31:0] data;
    ahb_result_t result = AHB_ERROR;
    for (int attempt = 0; attempt < 60 && result != AHB_OKAY; attempt++)
      ahb_transfer(0, address, '0, 3'd2, data, result);
    if (result != AHB_OKAY) fail($sformatf("read of %h still answered %s after the reset", address, result_name(result)));
    else if (data != model.read_register(address, readings()))
      fail($sformatf("first read of %h after the reset gives %h, expected %h", address, data, model.read_register(address, readings())));
  endtask

  // Test steps
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_core_up();
    for (int i = 0; i < 400 && !core_up; i++) @(negedge clk);
    if (!core_up) fail("the core did not come out of reset");
    cycles(2);
  endtask

  function automatic bit quiet();
    return load_requests.size() == 0 && beats.size() == 0 && instruction_requests.size() == 0 && !ld_valid && !lr_valid &&
           !op_valid && model.idle() && instructions.size() == 0;
  endfunction

  task automatic drain(int limit = 4000);
    random_loads = 0;
    random_instructions = 0;
    for (int i = 0; i < limit && !quiet(); i++) @(negedge clk);
    if (!quiet()) fail("traffic did not drain");
    cycles(16);
  endtask

  task automatic check_counters();
    expect_read(ERROR_ADDRESS);
    for (int bank = 0; bank < 4; bank++) expect_read(COUNT_ADDRESS + 12'(4 * bank));
  endtask

  task automatic clear_counters();
    expect_write(ERROR_ADDRESS, '1);
    for (int bank = 0; bank < 4; bank++) expect_write(COUNT_ADDRESS + 12'(4 * bank), random.next());
    check_counters();
  endtask

  function automatic bit [2:0] free_tag();
    for (int t = 0; t < 8; t++) begin
      bit taken = model.loads[t] != null || ld_valid && ld_tag == t;
      foreach (load_requests[i]) taken |= load_requests[i].tag == t;
      if (!taken) return t;
    end
    fail("bench found no free tag");
    return 0;
  endfunction

  task automatic request_load(bit [3:0] warp, bit [4:0] base, bit [31:0] mask, bit auto_beats = 1, output bit [2:0] tag);
    tag = free_tag();
    load_requests.push_back('{tag, warp, base, mask, auto_beats, 1'b0});
  endtask

  task automatic load_and_wait(bit [3:0] warp, bit [4:0] base, bit [31:0] mask);
    bit [2:0] tag;
    request_load(warp, base, mask, 1, tag);
    drain();
  endtask

  function automatic void push_beat(bit [2:0] tag, bit [2:0] half_row, bit [15:0] mask, bit forced = 0);
    beats.push_back('{tag, half_row, mask, random.half_row(), forced});
  endfunction

  function automatic void request_instruction(bit [3:0] warp, bit [4:0] source0, bit [4:0] source1, bit [4:0] source2,
                                              bit [2:0] use_mask);
    instruction_requests.push_back('{warp, {source2, source1, source0}, use_mask});
  endfunction

  task automatic read_quad(bit [3:0] warp, bit [4:0] base);
    request_instruction(warp, base, base + 1, base + 2, 3'b111);
    request_instruction(warp, base + 3, base, base + 1, 3'b001);
  endtask

  task automatic set_readings(bit [7:0] droop, bit [7:0] temp);
    @(negedge clk);
    monitor_stimulus::droop = droop;
    monitor_stimulus::temp = temp;
  endtask

  // Resets, asserted and released between clock edges
  task automatic pause_fraction();
    #(0.05 + random.below(1800) * 0.001);
  endtask

  task automatic core_reset(real hold_ns);
    pause_fraction();
    rst_n = 0;
    #(hold_ns);
    rst_n = 1;
  endtask

  task automatic both_resets(real hold_ns);
    pause_fraction();
    rst_n = 0;
    hresetn = 0;
    #(hold_ns);
    rst_n = 1;
    hresetn = 1;
  endtask

  task automatic power_up(real hold_ns = 60.0);
    #(1.0);
    both_resets(hold_ns);
    wait_core_up();
  endtask

  // Sustained traffic with register accesses beside it
  bit background_stop = 0;
  bit background_done = 0;
  int background_kinds = 7;
  bit background_vary = 0;

  task automatic alarm_pulse();
    set_readings(8'hC1 + 8'(random.below(62)), monitor_stimulus::temp);
    cycles(2 + random.below(8));
    set_readings(8'(random.below(192)), monitor_stimulus::temp);
    cycles(8);
  endtask

  task automatic ahb_background();
    background_done = 0;
    while (!background_stop) begin
      // Access back to back from the first cycle after a fabric reset, up to the first one carried out
      if (!hresetn) begin
        wait (hresetn);
        for (int i = 0; i < 4 && hresetn; i++) begin
          case (random.below(3))
            0: expect_read(CONTROL_ADDRESS, AHB_OKAY, 3'd2, 1);
            1: expect_read(ID_ADDRESS, AHB_OKAY, 3'd2, 1);
            default: expect_write(CONTROL_ADDRESS, random.below(16), AHB_OKAY, 3'd2, 1);
          endcase
          if (last_address_edge >= first_carried_edge()) break;
        end
        expect_read(CONTROL_ADDRESS);
        continue;
      end
      case (random.below(background_kinds))
        0: expect_read(ID_ADDRESS);
        1: expect_read(STATUS_ADDRESS);
        2: begin
          expect_write(CONTROL_ADDRESS, background_vary ? random.below(16) : model.control);
          expect_read(CONTROL_ADDRESS);
        end
        3: expect_read(COUNT_ADDRESS + 12'(4 * random.below(4)));
        4: begin
          expect_write(LIMIT_ADDRESS, model.limit);
          expect_read(LIMIT_ADDRESS);
        end
        5: begin
          set_readings(8'(random.below(192)), 8'(random.below(192)));
          cycles(4);
          expect_read(MONITOR_ADDRESS);
        end
        default: begin
          alarm_pulse();
          expect_read(ERROR_ADDRESS);
          expect_write(ERROR_ADDRESS, 32'h1 << ALARM);
          expect_read(ERROR_ADDRESS);
        end
      endcase
    end
    background_done = 1;
  endtask

  task automatic start_background(int kinds, bit vary);
    background_kinds = kinds;
    background_vary = vary;
    background_stop = 0;
    background_done = 0;
    fork
      ahb_background();
    join_none
  endtask

  task automatic stop_background();
    background_stop = 1;
    wait (background_done);
  endtask

  function automatic void open_window();
    measuring = 1;
    window_start = cycle;
    window_beats = 0;
    window_idle = 0;
    window_tags_busy = 0;
    unit_count = '{0, 0};
  endfunction

  function automatic real close_window();
    real gbps = real'(window_beats) * 512.0 / real'(cycle - window_start) / period_ns;
    measuring = 0;
    $display("[%s] window of %0d cycles: %0d beats accepted (%.1f Gb/s), %0d cycles without a beat offered, %0d waiting for a free tag",
             test, cycle - window_start, window_beats, gbps, window_idle, window_tags_busy);
    return gbps;
  endfunction

  function automatic real worst_interval();
    real worst = 0.0;
    for (int unit = 0; unit < 2; unit++) begin
      real interval = unit_count[unit] > 1 ? real'(unit_last[unit] - unit_first[unit]) / real'(unit_count[unit] - 1) : 1.0e3;
      $display("[%s] unit %0d: %0d dispatches, mean interval %.2f cycles", test, unit, unit_count[unit], interval);
      if (interval > worst) worst = interval;
    end
    return worst;
  endfunction

  task automatic traffic_test(bit partial);
    real gbps;
    real interval;
    string prefix = partial ? "partial_" : "";
    power_up();
    random_loads = 1;
    random_instructions = 1;
    if (partial) begin
      partial_percent = 40;
      split_percent = 35;
      full_use_percent = 70;
    end
    start_background(7, partial);

    // Measure returns at the specified read load, one instruction every fourth cycle
    instruction_interval = 4.0;
    cycles(400);
    open_window();
    cycles(6000);
    gbps = close_window();
    void'(worst_interval());

    // Measure the dispatch rate with both units kept busy
    instruction_interval = 0.0;
    cycles(200);
    open_window();
    cycles(3000);
    void'(close_window());
    interval = worst_interval();

    drain();
    stop_background();
    cycles(8);
    check_counters();
    $display("FIGURE %sreturn_gbps %.1f", prefix, gbps);
    $display("FIGURE %sdispatch_interval_cycles %.2f", prefix, interval);
  endtask

  // Check a contention-free release against the specification's bound
  function automatic void check_release_bound();
    if (last_release_latency > 12)
      fail($sformatf("release %0d cycles after the last beat without contention, over the bound of 12", last_release_latency));
  endfunction

  // Check that the last three beats accepted were a tag's given half-rows in consecutive cycles
  function automatic void check_beat_order(bit [2:0] tag, bit [2:0] order [3]);
    int first = beat_log.size() - 3;
    if (first < 0) begin
      fail("bench accepted fewer than three beats for the directed order");
      return;
    end
    for (int i = 0; i < 3; i++)
      if (beat_log[first + i].tag != tag || beat_log[first + i].half_row != order[i] ||
          beat_log[first + i].cycle != beat_log[first].cycle + i)
        fail($sformatf("bench drove half-row %0d of tag %0d in cycle %0d as beat %0d of the directed order %0d, %0d, %0d",
                       beat_log[first + i].half_row, beat_log[first + i].tag, beat_log[first + i].cycle, i, order[0],
                       order[1], order[2]));
  endfunction

  // Contention-free latencies
  task automatic latency_test();
    int release_worst = 0;
    int alarm_worst = 0;
    power_up();

    // Read latency, one instruction or a pair on disjoint banks at a time
    read_latency_max = 0;
    for (int sample = 0; sample < 12; sample++) begin
      bit [3:0] warp = 4'(random.below(16));
      bit [4:0] first = 5'(random.below(32));
      request_instruction(warp, first, first + 1, first + 2, sample < 4 ? 3'b111 : 3'(sample % 8));
      if (sample >= 8) request_instruction(warp, first + 3, first + 3, first + 3, 3'b001);
      drain();
    end
    $display("FIGURE read_latency_cycles %0d", read_latency_max);

    // Release latency, from the last beat after a pause, with the beats streamed, and in order with every half-row partial
    for (int sample = 0; sample < 12; sample++) begin
      bit [2:0] tag;
      bit [3:0] warp = 4'(random.below(16));
      bit [4:0] base = 5'(4 * random.below(8));
      bit [31:0] mask = sample % 2 ? 32'h0F0F_F7FF : '1;
      int last = random.below(8);
      string kind = sample < 4 ? "paused" : "streamed";

      // Make the last two half-rows, one register in one bank, both read-modify-writes on consecutive cycles
      if (sample >= 8) begin
        mask = (random.next() | 32'h0001_0001) & 32'h7FFF_7FFF;
        last = 7;
        kind = "in-order";
      end

      request_load(warp, base, mask, 0, tag);
      for (int h = 0; h < 8; h++) if (h != last) push_beat(tag, 3'(h), h % 2 ? mask[31:16] : mask[15:0]);
      if (sample >= 4) push_beat(tag, 3'(last), last % 2 ? mask[31:16] : mask[15:0]);
      else begin
        for (int i = 0; i < 200 && beats.size(); i++) @(negedge clk);
        cycles(24);
        push_beat(tag, 3'(last), last % 2 ? mask[31:16] : mask[15:0]);
      end
      drain();
      $display("[%s] %0s load, %0s beats: release %0d cycles after the last beat", test,
               sample % 2 || sample >= 8 ? "partial" : "full", kind, last_release_latency);
      check_release_bound();
      if (last_release_latency > release_worst) release_worst = last_release_latency;
    end

    // Send a register's two partial half-rows to its bank back to back, the other register's half-row between them
    // Beats {3,0}, {2,1}, {3,1} end the load, or {3,1}, {2,0}, {3,0} in the mirror, so that the second
    // read-modify-write in the bank must wait for the first one's write cycle.
    for (int sample = 0; sample < 8; sample++) begin
      bit [2:0] tag;
      bit [3:0] warp = 4'(random.below(16));
      bit [4:0] base = 5'(4 * random.below(8));
      bit mirror = sample[0];
      bit streamed = sample >= 4;
      bit [2:0] order [3];
      bit [31:0] mask = 32'h7FFF_7FFF;
      order = mirror ? '{3'd7, 3'd4, 3'd6} : '{3'd6, 3'd5, 3'd7};
      request_load(warp, base, mask, 0, tag);
      for (int h = 0; h < 8; h++)
        if (h != order[0] && h != order[1] && h != order[2]) push_beat(tag, 3'(h), mask[15:0]);
      if (!streamed) begin
        for (int i = 0; i < 200 && beats.size(); i++) @(negedge clk);
        cycles(24);
      end
      foreach (order[i]) push_beat(tag, order[i], mask[15:0]);
      drain();
      check_beat_order(tag, order);
      $display("[%s] half-rows %0d, %0d, %0d last in consecutive cycles (offset 3 in bank %0d, offset 2 in bank %0d), %0s: release %0d cycles after the last beat",
               test, order[0], order[1], order[2], bank_of(warp, base + 3), bank_of(warp, base + 2),
               streamed ? "streamed" : "after a pause", last_release_latency);
      check_release_bound();
      if (last_release_latency > release_worst) release_worst = last_release_latency;
    end
    $display("FIGURE release_latency_cycles %0d", release_worst);

    // Alarm latency from the monitor's alarm register
    set_readings(8'h20, 8'h20);
    cycles(8);
    for (int sample = 0; sample < 4; sample++) begin
      longint rise;
      @(negedge clk);
      if (sample % 2) monitor_stimulus::temp = 8'hC1 + 8'(random.below(60));
      else monitor_stimulus::droop = 8'hC1 + 8'(random.below(60));
      rise = cycle + 2;
      cycles(10);
      if (alarm_rise < rise) fail("alarm did not rise");
      else if (alarm_rise - rise > alarm_worst) alarm_worst = int'(alarm_rise - rise);
      set_readings(8'h20, 8'h20);
      cycles(10);
    end
    $display("FIGURE alarm_latency_cycles %0d", alarm_worst);

    // Threshold and enable
    set_readings(8'hC0, 8'hC0);
    cycles(10);
    if (alarm_seen) fail("alarm raised at a reading equal to its threshold");
    set_readings(8'h20, 8'h20);
    expect_write(LIMIT_ADDRESS, 32'h0001_8040);
    expect_read(LIMIT_ADDRESS);
    cycles(8);
    set_readings(8'h41, 8'h20);
    cycles(10);
    set_readings(8'h40, 8'h80);
    cycles(10);
    set_readings(8'h20, 8'h81);
    cycles(10);
    set_readings(8'h20, 8'h20);
    expect_write(LIMIT_ADDRESS, 32'h0000_C0C0);
    cycles(8);
    set_readings(8'hFF, 8'hFF);
    cycles(10);
    if (alarm_seen) fail("alarm raised while the monitor is disabled");
    expect_read(MONITOR_ADDRESS);
    set_readings(8'h10, 8'h30);
    expect_write(LIMIT_ADDRESS, LIMIT_RESET);
    cycles(8);
    expect_read(MONITOR_ADDRESS);
    check_counters();
    expect_write(ERROR_ADDRESS, 32'h1 << ALARM);
    check_counters();
  endtask

  // Error correction through injection
  function automatic bit [31:0] injection(int bank, int pair, int bit0, int bit1, bit double_error);
    return 32'h1 | bank << 2 | pair << 4 | bit0 << 8 | bit1 << 16 | double_error << 24;
  endfunction

  task automatic read_register_times(bit [3:0] warp, bit [4:0] register, int times);
    repeat (times) request_instruction(warp, register, 5'(random.next()), 5'(random.next()), 3'b001);
    drain();
  endtask

  // Inject one error into each of up to 24 rows of a bank, merge a partial write beside it, then read the rows
  // The partial write writes the other lane of the pair, so the merge uses the corrected kept lane and its check share,
  // and poisons the pair when the error is double.
  task automatic ecc_batch(int bank, int pair, int bit0 [$], int bit1 [$], int first, int batch);
    bit [3:0] warp_base = 4'(8 * (batch % 2));
    int quad_base = random.below(6);
    int half = batch % 2;
    bit [31:0] full = half ? 32'hFFFF_0000 : 32'h0000_FFFF;
    int count = bit0.size() - first < 24 ? bit0.size() - first : 24;

    for (int i = 0; i < count; i++) begin
      bit [2:0] tag;
      bit [3:0] warp = warp_base + 4'(i / 3);
      bit [4:0] base = 5'(4 * (quad_base + i % 3));
      int position = bit0[first + i];
      int lane = 16 * half + 2 * pair + (position < 32 ? 1 : 0);

      // Arm, write the row whole, and wait for the release that follows the injection
      expect_write(INJECT_ADDRESS, injection(bank, pair, position, bit1[first + i] < 0 ? 0 : bit1[first + i],
                                             bit1[first + i] >= 0));
      request_load(warp, base, full, 1, tag);
      for (int wait_cycles = 0; wait_cycles < 300 && (load_requests.size() || ld_valid || model.loads[tag] != null); wait_cycles++)
        @(negedge clk);

      // Write the other lane of the pair while the next injection is armed
      request_load(warp, base, 32'h1 << lane, 1, tag);
    end
    drain();

    // Read every row once
    for (int group = 0; group < (count + 2) / 3; group++) begin
      bit [3:0] warp = warp_base + 4'(group);
      bit [4:0] source [3];
      for (int j = 0; j < 3; j++) source[j] = 5'(4 * (quad_base + j) + (bank + 16 - int'(warp)) % 4);
      request_instruction(warp, source[0], source[1], source[2], 3'b111);
    end
    drain();
    check_counters();
  endtask

  // Data column of the bank's code: the 56 weight-3 bytes in ascending order, then 8'h1F rotated left by 0 to 7
  function automatic bit [7:0] code_column(int position);
    int found = 0;
    if (position >= 56) return 8'({8'h1F, 8'h1F} << (position - 56) >> 8);
    for (int value = 0; value < 256; value++)
      if ($countones(value) == 3) begin
        if (found == position) return 8'(value);
        found++;
      end
    return '0;
  endfunction

  // Sweep single errors over every code bit of every lane pair of a bank, with doubles of every two check bits and of
  // data and check bits
  // The doubles of two check bits give every syndrome of weight two whatever the code's columns are. A data bit and a
  // check bit give a syndrome one bit away from the data bit's column, which the corrector must not take for that
  // column. Each such syndrome of weight four or six is swept once. The merge beside it keeps the data bit's lane, so
  // a wrong correction is stored and then read.
  task automatic ecc_sweep(int bank);
    int batch = 0;
    $display("[%s] sweeping errors over every code bit of bank %0d", test, bank);
    for (int pair = 0; pair < 8; pair++) begin
      int bit0 [$];
      int bit1 [$];
      bit [255:0] near_column = '0;
      for (int position = 0; position < 72; position++) begin
        bit0.push_back(position);
        bit1.push_back(-1);
      end
      for (int first = 64; first < 72; first++)
        for (int second = first + 1; second < 72; second++) begin
          bit0.push_back(first);
          bit1.push_back(second);
        end
      for (int i = 0; i < 24; i++) begin
        bit0.push_back(random.below(64));
        bit1.push_back(64 + i % 8);
      end
      for (int position = 0; position < 64; position++)
        for (int check = 0; check < 8; check++) begin
          bit [7:0] syndrome = code_column(position) ^ 8'(1 << check);
          if ($countones(syndrome) < 4 || near_column[syndrome]) continue;
          near_column[syndrome] = 1;
          bit0.push_back(position);
          bit1.push_back(64 + check);
        end
      for (int first = 0; first < bit0.size(); first += 24) ecc_batch(bank, pair, bit0, bit1, first, batch++);
    end
  endtask

  // Saturate a single-error counter and two double-error counters through reads of rows that keep their errors
  // Each instruction reads two error rows in each of three banks, so each counter passes all ones after 32768.
  task automatic saturate_counters();
    bit [3:0] warp = 4'(random.below(16));
    int bank = random.below(4);
    int quad = random.below(6);
    bit [4:0] source [3];
    $display("[%s] saturating the single-error counter of bank %0d and the double-error counters of the two next", test, bank);
    for (int s = 0; s < 3; s++) begin
      int target = (bank + s) % 4;
      source[s] = 5'(4 * (quad + s) + (target + 16 - int'(warp)) % 4);
      for (int half = 0; half < 2; half++) begin
        int bit0 = random.below(72);
        expect_write(INJECT_ADDRESS, injection(target, random.below(8), bit0, (bit0 + 1 + random.below(71)) % 72, s > 0));
        load_and_wait(warp, 5'(4 * (quad + s)), half ? 32'hFFFF_0000 : 32'h0000_FFFF);
      end
    end
    clear_counters();
    repeat (33000) request_instruction(warp, source[0], source[1], source[2], 3'b111);
    drain(100000);
    check_counters();
    if (model.single_count[bank] != '1 || model.double_count[(bank + 1) % 4] != '1 || model.double_count[(bank + 2) % 4] != '1)
      fail("bench did not saturate the error counters");

    // Clear the sticky bits, then read the rows once more while their counters stay at all ones
    $display("[%s] case saturated_sticky", test);
    expect_write(ERROR_ADDRESS, '1);
    expect_read(ERROR_ADDRESS);
    request_instruction(warp, source[0], source[1], source[2], 3'b111);
    drain();
    begin
      bit [31:0] status;
      bit [31:0] flagged = 32'h1 << bank | 32'h1 << 4 + (bank + 1) % 4 | 32'h1 << 4 + (bank + 2) % 4;
      ahb_result_t result;
      ahb_transfer(0, ERROR_ADDRESS, '0, 3'd2, status, result);
      if (result != AHB_OKAY || (status & flagged) != flagged)
        fail($sformatf("ERROR_STATUS reads %h %s after errors that saturated counters saw, expected bits %h set",
                       status, result_name(result), flagged));
    end
    check_counters();
    clear_counters();
  endtask

  // Wait for a falling clk edge at a given delay after a rising hclk edge
  // A sweep in clk cycles against a crossing covers every cycle only while the phase between the clocks stays put.
  task automatic align_to_hclk(real delay_ns);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if ($realtime - hclk_rise >= delay_ns && $realtime - hclk_rise < delay_ns + 0.25) break;
    end
  endtask

  // Describe the injection that a row read by the last instruction shows in lane pairs first and second
  function automatic string injection_seen(bit [3:0] warp, bit [4:0] register, int first, int second,
                                           bit [63:0] first_flips, bit [63:0] second_flips);
    half_row_t data = last_dispatch_data[0][511:0];
    bit [63:0] first_clean = {model.value[warp][register][2 * first + 1], model.value[warp][register][2 * first]};
    bit [63:0] second_clean = {model.value[warp][register][2 * second + 1], model.value[warp][register][2 * second]};
    bit first_seen = data[64 * first +: 64] == (first_clean ^ first_flips);
    bit second_seen = data[64 * second +: 64] == (second_clean ^ second_flips);
    if (first_seen && second_seen) return "both armings";
    if (first_seen) return "the first arming";
    if (second_seen) return "the second arming";
    if (data[64 * first +: 64] == first_clean && data[64 * second +: 64] == second_clean) return "no injection";
    return "other data";
  endfunction

  // Count an error in each cycle around a clear of its bank's counters, found by a collector read or a merge
  // The count may lose an error found in the clear's own cycle, so it must read 0 or 1, but the sticky bit must be set
  // in every trial. Both counts must be seen, so that the sweep is known to straddle the clear.
  task automatic clear_race(bit [3:0] warp, bit [4:0] base, int bank, int pair, bit double_error, bit merge);
    int offset = (bank + 16 - int'(warp)) % 4;
    bit [4:0] register = base + 5'(offset);
    int status_bit = double_error ? 4 + bank : bank;
    int lane = 2 * pair + random.below(2);
    bit [11:0] count_address = COUNT_ADDRESS + 12'(4 * bank);
    string kind = $sformatf("%0s error %0s", double_error ? "double" : "single", merge ? "merged by a partial write" :
                            "read by the collector");
    int counted [2] = '{0, 0};
    int misses = 0;
    int trials = 0;
    $display("[%s] case clear_race: %0s around a clear of ECC_COUNT%0d", test, kind, bank);
    load_and_wait(warp, base, '1);
    for (int phase = 0; phase < 3; phase++)
      for (int step = -4; step <= 6; step++) begin
        bit [2:0] tag;
        bit [31:0] ignored;
        bit [31:0] count;
        bit [31:0] status;
        bit [15:0] found;
        bit [15:0] other;
        ahb_result_t result;

        // Store the error, again after a merge has corrected a single one
        if (trials == 0 || merge && !double_error) begin
          int bit0 = double_error ? random.below(32) : random.below(72);
          expect_write(INJECT_ADDRESS, injection(bank, pair, bit0, double_error ? 32 + random.below(32) : 0, double_error));
          load_and_wait(warp, base, 32'h0000_FFFF);
        end
        expect_write(ERROR_ADDRESS, 32'h1FFF);
        if (merge) begin
          request_load(warp, base, 32'h1 << lane, 0, tag);
          for (int o = 0; o < 4; o++) if (o != offset) push_beat(tag, 3'(2 * o), 16'h1 << lane);
          wait_for_beats(tag);
        end

        // Offer the error step cycles after the write that clears the counters begins
        align_to_hclk(0.65 * phase);
        fork
          begin
            cycles(4);
            ahb_transfer(1, count_address, random.next(), 3'd2, ignored, result);
          end
          begin
            cycles(4 + step);
            if (merge) push_beat(tag, 3'(2 * offset), 16'h1 << lane);
            else request_instruction(warp, register, register, register, 3'b001);
          end
        join
        drain();
        if (result != AHB_OKAY) fail($sformatf("write of ECC_COUNT%0d answered %s", bank, result_name(result)));

        // Take the count as read, then check the sticky bit
        ahb_transfer(0, count_address, '0, 3'd2, count, result);
        found = double_error ? count[31:16] : count[15:0];
        other = double_error ? count[15:0] : count[31:16];
        if (result != AHB_OKAY || found > 1 || other != 0)
          fail($sformatf("ECC_COUNT%0d reads %h %s after its clear and one %0s, expected a count of 0 or 1", bank, count,
                         result_name(result), kind));
        else counted[found]++;
        model.single_count[bank] = count[15:0];
        model.double_count[bank] = count[31:16];
        ahb_transfer(0, ERROR_ADDRESS, '0, 3'd2, status, result);
        if (verbose)
          $display("[%s] cycle %0d: %0s offered %0d cycles after the ECC_COUNT%0d write began, phase %0d, count %h, ERROR_STATUS %h",
                   test, cycle, kind, step, bank, phase, count, status);
        if (result != AHB_OKAY || !status[status_bit]) begin
          misses++;
          fail($sformatf("%0s offered %0d cycles after the ECC_COUNT%0d write began: ERROR_STATUS reads %h, bit %0d clear, count %h",
                         kind, step, bank, status, status_bit, count));
        end else if (status != model.error_status) begin
          fail($sformatf("ERROR_STATUS reads %h after a %0s, expected %h", status, kind, model.error_status));
        end
        trials++;
      end
    $display("[%s] %0d trials: %0d counted after the clear, %0d before it or in its cycle, %0d without bit %0d", test,
             trials, counted[1], counted[0], misses, status_bit);
    if (counted[0] == 0 || counted[1] == 0) fail($sformatf("%0s never met the ECC_COUNT%0d clear", kind, bank));
    load_and_wait(warp, base, '1);
    check_counters();
    clear_counters();
  endtask

  task automatic ecc_test();
    int bank = random.below(4);
    int pair = random.below(8);
    bit [3:0] warp = 4'(random.below(16));
    bit [4:0] base = 5'(4 * random.below(8));
    bit [4:0] register;
    bit [31:0] pair_lanes = 32'h3 << 2 * pair;
    power_up();
    for (int offset = 0; offset < 4; offset++)
      if (bank_of(warp, base + offset) == bank) register = base + 5'(offset);
    $display("[%s] warp %0d register %0d in bank %0d, lane pair %0d", test, warp, register, bank, pair);
    load_and_wait(warp, base, '1);

    // Single data error, armed through partial writes
    expect_write(INJECT_ADDRESS, injection(bank, pair, random.below(64), 0, 0));
    expect_read(INJECT_ADDRESS);
    load_and_wait(warp, base, 32'hFF7F_FEFF);
    expect_read(INJECT_ADDRESS);
    if (!model.inject[0]) fail("bench model disarmed injection on a partial write");
    load_and_wait(warp, base, 32'h7FFF_FFFF);
    expect_read(INJECT_ADDRESS);
    if (model.inject[0]) fail("bench model kept injection armed after a full write");
    read_register_times(warp, register, 3);
    check_counters();
    clear_counters();

    // Single check-bit error kept by a partial write beside it, then merged
    expect_write(INJECT_ADDRESS, injection(bank, pair, 64 + random.below(8), 0, 0));
    load_and_wait(warp, base, 32'hF0F0_FFFF);
    load_and_wait(warp, base, ~pair_lanes);
    check_counters();
    read_register_times(warp, register, 2);
    check_counters();
    load_and_wait(warp, base, 32'h1 << 2 * pair);
    read_register_times(warp, register, 2);
    check_counters();
    clear_counters();

    // Single data error kept by a partial write beside it, then merged
    expect_write(INJECT_ADDRESS, injection(bank, pair, random.below(64), 0, 0));
    load_and_wait(warp, base, 32'h0000_FFFF);
    load_and_wait(warp, base, ~pair_lanes & 32'h0000_FFFF);
    check_counters();
    read_register_times(warp, register, 2);
    check_counters();
    if (model.single_count[bank] != 2) fail("bench model did not keep the untouched single error");
    load_and_wait(warp, base, 32'h2 << 2 * pair);
    check_counters();
    read_register_times(warp, register, 2);
    check_counters();
    clear_counters();

    // Double error, one bit in each lane, kept by a partial write beside it
    expect_write(INJECT_ADDRESS, injection(bank, pair, random.below(32), 32 + random.below(32), 1));
    load_and_wait(warp, base, 32'h00FF_FFFF);
    read_register_times(warp, register, 3);
    check_counters();
    load_and_wait(warp, base, ~pair_lanes & 32'h0000_FFFF);
    check_counters();
    read_register_times(warp, register, 2);
    check_counters();
    if (model.double_count[bank] != 5) fail("bench model did not keep the untouched double error");
    clear_counters();

    // Double error in one lane, then a partial write to the other lane of the pair
    begin
      int bit0 = random.below(32);
      int bit1 = (bit0 + 1 + random.below(31)) % 32;
      expect_write(INJECT_ADDRESS, injection(bank, pair, bit0, bit1, 1));
      load_and_wait(warp, base, 32'h0000_FFFF);
      load_and_wait(warp, base, 32'h2 << 2 * pair);
      check_counters();
      if (model.double_count[bank] != 1) fail("bench model missed the merged double error");
      read_register_times(warp, register, 2);
      check_counters();
      if (model.double_count[bank] != 3) fail("bench model lost the poisoned double error");
      load_and_wait(warp, base, '1);
      read_register_times(warp, register, 1);
      check_counters();
      clear_counters();
    end

    // Double error in the check byte, and counters cleared bank by bank
    expect_write(INJECT_ADDRESS, injection((bank + 1) % 4, pair, 64, 71, 1));
    load_and_wait(warp, base, 32'h0000_FFFF);
    expect_write(INJECT_ADDRESS, injection((bank + 2) % 4, 7 - pair, random.below(72), 64 + random.below(8), 0));
    load_and_wait(warp, base, 32'hFFFF_0000);
    read_register_times(warp, base, 1);
    read_register_times(warp, base + 1, 2);
    read_register_times(warp, base + 2, 1);
    read_register_times(warp, base + 3, 2);
    check_counters();
    expect_write(COUNT_ADDRESS + 12'(4 * ((bank + 1) % 4)), '0);
    check_counters();
    clear_counters();

    // Errors found in each cycle around a counter clear, in bank 0 with one seed parity
    for (int kind = 0; kind < 4; kind++) clear_race(warp, base, seed % 2 ? 1 + seed % 3 : 0, pair, kind[0], kind[1]);

    // Every code bit of two banks, the others in the run with the other seed parity
    ecc_sweep(seed % 2);
    ecc_sweep(seed % 2 + 2);
    if (seed % 2 == 0) saturate_counters();

    // Random traffic over the errors left in place
    expect_write(INJECT_ADDRESS, '0);
    distinct_sources = 1;
    partial_percent = 30;
    split_percent = 20;
    full_use_percent = 60;
    random_loads = 1;
    random_instructions = 1;
    cycles(1500);
    drain();
    check_counters();
  endtask

  // Write a second arming of ECC_INJECT in each cycle around the bank's store of the first
  // The store takes either arming. ARM reads 0 when it took the second one, and otherwise the second arming stays set
  // until the next all-ones write to the bank, which takes it and clears ARM.
  task automatic rearm_sweep(int bank);
    bit [3:0] warp = 4'(random.below(16));
    bit [4:0] base = 5'(4 * random.below(8));
    int offset = (bank + 16 - int'(warp)) % 4;
    bit [4:0] register = base + 5'(offset);
    int first_pair = random.below(8);
    int second_pair = (first_pair + 1 + random.below(7)) % 8;
    bit [31:0] first = injection(bank, first_pair, 3, 9, 1);
    bit [31:0] second = injection(bank, second_pair, 40, 50, 1);
    bit [71:0] first_flips = 72'h1 << 3 | 72'h1 << 9;
    bit [71:0] second_flips = 72'h1 << 40 | 72'h1 << 50;
    int orders [2] = '{0, 0};
    $display("[%s] case rearm_in_store: bank %0d, warp %0d register %0d, pairs %0d then %0d", test, bank, warp, register,
             first_pair, second_pair);
    for (int phase = 0; phase < 3; phase++)
      for (int step = -6; step <= 6; step++) begin
        bit [2:0] tag;
        bit [31:0] ignored;
        bit [31:0] inject;
        ahb_result_t result;
        string seen;
        int errors_before;

        // Disarm, arm, then send the other banks' half-rows of a full half 0
        expect_write(INJECT_ADDRESS, '0);
        expect_write(INJECT_ADDRESS, first);
        request_load(warp, base, 32'h0000_FFFF, 0, tag);
        for (int o = 0; o < 4; o++) if (o != offset) push_beat(tag, 3'(2 * o), 16'hFFFF);
        wait_for_beats(tag);

        // Arm again step cycles before the bank's beat
        align_to_hclk(0.65 * phase);
        fork
          begin
            cycles(6);
            ahb_transfer(1, INJECT_ADDRESS, second, 3'd2, ignored, result);
          end
          begin
            cycles(6 + step);
            push_beat(tag, 3'(2 * offset), 16'hFFFF);
          end
        join
        drain();
        if (result != AHB_OKAY) fail($sformatf("second arming of ECC_INJECT answered %s", result_name(result)));

        // Take the order that ARM shows, and check the row against it
        ahb_transfer(0, INJECT_ADDRESS, '0, 3'd2, inject, result);
        if (result != AHB_OKAY || (inject & ~32'h1) != (second & ~32'h1))
          fail($sformatf("ECC_INJECT reads %h %s after the second arming %h", inject, result_name(result), second));
        orders[inject[0]]++;
        model.inject = inject[0] ? second : second & ~32'h1;
        if (!inject[0]) begin
          model.flips[warp][register][0][first_pair] = '0;
          model.flips[warp][register][0][second_pair] = second_flips;
        end
        errors_before = errors;
        request_instruction(warp, register, register, register, 3'b001);
        drain();
        seen = injection_seen(warp, register, first_pair, second_pair, first_flips[63:0], second_flips[63:0]);
        if (verbose)
          $display("[%s] cycle %0d: beat %0d cycles after the second arming began, phase %0d, ARM reads %0d, the row holds %0s",
                   test, cycle, step, phase, inject[0], seen);
        if (errors != errors_before)
          fail($sformatf("beat %0d cycles after the second arming began: ARM reads %0d, and the row holds %0s", step,
                         inject[0], seen));

        // Let the next all-ones write take a pending arming
        if (inject[0]) begin
          load_and_wait(warp, base, 32'h0000_FFFF);
          ahb_transfer(0, INJECT_ADDRESS, '0, 3'd2, inject, result);
          if (result != AHB_OKAY || inject != (second & ~32'h1))
            fail($sformatf("beat %0d cycles after the second arming began: ECC_INJECT reads %h %s after the next all-ones write, expected %h",
                           step, inject, result_name(result), second & ~32'h1));
          errors_before = errors;
          request_instruction(warp, register, register, register, 3'b001);
          drain();
          seen = injection_seen(warp, register, first_pair, second_pair, first_flips[63:0], second_flips[63:0]);
          if (errors != errors_before)
            fail($sformatf("beat %0d cycles after the second arming began: the next all-ones write stored %0s", step, seen));
        end
      end
    $display("[%s] %0d trials took the second arming at once, %0d after the next write", test, orders[0], orders[1]);
    if (orders[0] == 0 || orders[1] == 0) fail("the second armings did not straddle the bank's store");
    expect_write(INJECT_ADDRESS, '0);
    load_and_wait(warp, base, '1);
    check_counters();
    clear_counters();
  endtask

  // Register map, errors and accesses in a core reset
  task automatic registers_test();
    bit [11:0] outside [6] = '{12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    power_up();
    set_readings(8'h12, 8'h34);
    cycles(4);
    for (int address = 0; address <= LIMIT_ADDRESS; address += 4) expect_read(12'(address));

    // Read-write fields
    repeat (3) begin
      expect_write(CONTROL_ADDRESS, random.next());
      expect_read(CONTROL_ADDRESS);
      expect_write(INJECT_ADDRESS, random.next() & ~32'h1);
      expect_read(INJECT_ADDRESS);
      expect_write(LIMIT_ADDRESS, random.next() | 32'h0000_8080);
      expect_read(LIMIT_ADDRESS);
    end
    expect_write(INJECT_ADDRESS, random.next() | 32'h1);
    expect_read(INJECT_ADDRESS);
    expect_write(INJECT_ADDRESS, '0);
    expect_read(INJECT_ADDRESS);
    expect_write(LIMIT_ADDRESS, LIMIT_RESET);
    clear_counters();
    rearm_sweep(0);
    rearm_sweep(1 + random.below(3));

    // Read-only registers ignore writes
    repeat (2) begin
      expect_write(ID_ADDRESS, random.next());
      expect_write(STATUS_ADDRESS, random.next());
      expect_write(MONITOR_ADDRESS, random.next());
      for (int address = 0; address <= LIMIT_ADDRESS; address += 4) expect_read(12'(address));
    end

    // Other sizes and addresses outside the map
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_write(CONTROL_ADDRESS, random.next(), AHB_ERROR, 3'(size));
        expect_read(size % 2 ? ID_ADDRESS : CONTROL_ADDRESS, AHB_ERROR, 3'(size));
      end
    foreach (outside[i]) begin
      expect_write(outside[i], random.next(), AHB_ERROR);
      expect_read(outside[i], AHB_ERROR);
    end
    for (int address = 0; address <= LIMIT_ADDRESS; address += 4) expect_read(12'(address));

    // Idle transfers leave the bus ready
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b00;
    haddr = CONTROL_ADDRESS;
    hwrite = 1;
    hsize = 3'd2;
    repeat (4) begin
      @(negedge hclk);
      if (!hreadyout || hresp) fail("IDLE transfer not answered with a zero-wait OKAY");
    end
    hsel = 0;
    hwrite = 0;
    expect_read(CONTROL_ADDRESS);

    // Core-domain accesses while the core is in reset
    @(negedge clk);
    pause_fraction();
    rst_n = 0;
    repeat (20) @(posedge hclk);
    expect_value(STATUS_ADDRESS, 0);
    expect_value(ID_ADDRESS, ID_VALUE);
    for (int address = CONTROL_ADDRESS; address <= LIMIT_ADDRESS; address += 4) begin
      expect_read(12'(address), AHB_ERROR);
      expect_write(12'(address), random.next(), AHB_ERROR);
    end
    pause_fraction();
    rst_n = 1;
    expect_read(CONTROL_ADDRESS, AHB_ERROR, 3'd2, 1);
    poll_core_register(CONTROL_ADDRESS);
    wait_core_up();
    for (int address = 0; address <= LIMIT_ADDRESS; address += 4) expect_read(12'(address));

    // Resets straight from the ports in test mode, switched only while both are held
    for (int mode = 1; mode >= 0; mode--) begin
      pause_fraction();
      rst_n = 0;
      hresetn = 0;
      #(12.0);
      test_mode = mode[0];
      #(20.0);
      rst_n = 1;
      hresetn = 1;
      expect_read_after_rise(ID_ADDRESS);
      poll_core_register(LIMIT_ADDRESS);
      wait_core_up();
      expect_write(CONTROL_ADDRESS, random.next());
      expect_read(CONTROL_ADDRESS);
    end
  endtask

  // Follow one tag up to its release with a beat, once more after it, or its allocation in every cycle
  function automatic void start_boundary(bit [2:0] tag, bit beats_on, bit beat_after, bit reallocate);
    boundary_half_row = 3'(random.below(8));
    boundary_mask = 16'(random.next()) | 16'h1;
    boundary_allocated = 0;
    boundary_beats = beats_on;
    boundary_beat_after = beat_after;
    boundary_reallocate = reallocate;
    boundary_tag = tag;
  endfunction

  task automatic wait_for_boundary();
    for (int i = 0; i < 500 && boundary_tag >= 0; i++) @(negedge clk);
    if (boundary_tag >= 0) fail("boundary tag not released");
    boundary_tag = -1;
  endtask

  task automatic wait_for_beats(bit [2:0] tag);
    for (int i = 0; i < 500 && (model.loads[tag] == null || beats.size()); i++) @(negedge clk);
  endtask

  // Load-return protocol errors
  task automatic protocol_test();
    bit [2:0] tag;
    bit [2:0] second;
    bit [3:0] warp = 4'(random.below(16));
    bit [4:0] base = 5'(4 * random.below(8));
    power_up();
    load_and_wait(warp, base, '1);

    // Beat for a tag that is not allocated
    push_beat(3'd5, 3'd2, 16'hFFFF, 1);
    drain();
    check_counters();
    clear_counters();
    request_load(warp, base, 32'h00FF_00FF, 0, tag);
    for (int h = 0; h < 8; h++) push_beat(tag, 3'(h), 16'h00FF);
    drain();
    push_beat(tag, 3'd1, 16'h0F0F, 1);
    drain();
    check_counters();
    clear_counters();
    read_quad(warp, base);
    drain();

    // Unexpected lanes, repeated lanes and beats to a complete half-row
    $display("[%s] case repeated_lanes", test);
    request_load(warp, base, 32'h0FF0_FFF0, 0, tag);
    push_beat(tag, 3'd0, 16'hFFFF);
    push_beat(tag, 3'd1, 16'h00F0);
    push_beat(tag, 3'd1, 16'h0FF8);
    push_beat(tag, 3'd2, 16'hFFF0);
    cycles(6);
    push_beat(tag, 3'd2, 16'h1230);
    push_beat(tag, 3'd0, 16'h0FF0);
    for (int h = 3; h < 8; h++) push_beat(tag, 3'(h), h % 2 ? 16'h0FF0 : 16'hFFF0);
    drain();
    check_counters();
    clear_counters();
    read_quad(warp, base);
    drain();

    // Load whose mask is all zero, on a tag that last served another quad
    request_load(4'(warp + 3), 5'(base ^ 5'h08), '0, 0, tag);
    request_load(4'(warp + 1), base, 32'h0000_FFFF, 1, second);
    drain();
    if (release_cycle[tag] <= allocation_cycle[tag]) fail("zero-mask load not released");
    read_quad(4'(warp + 3), 5'(base ^ 5'h08));
    read_quad(4'(warp + 1), base);
    drain();
    check_counters();

    // Allocation of a tag in use
    request_load(warp, base, '1, 0, tag);
    cycles(4);
    load_requests.push_back('{tag, 4'(warp + 2), 5'(base ^ 5'h10), 32'hFFFF_0000, 1'b0, 1'b1});
    cycles(4);
    for (int h = 0; h < 8; h++) push_beat(tag, 3'(h), 16'hFFFF);
    drain();
    read_quad(warp, base);
    read_quad(4'(warp + 2), 5'(base ^ 5'h10));
    drain();
    check_counters();
    clear_counters();

    // Repeated beats up to the release, and a beat for the free tag in the next cycle
    $display("[%s] case release_boundary", test);
    request_load(warp, base, '1, 1, tag);
    wait_for_beats(tag);
    start_boundary(tag, 1, 1, 0);
    wait_for_boundary();
    check_counters();
    clear_counters();

    // Allocate the free tag again to the same quad with other lanes
    load_requests.push_back('{tag, warp, base, 32'h0F0F_F0F0, 1'b1, 1'b0});
    drain();
    read_quad(warp, base);
    drain();

    // A beat and an allocation of the tag in every cycle up to the one that shows its release, and the tag
    // allocated in the next cycle, for a zero-mask load and a full one
    for (int variant = 0; variant < 2; variant++) begin
      $display("[%s] case beat_in_release_cycle, %0s load", test, variant ? "full" : "zero-mask");
      tag = free_tag();
      boundary_load = '{tag, 4'(warp + 1), base, 32'hFFFF_00FF, 1'b1, 1'b1};
      start_boundary(tag, 0, 0, 1);
      load_requests.push_back('{tag, warp, base, variant ? '1 : '0, 1'b1, 1'b0});
      if (variant) wait_for_beats(tag);
      boundary_beats = 1;
      wait_for_boundary();
      drain();
      check_counters();
      clear_counters();
      read_quad(warp, base);
      read_quad(4'(warp + 1), base);
      drain();
    end

    // A beat in its tag's allocation cycle is dropped, and its lanes arrive again
    $display("[%s] case beat_in_allocation_cycle", test);
    tag = free_tag();
    push_beat(tag, 3'd3, 16'hFFFF, 1);
    load_requests.push_back('{tag, warp, base, '1, 1'b1, 1'b0});
    drain();
    check_counters();
    clear_counters();
    read_quad(warp, base);
    drain();

    // Repeats of a completed half-row's lanes with other data in the next cycles
    $display("[%s] case repeat_after_completion", test);
    request_load(warp, base, 32'hFFFF_7FFE, 0, tag);
    for (int h = 0; h < 8; h++) begin
      bit [15:0] lanes = h % 2 ? 16'hFFFF : 16'h7FFE;
      push_beat(tag, 3'(h), lanes);
      if (h == 2 || h == 7) begin
        push_beat(tag, 3'(h), lanes & 16'h00F0);
        push_beat(tag, 3'(h), lanes);
        push_beat(tag, 3'(h), lanes & 16'h4002);
      end
    end
    drain();
    check_counters();
    clear_counters();
    read_quad(warp, base);
    drain();

    // Half-rows of two loads that complete close together in different banks, the higher tag's last one partial
    $display("[%s] case commits_together", test);
    for (int gap = 0; gap < 5; gap++) begin
      bit [2:0] low;
      bit [2:0] high;
      request_load(4'(warp + 1), base, 32'h0000_FFFF, 0, low);
      request_load(warp, base, 32'h0000_7FFF, 0, high);
      for (int h = 2; h < 8; h += 2) push_beat(high, 3'(h), 16'h7FFF);
      for (int h = 2; h < 8; h += 2) push_beat(low, 3'(h), 16'hFFFF);
      cycles(30);
      push_beat(high, 3'd0, 16'h7FFF);
      cycles(gap);
      push_beat(low, 3'd0, 16'hFFFF);
      drain();
    end
    read_quad(warp, base);
    read_quad(4'(warp + 1), base);
    drain();

    // Partial half-rows of four loads sent to one bank back to back, so that the writer runs out of credits
    $display("[%s] case credit_stall", test);
    begin
      bit [2:0] tags [4];
      bit [31:0] masks [4];
      int bank = random.below(4);
      for (int load = 0; load < 4; load++) begin
        masks[load] = (random.next() | 32'h0001_0001) & 32'h7FFF_7FFF;
        request_load(4'(warp + 4 + load), base, masks[load], 0, tags[load]);
      end
      for (int last = 0; last < 2; last++)
        for (int load = 0; load < 4; load++)
          for (int h = 0; h < 8; h++)
            if ((bank_of(4'(warp + 4 + load), base + h / 2) == bank) == last[0])
              push_beat(tags[load], 3'(h), h % 2 ? masks[load][31:16] : masks[load][15:0]);
      drain();
      for (int load = 0; load < 4; load++) read_quad(4'(warp + 4 + load), base);
      drain();
    end
    check_counters();
  endtask

  // Hazards between loads, reads and releases
  task automatic hazards_test();
    bit [2:0] tag;
    bit [2:0] second;
    power_up();
    partial_percent = 30;
    split_percent = 20;

    // Divergent loads to one quad, the second only after the first's release
    repeat (3) begin
      bit [3:0] warp = 4'(random.below(16));
      bit [4:0] base = 5'(4 * random.below(8));
      bit [31:0] mask = random.next();
      request_load(warp, base, mask, 1, tag);
      cycles(2);
      request_load(warp, base, ~mask, 1, second);
      drain();
      if (allocation_cycle[second] != release_cycle[tag] + 1)
        fail($sformatf("second load allocated %0d cycles after the first release", allocation_cycle[second] - release_cycle[tag]));
      read_quad(warp, base);
      drain();
    end

    // A load to a source quad in the cycle after the read-granted report
    $display("[%s] case war_after_report", test);
    repeat (4) begin
      bit [3:0] warp = 4'(random.below(16));
      bit [4:0] base = 5'(4 * random.below(8));
      longint count_before = accepted_count;
      instruction_record record;
      request_instruction(warp, base, base + 1, base + 2, 3'b111);
      request_load(warp, base, '1, 1, tag);
      for (int i = 0; i < 50 && accepted_count == count_before; i++) @(negedge clk);
      record = last_instruction;
      drain();
      if (record == null || allocation_cycle[tag] != record.report_cycle + 1)
        fail("load not allocated in the cycle after the last read-granted report");
      read_quad(warp, base);
      drain();
    end

    // An instruction reading a quad in the cycle after its release
    $display("[%s] case raw_after_release", test);
    repeat (4) begin
      bit [3:0] warp = 4'(random.below(16));
      bit [4:0] base = 5'(4 * random.below(8));
      request_load(warp, base, random.next() | 32'h1, 1, tag);
      cycles(2);
      request_instruction(warp, base + 3, base + 1, base + 2, 3'b111);
      drain();
      if (last_instruction.accepted != release_cycle[tag] + 1)
        fail("instruction not accepted in the cycle after the release");
    end

    // Two units reporting in one cycle
    for (int variant = 0; variant < 12; variant++) begin
      bit [3:0] warp = 4'(random.below(16));
      bit [4:0] first = 5'(random.below(32));
      request_instruction(warp, first, first + 4, first + 8, 3'(variant % 4 == 0 ? 0 : variant % 4 == 1 ? 1 : 7));
      request_instruction(warp, first + 1, first + 5, first + 2, 3'(variant / 4 == 0 ? 0 : variant / 4 == 1 ? 1 : 3));
      drain();
    end

    // Back-to-back half-warps, every source in a different bank
    distinct_banks = 1;
    random_instructions = 1;
    cycles(600);
    drain();
    distinct_banks = 0;

    // Last beats of four loads, one per bank, in consecutive cycles, full or partial
    for (int pattern = 0; pattern < 16; pattern++) begin
      bit [2:0] tags [4];
      bit [3:0] warp = 4'(random.below(16));
      bit [4:0] base = 5'(4 * random.below(8));
      for (int load = 0; load < 4; load++) begin
        bit [31:0] mask = pattern[load] ? 32'hFFFF_7FFF : '1;
        request_load(4'(warp + load), base, mask, 0, tags[load]);
        for (int h = 1; h < 8; h++) push_beat(tags[load], 3'(h), h % 2 ? mask[31:16] : mask[15:0]);
      end
      for (int load = 0; load < 4; load++) push_beat(tags[load], 3'd0, pattern[load] ? 16'h7FFF : 16'hFFFF);
      if (pattern % 4 == 0) begin
        random_instructions = 1;
        cycles(20);
      end
      drain();
    end

    // Reads that keep each bank busy in turn beside a load, whose writes must still reach the bank within the write age
    for (int round = 0; round < 5; round++) begin
      bit [3:0] ages [5] = '{4'd8, 4'd15, 4'd12, 4'd10, 4'd1};
      bit [3:0] age = ages[round];
      bit [3:0] warp = 4'(random.below(16));
      int quad = random.below(5);
      int offset = (round + 16 - int'(warp)) % 4;
      int bound;
      expect_write(CONTROL_ADDRESS, 32'(age));
      repeat (90) request_instruction(warp, 5'(4 * quad + offset), 5'(4 * quad + 4 + offset), 5'(4 * quad + 8 + offset), 3'b111);
      open_window();
      cycles(40);
      request_load(4'(warp + random.below(2)), 5'(4 * (quad + 3 + random.below(8 - quad - 3))), '1, 1, tag);
      for (int i = 0; i < 300 && (load_requests.size() || ld_valid || model.loads[tag] != null); i++) @(negedge clk);

      // Allow each of the bank's two half-rows its write age and a few cycles for the hold
      // A write cannot take the bank before it has waited its write age, so the release comes at least that long and
      // the write path's five cycles after the last beat.
      bound = 12 + 2 * (age + 4);
      if (model.loads[tag] != null) begin
        fail($sformatf("load not released 300 cycles after its allocation while reads keep a bank busy, write age %0d", age));
      end else begin
        $display("[%s] write age %0d: release %0d cycles after the last beat, %0d instructions still waiting", test, age,
                 last_release_latency, instruction_requests.size());
        if (last_release_latency > bound)
          fail($sformatf("release %0d cycles after the last beat while reads keep a bank busy, over %0d for write age %0d",
                         last_release_latency, bound, age));
        if (last_release_latency < age + 5)
          fail($sformatf("release %0d cycles after the last beat while reads keep a bank busy, before write age %0d ran out",
                         last_release_latency, age));
      end
      drain();

      // Check that the bank's arbiter shared its reads between the units
      measuring = 0;
      if (unit_count[0] - unit_count[1] > 8 || unit_count[1] - unit_count[0] > 8)
        fail($sformatf("units dispatched %0d and %0d half-warps while both wanted bank %0d in every cycle", unit_count[0],
                       unit_count[1], round % 4));
    end
    expect_write(CONTROL_ADDRESS, CONTROL_RESET);

    // Two loads in different banks whose last half-rows complete close together
    for (int gap = 0; gap < 5; gap++) begin
      bit [3:0] warp = 4'(random.below(16));
      request_load(warp, 5'd0, 32'h0000_7FFF, 0, tag);
      request_load(warp, 5'd4, 32'h0000_FFFF, 0, second);
      for (int h = 2; h < 8; h += 2) push_beat(tag, 3'(h), 16'h7FFF);
      for (int h = 0; h < 8; h += 2) if (h != 2) push_beat(second, 3'(h), 16'hFFFF);
      cycles(30);
      push_beat(tag, 3'd0, 16'h7FFF);
      cycles(gap);
      push_beat(second, 3'd2, 16'hFFFF);
      drain();
    end
    check_counters();
    clear_counters();

    // Random traffic that chases every cleared quad
    chase_percent = 60;
    random_loads = 1;
    random_instructions = 1;
    cycles(2500);
    drain();
    check_counters();
    if (reports_both == 0) fail("no cycle with reports from both units");
    $display("[%s] %0d cycles with reports from both units", test, reports_both);
  endtask

  // Dispatch port around idle cycles and core resets
  task automatic wait_for_dispatch();
    for (int i = 0; i < 200 && !dsp_valid; i++) @(negedge clk);
    if (!dsp_valid) fail("no dispatch within 200 cycles of traffic");
  endtask

  // Write every register of two warps, so that the operands differ from one dispatch to the next
  task automatic fill_warps(bit [3:0] warps [2]);
    bit [2:0] tag;
    foreach (warps[w]) begin
      for (int quad = 0; quad < 8; quad++) request_load(warps[w], 5'(4 * quad), '1, 1, tag);
      drain();
    end
  endtask

  task automatic dispatch_test();
    bit [2:0] uses [4] = '{3'b111, 3'b001, 3'b000, 3'b110};
    bit [3:0] warps [2];
    power_up();
    warps[0] = 4'(random.below(16));
    warps[1] = warps[0] + 4'(1 + random.below(15));
    fill_warps(warps);

    // Offer bursts of instructions long enough to reach both units, so that their dispatches meet in consecutive
    // cycles, then leave the bus idle
    $display("[%s] case pairs_then_idle", test);
    for (int burst = 3; burst < 7; burst++)
      for (int variant = 0; variant < 5; variant++) begin
        bit [3:0] warp = warps[random.below(2)];
        for (int i = 0; i < burst; i++) begin
          bit [4:0] first = 5'(random.below(32));
          request_instruction(warp, first, first + 1 + 5'(4 * random.below(2)), first + 2, uses[(variant + i) % 4]);
        end
        cycles(40);
      end
    drain();

    // Keep both units dispatching back to back, then stop
    $display("[%s] case train_then_idle", test);
    distinct_banks = 1;
    random_instructions = 1;
    cycles(300);
    drain();
    cycles(40);
    $display("[%s] %0d dispatches of both units in consecutive cycles followed by idle cycles", test, pairs_then_idle);
    if (pairs_then_idle < 4) fail("bench drove fewer than four dispatch pairs followed by idle cycles");

    // Reset the core in each cycle around a dispatch while both units are busy
    // After each reset the bus stays idle until new instructions are accepted.
    $display("[%s] case core_reset_in_dispatch", test);
    for (int offset = 0; offset < 8; offset++) begin
      longint lost_before = halves_lost;
      distinct_banks = offset % 2;
      random_instructions = 1;
      cycles(40);
      wait_for_dispatch();
      cycles(offset);
      #(0.1);
      rst_n = 0;
      random_instructions = 0;
      #(32.0);
      rst_n = 1;
      if (halves_lost == lost_before) fail($sformatf("core reset %0d cycles after a dispatch lost no half-warp", offset));
      wait_core_up();
      cycles(40);
      for (int i = 0; i < 4; i++) begin
        bit [3:0] warp = warps[i % 2];
        bit [4:0] first = 5'(random.below(32));
        request_instruction(warp, first, first + 1, first + 2, uses[i]);
      end
      drain();
    end
  endtask

  // Resets of each domain and of both
  task automatic start_traffic();
    partial_percent = 30;
    split_percent = 20;
    full_use_percent = 80;
    chase_percent = 20;
    random_loads = 1;
    random_instructions = 1;
  endtask

  task automatic measure_crossing(output int length);
    expect_read(CONTROL_ADDRESS);
    length = last_wait_states;
    $display("[%s] a core-domain read takes %0d wait states", test, length);
  endtask

  task automatic core_reset_test();
    int length;
    power_up();
    start_traffic();

    // Core reset alone in mid-traffic, with a register access in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      cycles(400 + random.below(400));
      core_reset(round == 0 ? 32.0 : 32.0 + random.below(200));
      expect_read(CONTROL_ADDRESS, AHB_ERROR, 3'd2, 1);
      poll_core_register(CONTROL_ADDRESS);
      wait_core_up();
      start_traffic();
    end

    // Core reset in each cycle of a core-domain read, and up to four cycles before its address phase
    measure_crossing(length);
    for (int start = -4; start <= length + 1; start++) begin
      bit [31:0] previous;
      bit [31:0] data;
      ahb_result_t result;
      expect_write(CONTROL_ADDRESS, 1 + random.below(15));
      previous = model.control;
      cycles(50);
      fork
        begin
          if (start < 0) repeat (-start - 1) @(posedge hclk);
          ahb_transfer(0, CONTROL_ADDRESS, '0, 3'd2, data, result);
        end
        begin
          if (start < 0) begin
            @(posedge hclk);
          end else begin
            @(address_taken);
            repeat (start) @(posedge hclk);
          end
          core_reset(32.0);
        end
      join

      if (start < 0 && result != AHB_ERROR)
        fail($sformatf("read whose address phase came %0d cycles after a core reset began answered %s", -start - 1,
                       result_name(result)));
      else if (result == AHB_ABORTED || result == AHB_OKAY && data != previous)
        fail($sformatf("read cut by a core reset answered %s with %h, expected ERROR or OKAY with %h", result_name(result),
                       data, previous));
      expect_read(CONTROL_ADDRESS, AHB_ERROR);
      poll_core_register(CONTROL_ADDRESS);
      wait_core_up();
      start_traffic();
    end
    cycles(300);
    drain();
    reset_behind_release();
    check_counters();
  endtask

  // A load with lanes in half 0 whose first three half-rows have arrived, and a zero-mask load. Counted in cycles from
  // the returned start, the load's last beat is pushed at beat_at, the zero-mask load at zero_at and rst_n falls at
  // reset_at; a negative offset leaves that step out. The zero-mask load is allocated while the other one is in use, so
  // it takes the higher tag.
  task automatic pair_of_loads(bit [3:0] warp, int beat_at, int zero_at, int reset_at, output bit [2:0] loaded,
                               output bit [2:0] empty, output longint start);
    int last = beat_at > zero_at ? beat_at : zero_at;
    if (reset_at > last) last = reset_at;
    loaded = 0;
    empty = 0;
    if (beat_at >= 0) begin
      request_load(warp, 5'd0, 32'h0000_FFFF, 0, loaded);
      for (int h = 2; h < 8; h += 2) push_beat(loaded, 3'(h), 16'hFFFF);
      wait_for_beats(loaded);
      cycles(30);
    end
    start = cycle;
    for (int offset = 0; offset <= last; offset++) begin
      if (offset == beat_at) push_beat(loaded, 3'd0, 16'hFFFF);
      if (offset == zero_at) request_load(4'(warp + 1), 5'd0, '0, 0, empty);
      if (offset == reset_at) rst_n = 0;
      @(negedge clk);
    end
  endtask

  // A core reset that reaches the tracker while a load that completed in the same cycle as a lower tag waits for its
  // release. The interface makes no release for a load that the reset cuts off, so none may appear after the reset.
  task automatic reset_behind_release();
    bit [3:0] warp = 4'(random.below(15));
    bit [2:0] loaded;
    bit [2:0] empty;
    longint start;
    int loaded_release;
    int empty_release;
    int beat_at;
    int zero_at;
    int finish;
    int hits = 0;
    $display("[%s] case reset_behind_release", test);

    // Cycles from each push to its release, with the other load absent
    pair_of_loads(warp, 0, -1, -1, loaded, empty, start);
    drain();
    loaded_release = int'(release_cycle[loaded] - start);
    pair_of_loads(warp, -1, 0, -1, loaded, empty, start);
    drain();
    empty_release = int'(release_cycle[empty] - start);
    finish = loaded_release > empty_release ? loaded_release : empty_release;
    beat_at = finish - loaded_release;
    zero_at = finish - empty_release;

    // Both complete in one cycle: the lower tag leaves first and the other one a cycle later
    pair_of_loads(warp, beat_at, zero_at, -1, loaded, empty, start);
    drain();
    if (loaded >= empty) fail($sformatf("bench gave the zero-mask load tag %0d, not above tag %0d", empty, loaded));
    if (release_cycle[loaded] != start + finish || release_cycle[empty] != start + finish + 1)
      fail($sformatf("tags %0d and %0d, complete in one cycle, released %0d and %0d cycles after the start, expected %0d and %0d",
                     loaded, empty, release_cycle[loaded] - start, release_cycle[empty] - start, finish, finish + 1));

    // rst_n falls in each cycle from six before the second release to the release itself. One of these resets reaches
    // the tracker in the cycle that would register the second release, after the first release has been shown.
    // A reset that falls more than two cycles before the last push would leave that push queued after the reset.
    for (int reset_at = finish - 5; reset_at <= finish + 1; reset_at++) begin
      bit first_seen;
      bit second_seen;
      if (reset_at < (beat_at > zero_at ? beat_at : zero_at) - 2) begin
        $display("[%s] no core reset %0d cycles after the start, before the last push", test, reset_at);
        continue;
      end
      pair_of_loads(warp, beat_at, zero_at, reset_at, loaded, empty, start);
      #(32.0);
      first_seen = release_cycle[loaded] > start;
      second_seen = release_cycle[empty] > start;
      rst_n = 1;
      wait_core_up();
      if (verbose)
        $display("[%s] rst_n falls %0d cycles after the start: tag %0d %0s, tag %0d %0s", test, reset_at, loaded,
                 first_seen ? "released" : "lost", empty, second_seen ? "released" : "lost");
      if (first_seen && !second_seen) hits++;
    end
    $display("[%s] %0d core resets fell while the second of two loads waited for its release", test, hits);
    if (hits == 0) fail("no core reset in the sweep fell while the second of two loads waited for its release");
    drain();
  endtask

  // Offer a transfer at every hclk edge of a fabric reset, from its fourth edge to three cycles before it ends
  task automatic offer_in_fabric_reset(real hold_ns);
    bit [11:0] targets [3] = '{CONTROL_ADDRESS, LIMIT_ADDRESS, ERROR_ADDRESS};
    realtime rise;
    int offers = 0;
    int busy = 0;
    int edges = 0;
    bit taken = 0;
    @(negedge hclk);
    pause_fraction();
    hresetn = 0;
    rise = $realtime + hold_ns;
    fork
      begin
        #(hold_ns);
        hresetn = 1;
      end
      begin
        repeat (3) @(posedge hclk);
        @(negedge hclk);

        // Drive the data phase of a write that the last edge took, and a new address phase unless the last waits
        while ($realtime + 7.0 <= rise) begin
          hwdata = taken && hwrite ? (haddr == ERROR_ADDRESS ? '1 : random.next()) : '0;
          if (!hsel || taken) begin
            hsel = 1;
            htrans = 2'b10;
            hsize = 3'd2;
            hburst = '0;
            hprot = 4'b0011;
            haddr = targets[random.below(3)];
            hwrite = random.below(2);
            offers++;
          end
          taken = hreadyout;
          busy += !hreadyout || hresp;
          edges++;
          @(negedge hclk);
        end
        hwdata = taken && hwrite ? (haddr == ERROR_ADDRESS ? '1 : random.next()) : '0;
        hsel = 0;
        htrans = '0;
        hwrite = 0;
        @(negedge hclk);
        hwdata = '0;
      end
    join
    $display("[%s] fabric reset of %.2f ns: %0d transfers offered at %0d edges, %0d of them with hreadyout low or hresp high",
             test, hold_ns, offers, edges, busy);
    if (edges < 8) fail($sformatf("bench offered transfers at only %0d edges of a fabric reset", edges));
  endtask

  // Switch test mode while both resets are held
  task automatic set_test_mode(bit mode);
    pause_fraction();
    rst_n = 0;
    hresetn = 0;
    #(12.0);
    test_mode = mode;
    #(20.0);
    rst_n = 1;
    hresetn = 1;
    expect_read_after_rise(ID_ADDRESS);
    poll_core_register(CONTROL_ADDRESS);
    wait_core_up();
  endtask

  // Write or read a core-domain register at the first two hclk edges after each fabric reset in test mode
  // The core stays idle, because test mode opens the partitions' clock gates.
  task automatic test_mode_rises();
    $display("[%s] case test_mode_rises", test);
    set_test_mode(1);
    for (int round = 0; round < 6; round++) begin
      bit [11:0] address = round % 2 ? LIMIT_ADDRESS : CONTROL_ADDRESS;
      bit [31:0] previous = model.read_register(address, readings());
      int order = round / 2;
      cycles(20 + random.below(40));
      @(negedge hclk);
      pause_fraction();
      hresetn = 0;
      #(32.0 + 0.01 * random.below(401));
      hresetn = 1;

      // Offer the first access at the first edge and the second at once behind it
      if (order == 2) expect_read(address, AHB_OKAY, 3'd2, 1);
      else expect_write(address, previous ^ 32'h15, AHB_OKAY, 3'd2, 1);
      if (order == 1) expect_read(address, AHB_OKAY, 3'd2, 1);
      else expect_write(address, previous ^ 32'h2A, AHB_OKAY, 3'd2, 1);
      if (last_address_edge != 2)
        fail($sformatf("second access to %h after hresetn rose in test mode was taken at hclk edge %0d, not the second",
                       address, last_address_edge));
      expect_read(address);
    end
    set_test_mode(0);
    check_counters();
  endtask

  task automatic fabric_reset_test();
    int length;
    power_up();
    start_traffic();

    // Fabric reset alone in mid-traffic, the background's next access in its first cycle after it
    start_background(6, 0);
    for (int round = 0; round < 3; round++) begin
      cycles(300 + random.below(300));
      @(negedge hclk);
      pause_fraction();
      hresetn = 0;
      #(round == 0 ? 32.0 : 32.0 + random.below(100));
      hresetn = 1;
    end
    cycles(200);
    stop_background();

    // Fabric reset in each cycle of a core-domain write
    measure_crossing(length);
    for (int start = 0; start <= length + 1; start++) begin
      bit [31:0] previous = model.inject;
      bit [31:0] after = (random.next() & INJECT_FIELDS & ~32'h1) ^ 32'h100;
      bit [31:0] ignored;
      bit [31:0] data;
      ahb_result_t result;
      ahb_result_t reply;
      fork
        ahb_transfer(1, INJECT_ADDRESS, after, 3'd2, ignored, result);
        begin
          @(address_taken);
          repeat (start) @(posedge hclk);
          pause_fraction();
          hresetn = 0;
          #(32.0);
          hresetn = 1;
        end
      join
      for (int i = 0; i < 4 && hresetn; i++) begin
        ahb_transfer(0, INJECT_ADDRESS, '0, 3'd2, data, reply, 1);
        if (i == 0) check_first_edge(INJECT_ADDRESS);
        if (carried_after_rise(INJECT_ADDRESS, reply)) break;
      end
      if (reply != AHB_OKAY || data != after && (data != previous || result == AHB_OKAY))
        fail($sformatf("first read carried out after a fabric reset answered %s with %h, write %s %h over %h", result_name(reply), data,
                       result_name(result), after, previous));
      model.inject = data;
      expect_write(INJECT_ADDRESS, random.next() & ~32'h1);
      expect_read(INJECT_ADDRESS);
    end
    cycles(200);
    drain();
    check_counters();

    // Transfers offered in a fabric reset while the core runs, none of which may change a register
    $display("[%s] case transfers_in_fabric_reset", test);
    for (int round = 0; round < 6; round++) begin
      expect_write(CONTROL_ADDRESS, 1 + random.below(15));
      alarm_pulse();
      expect_read(ERROR_ADDRESS);
      start_traffic();
      cycles(40 + random.below(100));
      offer_in_fabric_reset(32.0 + 0.01 * random.below(401));
      cycles(4);
      expect_read(CONTROL_ADDRESS);
      expect_read(LIMIT_ADDRESS);
      expect_read(ERROR_ADDRESS);
      expect_write(ERROR_ADDRESS, 32'h1 << ALARM);
    end
    drain();
    check_counters();
    test_mode_rises();
  endtask

  task automatic both_resets_test();
    // Minimum-length resets from a random start, first with the power-up state
    #(20.0);
    both_resets(32.0);
    expect_read_after_rise(CONTROL_ADDRESS, AHB_ERROR);
    poll_core_register(CONTROL_ADDRESS);
    wait_core_up();
    for (int round = 0; round < 4; round++) begin
      start_traffic();
      cycles(300 + random.below(500));
      both_resets(32.0);
      if (round % 2) expect_read_after_rise(ID_ADDRESS);
      else expect_read_after_rise(CONTROL_ADDRESS, AHB_ERROR);
      poll_core_register(CONTROL_ADDRESS);
      wait_core_up();
    end
    start_traffic();
    cycles(500);
    drain();
    check_counters();
  endtask

  // Run one test
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    random = new(seed);
    model = new();
    $display("[%s] seed %0d, clk period %.3f ns", test, seed, period_ns);
    case (test)
      "workload": traffic_test(0);
      "partial": traffic_test(1);
      "latency": latency_test();
      "ecc": ecc_test();
      "registers": registers_test();
      "protocol": protocol_test();
      "hazards": hazards_test();
      "dispatch": dispatch_test();
      "core_reset": core_reset_test();
      "fabric_reset": fabric_reset_test();
      "both_resets": both_resets_test();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

  // Stop a run that hangs
  initial begin
    #(300000.0);
    fail("watchdog expired");
    finish();
  end

  function automatic void finish();
    $display("[%s] %0d cycles, %0d beats, %0d releases, %0d dispatches", test, cycle, beats_accepted, releases, dispatches);
    close_ledger();
    if (payload_faults > 3) fail($sformatf("%0d more cycles with a payload not zero while its valid is low", payload_faults - 3));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  endfunction

endmodule
