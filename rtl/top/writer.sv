// Bank writer

module writer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [63:0]      ready_to_write,
  input  logic [31:0]      tag_warp,
  input  logic [23:0]      tag_quad,
  input  logic [255:0]     tag_mask,
  input  logic [3:0]       wr_credit,
  input  logic [511:0]     staging_read_data,
  output logic             pick_valid,
  output logic [5:0]       pick_index,
  output logic [63:0]      pick_hit,
  output logic [3:0]       wr_valid,
  output logic [7:0]       wr_row,
  output logic [15:0]      wr_mask,
  output logic [2:0]       wr_tag,
  output logic [511:0]     wr_data
);

  logic [11:0]     credit;
  logic [7:0]      upper_tags;
  logic            picked;
  logic [2:0]      picked_tag;
  logic            picked_half;
  logic [3:0]      picked_bank;

  logic [3:0]      credit_available;
  logic [63:0]     candidate;
  logic [63:0]     first_candidate;
  logic [23:0]     first_half_row;
  logic [31:0]     first_bank;
  logic [7:0]      tag_ready;
  logic [7:0]      tag_writable;
  logic [7:0]      upper_ready;
  logic [7:0]      chosen;
  logic [3:0]      pick_bank;
  logic [2:0]      pick_tag;
  logic [2:0]      pick_half_row;
  logic [3:0]      picked_warp;
  logic [2:0]      picked_quad;
  logic [31:0]     picked_mask;

  // Find half-rows whose bank has a credit left after the last pick
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_available[b] = credit[3 * b + 2] | credit[3 * b + 1] | (credit[3 * b] & ~picked_bank[b]);
    end
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 8; i++) begin
        candidate[8 * t + i] = ready_to_write[8 * t + i] & credit_available[2'(i / 2) + tag_warp[4 * t +: 2]];
      end
    end
  end

  // Take the lowest such half-row of each tag, with its index and bank
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tag_writable[t] = |candidate[8 * t +: 8];
      first_candidate[8 * t +: 8] = candidate[8 * t +: 8] & (~candidate[8 * t +: 8] + 8'd1);
      first_half_row[3 * t +: 3] = 3'd0;
      first_bank[4 * t +: 4] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        first_half_row[3 * t +: 3] = first_half_row[3 * t +: 3] | (first_candidate[8 * t + i] ? 3'(i) : 3'd0);
        first_bank[4 * t +: 4] = first_bank[4 * t +: 4] | (first_candidate[8 * t + i] ? 4'd1 << (2'(i / 2) + tag_warp[4 * t +: 2]) : 4'd0);
      end
    end
  end

  // Choose a tag with ready half-rows round robin, after the last one chosen.
  // Credits are left out of this choice to keep it short; a chosen tag whose
  // banks have no credit loses the cycle and the pointer moves on.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tag_ready[t] = |ready_to_write[8 * t +: 8];
    end
  end

  assign upper_ready = tag_ready & upper_tags;
  assign chosen = |upper_ready ? upper_ready & (~upper_ready + 8'd1) : tag_ready & (~tag_ready + 8'd1);

  always_comb begin
    pick_tag = 3'd0;
    pick_half_row = 3'd0;
    pick_bank = 4'd0;
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 8; i++) begin
        pick_hit[8 * t + i] = chosen[t] & first_candidate[8 * t + i];
      end
      pick_tag = pick_tag | (chosen[t] ? 3'(t) : 3'd0);
      pick_half_row = pick_half_row | (chosen[t] ? first_half_row[3 * t +: 3] : 3'd0);
      pick_bank = pick_bank | (chosen[t] ? first_bank[4 * t +: 4] : 4'd0);
    end
  end

  assign pick_valid = |(chosen & tag_writable);
  assign pick_index = {pick_tag, pick_half_row};

  // Spend a credit a cycle after each pick, regain one per freed bank entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= {4{3'd4}};
      upper_tags <= 8'hFF;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit[3 * b +: 3] <= credit[3 * b +: 3] - 3'(picked_bank[b]) + 3'(wr_credit[b]);
      end
      if (|tag_ready) begin
        upper_tags <= ~((chosen << 1) - 8'd1);
      end
    end
  end

  // Hold the pick while staging reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      picked <= 1'b0;
      picked_bank <= 4'd0;
    end else begin
      picked <= pick_valid;
      picked_bank <= pick_bank;
    end
  end

  always_ff @(posedge clk) begin
    picked_tag <= pick_tag;
    picked_half <= pick_half_row[0];
  end

  assign picked_warp = tag_warp[4 * picked_tag +: 4];
  assign picked_quad = tag_quad[3 * picked_tag +: 3];
  assign picked_mask = tag_mask[32 * picked_tag +: 32];

  // Drive the shared write bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 4'd0;
      wr_row <= 8'd0;
      wr_mask <= 16'd0;
      wr_tag <= 3'd0;
    end else begin
      wr_valid <= picked_bank;
      wr_row <= picked ? {picked_warp, picked_quad, picked_half} : 8'd0;
      wr_mask <= picked ? (picked_half ? picked_mask[31:16] : picked_mask[15:0]) : 16'd0;
      wr_tag <= picked ? picked_tag : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= staging_read_data;
  end

endmodule
