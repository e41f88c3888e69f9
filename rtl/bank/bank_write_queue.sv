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
  input  logic         pop,
  output logic         head_valid,
  output logic         head_full,
  output logic [7:0]   head_row,
  output logic [15:0]  head_mask,
  output logic [2:0]   head_tag,
  output logic [511:0] head_data,
  output logic [63:0]  head_checks
);

  localparam int DEPTH = 4;
  localparam int WORD_WIDTH = 1 + 8 + 16 + 3 + 512 + 64;

  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      head_select;
  logic [DEPTH-1:0]      tail_select;
  logic [WORD_WIDTH-1:0] entry_word [DEPTH];
  logic [WORD_WIDTH-1:0] head_word;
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

    // Store the full-mask flag so that the head's write decision needs no wide AND
    always_ff @(posedge entry_clk) begin
      word <= {&push_mask, push_row, push_mask, push_tag, push_data, push_checks};
    end

    assign entry_word[i] = word;
    assign row_conflict[i] = entry_valid[i] && word[WORD_WIDTH-2 -: 8] == push_row;
  end

  // One-hot pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_select <= 4'b0001;
      tail_select <= 4'b0001;
    end else begin
      entry_valid <= (entry_valid | (tail_select & {DEPTH{push}})) & ~(head_select & {DEPTH{pop}});
      if (push) begin
        tail_select <= {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
      end
      if (pop) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
    end
  end

  // Select the head
  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | (entry_word[i] & {WORD_WIDTH{head_select[i]}});
    end
  end

  assign head_valid = |(entry_valid & head_select);
  assign {head_full, head_row, head_mask, head_tag, head_data, head_checks} = head_word;

  // Check credits and rows in flight
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (!(&entry_valid));
      assert (!(|row_conflict));
    end
    if (rst_n && pop) begin
      assert (head_valid);
    end
  end

endmodule
