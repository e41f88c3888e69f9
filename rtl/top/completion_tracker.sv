// Load completion tracker

module completion_tracker (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         allocation_valid,
  input  logic [2:0]   allocation_tag,
  input  logic [3:0]   allocation_warp,
  input  logic [4:0]   allocation_base,
  input  logic [31:0]  allocation_mask,
  input  logic         beat_valid,
  input  logic [2:0]   beat_tag,
  input  logic [2:0]   beat_half_row,
  input  logic [15:0]  beat_mask,
  input  logic [3:0]   commit_valid,
  input  logic [11:0]  commit_tag,
  output logic         staging_write_enable,
  output logic [5:0]   staging_write_address,
  output logic [15:0]  staging_write_lanes,
  output logic         ready_valid,
  output logic [1:0]   ready_bank,
  output logic [5:0]   ready_index,
  output logic [31:0]  tag_warp,
  output logic [23:0]  tag_quad,
  output logic [255:0] tag_mask,
  output logic         sb_valid,
  output logic [2:0]   sb_tag,
  output logic [3:0]   sb_warp,
  output logic [4:0]   sb_register,
  output logic         beat_unallocated,
  output logic         lane_unexpected,
  output logic         lane_repeated,
  output logic         tag_in_use
);

  logic [7:0]    tag_busy;
  logic [7:0]    tag_closing;
  logic [7:0]    tag_closed;
  logic [7:0]    tag_held;
  logic [15:0]   tag_register_low;
  logic [31:0]   tag_remaining;
  logic [1023:0] arrived;
  logic [31:0]   commit_hit;
  logic [7:0]    release_pending;
  logic [63:0]   release_after;

  logic [5:0]    beat_index;
  logic          beat_busy;
  logic [31:0]   beat_tag_mask;
  logic [15:0]   beat_expected;
  logic [15:0]   beat_arrived;
  logic          beat_complete;
  logic          beat_open;
  logic          beat_done;
  logic [63:0]   beat_hit;
  logic [1023:0] arrived_next;
  logic          allocation_accept;
  logic [7:0]    allocation_select;
  logic [3:0]    allocation_remaining;
  logic [23:0]   commit_count;
  logic [7:0]    finishing;
  logic [7:0]    finishing_first;
  logic [7:0]    release_ready;
  logic [7:0]    release_select;
  logic [2:0]    release_tag;
  logic [3:0]    release_warp;
  logic [4:0]    release_register;

  // Look up the beat's half-row
  assign beat_index = {beat_tag, beat_half_row};
  assign beat_busy = tag_held[beat_tag];
  assign beat_tag_mask = tag_mask[32 * beat_tag +: 32];
  assign beat_expected = beat_half_row[0] ? beat_tag_mask[31:16] : beat_tag_mask[15:0];
  assign beat_arrived = arrived[16 * beat_index +: 16];
  assign beat_complete = &(beat_arrived | ~beat_expected);
  assign beat_open = beat_valid & beat_busy & ~beat_complete;

  // Write the expected lanes that have not arrived
  assign staging_write_enable = beat_open;
  assign staging_write_address = beat_index;
  assign staging_write_lanes = beat_mask & beat_expected & ~beat_arrived;

  // Merge the beat into each half-row's arrival state, where lanes that are
  // not expected may be marked too, since every use masks them
  always_comb begin
    for (int h = 0; h < 64; h++) begin
      beat_hit[h] = beat_valid & (beat_index == 6'(h));
      arrived_next[16 * h +: 16] = arrived[16 * h +: 16] | beat_mask;
    end
  end

  // Find a half-row that this beat completes
  assign beat_done = &(beat_arrived | beat_mask | ~beat_expected);

  // Accept an allocation of a free tag
  assign allocation_accept = allocation_valid & ~tag_held[allocation_tag];
  assign allocation_select = allocation_accept ? 8'(1) << allocation_tag : 8'd0;
  assign allocation_remaining = {1'b0, |allocation_mask[31:16], 2'b00} + {1'b0, |allocation_mask[15:0], 2'b00};

  // Count commit notices per tag
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      commit_count[3 * t +: 3] = 3'(commit_hit[4 * t]) + 3'(commit_hit[4 * t + 1]) + 3'(commit_hit[4 * t + 2]) + 3'(commit_hit[4 * t + 3]);
    end
  end

  // Find loads whose last half-row commits now
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      finishing[t] = tag_busy[t] & (commit_count[3 * t +: 3] != 3'd0) & ({1'b0, commit_count[3 * t +: 3]} == tag_remaining[4 * t +: 4]);
      finishing[t] = finishing[t] | (allocation_select[t] & (allocation_remaining == 4'd0));
    end
  end

  assign finishing_first = finishing & (~finishing + 8'd1);

  // Release the oldest waiting load, else the lowest finishing tag
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      release_ready[t] = release_pending[t] & ~|release_after[8 * t +: 8];
    end
  end

  assign release_select = |release_pending ? release_ready : finishing_first;

  // Take the payload of a load released in its allocation cycle from the allocation itself
  always_comb begin
    release_tag = 3'd0;
    release_warp = 4'd0;
    release_register = 5'd0;
    for (int t = 0; t < 8; t++) begin
      release_tag = release_tag | (release_select[t] ? 3'(t) : 3'd0);
      if (release_select[t] && allocation_select[t]) begin
        release_warp = release_warp | allocation_warp;
        release_register = release_register | allocation_base;
      end else if (release_select[t]) begin
        release_warp = release_warp | tag_warp[4 * t +: 4];
        release_register = release_register | {tag_quad[3 * t +: 3], tag_register_low[2 * t +: 2]};
      end
    end
  end

  // Tag state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_busy <= 8'd0;
    end else begin
      tag_busy <= (tag_busy | allocation_select) & ~release_select;
    end
  end

  // Hold a released tag through the cycle after sb_valid shows it. The ports reach the tracker a cycle late, so
  // an allocation or beat offered in the release's own cycle still finds the tag in use.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_closing <= 8'd0;
      tag_closed <= 8'd0;
    end else begin
      tag_closing <= release_select;
      tag_closed <= tag_closing;
    end
  end

  assign tag_held = tag_busy | tag_closing | tag_closed;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (allocation_select[t]) begin
        tag_warp[4 * t +: 4] <= allocation_warp;
        tag_quad[3 * t +: 3] <= allocation_base[4:2];
        tag_register_low[2 * t +: 2] <= allocation_base[1:0];
        tag_mask[32 * t +: 32] <= allocation_mask;
        tag_remaining[4 * t +: 4] <= allocation_remaining;
      end else begin
        tag_remaining[4 * t +: 4] <= tag_remaining[4 * t +: 4] - {1'b0, commit_count[3 * t +: 3]};
      end
    end
  end

  // Arrival state, cleared at allocation
  always_ff @(posedge clk) begin
    for (int h = 0; h < 64; h++) begin
      if (allocation_select[h / 8]) begin
        arrived[16 * h +: 16] <= 16'd0;
      end else if (beat_hit[h]) begin
        arrived[16 * h +: 16] <= arrived_next[16 * h +: 16];
      end
    end
  end

  // Offer each newly complete half-row to the writer with its bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_valid <= 1'b0;
    end else begin
      ready_valid <= beat_open & beat_done;
    end
  end

  always_ff @(posedge clk) begin
    ready_bank <= beat_half_row[2:1] + tag_warp[4 * beat_tag +: 2];
    ready_index <= beat_index;
  end

  // Register the commit notices by tag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_hit <= 32'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        for (int b = 0; b < 4; b++) begin
          commit_hit[4 * t + b] <= commit_valid[b] & (commit_tag[3 * b +: 3] == 3'(t));
        end
      end
    end
  end

  // Release queue in completion order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_pending <= 8'd0;
    end else begin
      release_pending <= (release_pending | finishing) & ~release_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (finishing[t]) begin
        release_after[8 * t +: 8] <= (release_pending | (finishing & ((8'd1 << t) - 8'd1))) & ~release_select;
      end else begin
        release_after[8 * t +: 8] <= release_after[8 * t +: 8] & ~release_select;
      end
    end
  end

  // Scoreboard release register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sb_valid <= 1'b0;
      sb_tag <= 3'd0;
      sb_warp <= 4'd0;
      sb_register <= 5'd0;
    end else begin
      sb_valid <= |release_select;
      sb_tag <= release_tag;
      sb_warp <= release_warp;
      sb_register <= release_register;
    end
  end

  // Protocol errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_unallocated <= 1'b0;
      lane_unexpected <= 1'b0;
      lane_repeated <= 1'b0;
      tag_in_use <= 1'b0;
    end else begin
      beat_unallocated <= beat_valid & ~beat_busy;
      lane_unexpected <= beat_open & |(beat_mask & ~beat_expected);
      lane_repeated <= beat_valid & beat_busy & (beat_complete | |(beat_mask & beat_expected & beat_arrived));
      tag_in_use <= allocation_valid & tag_held[allocation_tag];
    end
  end

endmodule
