// Collector unit

module collector_unit (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   accept,
  input  logic [3:0]             accept_warp,
  input  logic [2:0][4:0]        accept_source,
  input  logic [2:0]             accept_use,
  input  logic [5:0]             accept_id,
  output logic                   room,
  input  logic                   turn_five_ahead,
  output logic [3:0]             request,
  output logic [3:0][7:0]        request_row,
  output logic [3:0][2:0]        request_slot,
  input  logic [3:0]             winner,
  input  logic [3:0]             hold,
  input  logic [3:0][511:0]      operand,
  input  logic [2:0][3:0]        slot_select,
  output logic [2:0][511:0]      slot_next,
  output logic                   read_valid,
  output logic [5:0]             read_id,
  output logic                   read_half,
  output logic                   head_valid,
  output logic [5:0]             head_id,
  output logic                   head_half,
  output logic [2:0]             head_use
);

  logic [2:0][1:0]      accept_bank_index;
  logic [2:0][3:0]      accept_bank;

  logic [1:0]           held;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0][3:0]      entry_warp;
  logic [1:0][2:0][4:0] entry_source;
  logic [1:0][2:0]      entry_use;
  logic [1:0][5:0]      entry_id;
  logic [1:0][2:0][3:0] entry_bank;

  logic                 service_valid;
  logic [3:0]           service_warp;
  logic [2:0][4:0]      service_source;
  logic [2:0]           service_use;
  logic [5:0]           service_id;
  logic [2:0][3:0]      service_bank;
  logic                 service_half;
  logic [2:0]           pending;
  logic [2:0]           next_use;

  logic                 enable;
  logic [2:0]           active;
  logic [2:0]           choice [4];
  logic [3:0]           grant;
  logic [2:0]           covered;
  logic [2:0]           granted;
  logic                 complete_unheld;
  logic                 complete;
  logic                 finish;
  logic                 advance;

  logic [4:0]           stage_valid;
  logic [4:0][5:0]      stage_id;
  logic [4:0]           stage_half;
  logic [4:0][2:0]      stage_use;

  // Map each offered source to its bank
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      accept_bank_index[source] = 2'(accept_source[source]) + accept_warp[1:0];
      accept_bank[source] = 4'b0001 << accept_bank_index[source];
    end
  end

  // Store the accepted instruction
  // The queue registers load on acceptance alone, so the late bank hold only moves the read pointer.
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_warp[write_pointer] <= accept_warp;
      entry_source[write_pointer] <= accept_source;
      entry_use[write_pointer] <= accept_use;
      entry_id[write_pointer] <= accept_id;
      entry_bank[write_pointer] <= accept_bank;
    end
  end

  // Select the instruction in service
  assign service_valid = held != 2'd0;
  assign service_warp = entry_warp[read_pointer];
  assign service_source = entry_source[read_pointer];
  assign service_use = entry_use[read_pointer];
  assign service_id = entry_id[read_pointer];
  assign service_bank = entry_bank[read_pointer];

  // Block requests until D-4 of the last dispatch
  assign enable = service_valid & ~stage_valid[0];
  assign active = pending & {3{enable}};

  // Request the lowest pending source of each bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      choice[bank][0] = active[0] & service_bank[0][bank];
      choice[bank][1] = active[1] & service_bank[1][bank] & ~choice[bank][0];
      choice[bank][2] = active[2] & service_bank[2][bank] & ~choice[bank][0] & ~choice[bank][1];
      request[bank] = |choice[bank];
      request_slot[bank] = choice[bank];
      request_row[bank] = {service_warp,
                           (service_source[0][4:2] & {3{choice[bank][0]}})
                           | (service_source[1][4:2] & {3{choice[bank][1]}})
                           | (service_source[2][4:2] & {3{choice[bank][2]}}),
                           service_half};
    end
  end

  // Collect the grants per source
  assign grant = winner & ~hold;

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      covered[source] = 1'b0;
      granted[source] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        covered[source] = covered[source] | (choice[bank][source] & winner[bank]);
        granted[source] = granted[source] | (choice[bank][source] & grant[bank]);
      end
    end
  end

  // Finish the half-warp on its last grant
  // The hold arrives late in the cycle and only masks a completion that is decided without it.
  assign complete_unheld = enable & ~|(pending & ~covered);
  assign complete = complete_unheld & ~|(winner & hold);
  assign finish = complete & service_half;
  assign advance = complete & ~service_half;

  // Count the held instructions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      held <= held + 2'(accept) - 2'(finish);
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ finish;
    end
  end

  assign room = (held == 2'd0) | ((held == 2'd1) & ~(accept & ~finish)) | ((held == 2'd2) & finish & ~accept);

  // Pick the sources of the next instruction
  assign next_use = (held == 2'd2) ? entry_use[~read_pointer] : accept_use & {3{accept}};

  // Track the half-warp and its pending sources
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_half <= 1'b0;
      pending <= '0;
    end else if (finish | ~service_valid) begin
      service_half <= 1'b0;
      pending <= next_use;
    end else if (advance) begin
      service_half <= 1'b1;
      pending <= service_use;
    end else begin
      pending <= pending & ~granted;
    end
  end

  // Report the last grant of a half-warp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_id <= '0;
      read_half <= 1'b0;
    end else begin
      read_valid <= complete;
      read_id <= service_id & {6{complete}};
      read_half <= service_half & complete;
    end
  end

  // Delay the dispatch to cycle D
  // An entry written at the last grant G reaches the head in D-1. It enters stage 1 when the bus is this
  // unit's at G+5 and stage 0 otherwise, and a valid stage 0 keeps the next half-warp from a grant in G+1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= complete & ~turn_five_ahead;
      stage_valid[1] <= (complete & turn_five_ahead) | stage_valid[0];
      stage_valid[4:2] <= stage_valid[3:1];
    end
  end

  always_ff @(posedge clk) begin
    stage_id[0] <= service_id;
    stage_half[0] <= service_half;
    stage_use[0] <= service_use;
    stage_id[1] <= stage_valid[0] ? stage_id[0] : service_id;
    stage_half[1] <= stage_valid[0] ? stage_half[0] : service_half;
    stage_use[1] <= stage_valid[0] ? stage_use[0] : service_use;
    stage_id[4:2] <= stage_id[3:1];
    stage_half[4:2] <= stage_half[3:1];
    stage_use[4:2] <= stage_use[3:1];
  end

  assign head_valid = stage_valid[4];
  assign head_id = stage_id[4];
  assign head_half = stage_half[4];
  assign head_use = stage_use[4];

  // Operand slots
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    operand_slot u_slot (
      .clk         (clk),
      .test_enable (test_enable),
      .select      (slot_select[slot]),
      .operand     (operand),
      .next_value  (slot_next[slot])
    );
  end

  // Hold the checks until a reset has been seen
  // A gate-level run starts the registers at random values, and the reset takes two cycles to reach a
  // partition, so a check before then would judge a state that no reset has set. The flag drives no logic.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the slot reuse rule and the unit's capacity
  // A valid stage 0 means that the last dispatch is more than four cycles ahead.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(|grant && stage_valid[0]));
      assert (!(accept && held == 2'd2));
      assert (held != 2'd3);
      assert (!(|(winner & ~request)));
    end
  end

endmodule
