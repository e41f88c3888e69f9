// Bank write queue

module bank_write_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         push,
  input  logic [7:0]   push_row,
  input  logic [15:0]  push_mask,
  input  logic [2:0]   push_tag,
  input  logic [511:0] push_data,
  input  logic [63:0]  push_checks,
  input  logic         start,
  input  logic         recall,
  input  logic         finish,
  output logic         entry_valid,
  output logic         entry_full,
  output logic [7:0]   entry_row,
  output logic [15:0]  entry_mask,
  output logic [2:0]   entry_tag,
  output logic [511:0] entry_data,
  output logic [63:0]  entry_checks
);

  localparam int DEPTH = 4;
  localparam int WORD_WIDTH = 1 + 8 + 16 + 3 + 512 + 64;

  logic [DEPTH-1:0]      occupied;
  logic [DEPTH-1:0]      tail_select;
  logic [DEPTH-1:0]      issue_select;
  logic [DEPTH-1:0]      issue_next;
  logic [DEPTH-1:0]      entry_select;
  logic [DEPTH-1:0]      started_select;
  logic [WORD_WIDTH-1:0] entry_word [DEPTH];
  logic [WORD_WIDTH-1:0] selected_word;
  logic [DEPTH-1:0]      row_conflict;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [WORD_WIDTH-1:0] word;

    // Load only the entry at the tail
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail_select[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // Store the full-mask flag so that the write decision needs no wide AND
    always_ff @(posedge entry_clk) begin
      word <= {&push_mask, push_row, push_mask, push_tag, push_data, push_checks};
    end

    assign entry_word[i] = word;
    assign row_conflict[i] = occupied[i] && word[WORD_WIDTH-2 -: 8] == push_row;
  end

  // Issue entries in order
  assign issue_next = start ? {issue_select[DEPTH-2:0], issue_select[DEPTH-1]} : issue_select;

  // Offer the oldest entry not yet started, or again the read-modify-write started two cycles before for its write.
  // The next entry is offered in a read-modify-write's SRAM data cycle, so it can start there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      tail_select <= 4'b0001;
      issue_select <= 4'b0001;
      entry_select <= 4'b0001;
    end else begin
      occupied <= (occupied | (tail_select & {DEPTH{push}})) & ~(entry_select & {DEPTH{finish}});
      if (push) begin
        tail_select <= {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      end
      issue_select <= issue_next;
      entry_select <= recall ? started_select : issue_next;
    end
  end

  always_ff @(posedge clk) begin
    started_select <= entry_select;
  end

  // Select the offered entry
  always_comb begin
    selected_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected_word = selected_word | (entry_word[i] & {WORD_WIDTH{entry_select[i]}});
    end
  end

  assign entry_valid = |(occupied & entry_select);
  assign {entry_full, entry_row, entry_mask, entry_tag, entry_data, entry_checks} = selected_word;

  // Hold the checks until a reset has been seen
  // A gate-level run starts the registers at random values, and the reset takes two cycles to reach a
  // partition, so a check before then would judge a state that no reset has set. The flag drives no logic.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check credits and rows in flight
  // A write finished ahead of an older read-modify-write frees its entry early. The older one finishes in the next
  // cycle, long before the freed credit can bring a beat back, so the tail never reaches an occupied entry.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && push) begin
      assert (!(|(occupied & tail_select)));
      assert (!(|row_conflict));
    end
    if (rst_n && reset_seen && (start || finish)) begin
      assert (entry_valid);
    end
  end

endmodule
