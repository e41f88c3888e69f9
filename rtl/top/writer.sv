// Bank writer

module writer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             ready_valid,
  input  logic [1:0]       ready_bank,
  input  logic [5:0]       ready_index,
  input  logic [31:0]      tag_warp,
  input  logic [23:0]      tag_quad,
  input  logic [255:0]     tag_mask,
  input  logic [3:0]       wr_credit,
  input  logic [511:0]     staging_read_data,
  output logic             pick_valid,
  output logic [5:0]       pick_index,
  output logic [3:0]       wr_valid,
  output logic [15:0]      wr_row,
  output logic [31:0]      wr_mask,
  output logic [5:0]       wr_tag,
  output logic [1023:0]    wr_data
);

  logic [11:0]     credit;
  logic [3:0]      later_banks;
  logic [3:0]      head_valid;
  logic [23:0]     head_index;
  logic [63:0]     waiting;
  logic [63:0]     later_entries;
  logic [1:0]      side_picked;
  logic [2:0]      picked_tag;
  logic            picked_half;
  logic [3:0]      picked_bank;

  logic [3:0]      arrival;
  logic [15:0]     arrival_entry;
  logic [23:0]     candidate_index;
  logic [3:0]      credit_available;
  logic [3:0]      bank_open;
  logic [3:0]      later_open;
  logic [3:0]      chosen_bank;
  logic [3:0]      waiting_any;
  logic [63:0]     later_waiting;
  logic [63:0]     first_waiting;
  logic [63:0]     tag_offset;
  logic [23:0]     first_index;
  logic [3:0]      refill;
  logic [3:0]      from_waiting;
  logic [3:0]      arrival_to_head;
  logic [3:0]      picked_warp;
  logic [2:0]      picked_quad;
  logic [31:0]     picked_mask;

  // Each bank offers its head half-row, else the one completed in the last cycle.
  // Entry 2t+s of a bank's waiting set is half s of tag t.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      arrival[b] = ready_valid & (ready_bank == 2'(b));
      candidate_index[6 * b +: 6] = head_valid[b] ? head_index[6 * b +: 6] : ready_index;
    end
    for (int e = 0; e < 16; e++) begin
      arrival_entry[e] = {ready_index[5:3], ready_index[0]} == 4'(e);
    end
  end

  // Find banks with a half-row and a credit left after the last pick
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_available[b] = credit[3 * b + 2] | credit[3 * b + 1] | (credit[3 * b] & ~picked_bank[b]);
    end
  end

  assign bank_open = (head_valid | arrival) & credit_available;

  // Choose an open bank round robin, after the last one chosen
  assign later_open = bank_open & later_banks;
  assign chosen_bank = |later_open ? later_open & (~later_open + 4'd1) : bank_open & (~bank_open + 4'd1);

  always_comb begin
    pick_index = 6'd0;
    for (int b = 0; b < 4; b++) begin
      pick_index = pick_index | (chosen_bank[b] ? candidate_index[6 * b +: 6] : 6'd0);
    end
  end

  assign pick_valid = |bank_open;

  // Take each bank's waiting half-rows round robin, after the last one taken.
  // A half-row's offset in the bank is the bank less its tag's warp.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      waiting_any[b] = |waiting[16 * b +: 16];
      later_waiting[16 * b +: 16] = waiting[16 * b +: 16] & later_entries[16 * b +: 16];
      if (|later_waiting[16 * b +: 16]) begin
        first_waiting[16 * b +: 16] = later_waiting[16 * b +: 16] & (~later_waiting[16 * b +: 16] + 16'd1);
      end else begin
        first_waiting[16 * b +: 16] = waiting[16 * b +: 16] & (~waiting[16 * b +: 16] + 16'd1);
      end
      for (int t = 0; t < 8; t++) begin
        tag_offset[16 * b + 2 * t +: 2] = 2'(b) - tag_warp[4 * t +: 2];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      first_index[6 * b +: 6] = 6'd0;
      for (int e = 0; e < 16; e++) begin
        first_index[6 * b +: 6] = first_index[6 * b +: 6] | (first_waiting[16 * b + e] ? {3'(e / 2), tag_offset[16 * b + 2 * (e / 2) +: 2], 1'(e % 2)} : 6'd0);
      end
    end
  end

  // Refill a head that is taken or empty, from the waiting set first.
  // A bank's waiting set is empty while its head is.
  assign refill = chosen_bank | ~head_valid;
  assign from_waiting = refill & waiting_any;
  assign arrival_to_head = refill & ~waiting_any & arrival & ~(chosen_bank & ~head_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 4'd0;
      waiting <= 64'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        head_valid[b] <= (head_valid[b] & ~chosen_bank[b]) | waiting_any[b] | (arrival[b] & ~(chosen_bank[b] & ~head_valid[b]));
        for (int e = 0; e < 16; e++) begin
          waiting[16 * b + e] <= (waiting[16 * b + e] & ~(from_waiting[b] & first_waiting[16 * b + e])) | (arrival[b] & head_valid[b] & arrival_entry[e] & ~arrival_to_head[b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      later_entries <= 64'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (from_waiting[b]) begin
          later_entries[16 * b +: 16] <= ~((first_waiting[16 * b +: 16] << 1) - 16'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (from_waiting[b]) begin
        head_index[6 * b +: 6] <= first_index[6 * b +: 6];
      end else if (arrival_to_head[b]) begin
        head_index[6 * b +: 6] <= ready_index;
      end
    end
  end

  // Spend a credit a cycle after each pick, regain one per freed bank entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= {4{3'd4}};
      later_banks <= 4'hF;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit[3 * b +: 3] <= credit[3 * b +: 3] - 3'(picked_bank[b]) + 3'(wr_credit[b]);
      end
      if (pick_valid) begin
        later_banks <= ~((chosen_bank << 1) - 4'd1);
      end
    end
  end

  // Hold the pick while staging reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      picked_bank <= 4'd0;
    end else begin
      picked_bank <= chosen_bank;
    end
  end

  always_ff @(posedge clk) begin
    picked_tag <= pick_index[5:3];
    picked_half <= pick_index[0];
  end

  assign picked_warp = tag_warp[4 * picked_tag +: 4];
  assign picked_quad = tag_quad[3 * picked_tag +: 3];
  assign picked_mask = tag_mask[32 * picked_tag +: 32];

  // Drive the write bus, one copy for the west banks 0 and 2 and one for the east banks 1 and 3
  // Each copy stands between its two banks, whose write pins face each other across the band at the same x, so
  // only the east copy's inputs cross the collector. Each loads only for a write to its own banks, so the other
  // half of the bus stays still.
  assign side_picked = {picked_bank[3] | picked_bank[1], picked_bank[2] | picked_bank[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 4'd0;
      wr_row <= 16'd0;
      wr_mask <= 32'd0;
      wr_tag <= 6'd0;
    end else begin
      wr_valid <= picked_bank;
      for (int s = 0; s < 2; s++) begin
        wr_row[8 * s +: 8] <= side_picked[s] ? {picked_warp, picked_quad, picked_half} : 8'd0;
        wr_mask[16 * s +: 16] <= side_picked[s] ? (picked_half ? picked_mask[31:16] : picked_mask[15:0]) : 16'd0;
        wr_tag[3 * s +: 3] <= side_picked[s] ? picked_tag : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (side_picked[s]) begin
        wr_data[512 * s +: 512] <= staging_read_data;
      end
    end
  end

endmodule
