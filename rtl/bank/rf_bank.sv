// Register file bank

module rf_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         wr_valid,
  input  logic [7:0]   wr_row,
  input  logic [15:0]  wr_mask,
  input  logic [2:0]   wr_tag,
  input  logic [511:0] wr_data,
  output logic         wr_credit,
  output logic         commit_valid,
  output logic [2:0]   commit_tag,
  input  logic         rd_valid,
  input  logic [7:0]   rd_row,
  output logic [511:0] rd_data,
  output logic         rd_hold,
  output logic         ready,
  input  logic         inject_arm,
  input  logic [2:0]   inject_pair,
  input  logic [6:0]   inject_bit0,
  input  logic [6:0]   inject_bit1,
  input  logic         inject_double,
  input  logic         inject_renew,
  output logic         inject_done,
  input  logic         count_clear,
  output logic [15:0]  single_count,
  output logic [15:0]  double_count,
  output logic         single_hit,
  output logic         double_hit,
  input  logic [3:0]   write_age
);

  localparam int PAIRS = 8;

  logic         test_enable;

  logic         beat_valid;
  logic [7:0]   beat_row;
  logic [15:0]  beat_mask;
  logic [2:0]   beat_tag;
  logic [511:0] beat_data;
  logic [63:0]  beat_checks;


  logic         entry_valid;
  logic         entry_full;
  logic [7:0]   entry_row;
  logic [15:0]  entry_mask;
  logic [2:0]   entry_tag;
  logic [511:0] entry_data;
  logic [63:0]  entry_checks;
  logic         entry_start;
  logic         entry_finish;
  logic [7:0]   entry_touched;
  logic [7:0]   entry_partial;
  logic [15:0]  started_mask;
  logic [7:0]   started_partial;

  logic [7:0]   init_row;
  logic         init_last;

  logic         entry_waiting;
  logic         entry_refused;
  logic         full_write;
  logic         rmw_read;
  logic         rmw_read_phase;
  logic         rmw_write_phase;
  logic         collector_read_done;
  logic [3:0]   entry_age;
  logic         age_reached;
  logic         age_hold;

  logic         sram_read;
  logic         sram_write;
  logic         write_reserved;
  logic         write_offered;
  logic [8:0]   sram_enable;
  logic [7:0]   data_write;
  logic [7:0]   write_address;
  logic [7:0]   sram_address;
  logic [511:0] sram_data;
  logic [63:0]  sram_check;
  logic [511:0] write_data_word;
  logic [63:0]  write_check_word;
  logic [7:0]   pair_written;
  logic [15:0]  new_select;
  logic [15:0]  old_select;
  logic [7:0]   new_check_select;
  logic [7:0]   kept_check_select;
  logic [7:0]   read_check_select;
  logic [7:0]   poison;

  logic [511:0] corrected;
  logic [63:0]  syndrome;
  logic [63:0]  low_share;
  logic [63:0]  high_share;
  logic         read_clk;
  logic         rmw_clk;
  logic [63:0]  read_syndrome;
  logic [7:0]   count_select;
  logic [7:0]   counted_pairs;
  logic [63:0]  stored_check;
  logic [63:0]  kept_share;
  logic [7:0]   kept_correct_select;
  logic [7:0]   pair_single;
  logic [7:0]   pair_double;
  logic [7:0]   pair_low_error;
  logic [7:0]   pair_high_error;
  logic [7:0]   single_hits;
  logic [7:0]   double_hits;

  logic         inject_armed;
  logic         inject_used;
  logic         inject_renewed;
  logic [2:0]   inject_pair_setting;
  logic [6:0]   inject_bit0_setting;
  logic [6:0]   inject_bit1_setting;
  logic         inject_double_setting;
  logic         inject_now;
  logic         inject_apply;
  logic [7:0]   inject_pairs;
  logic [71:0]  inject_bits;

  // Open the clock gates in the test modes
  assign test_enable = scan_en | test_mode;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Write bus input and queue
  bank_write_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .wr_valid    (wr_valid),
    .wr_row      (wr_row),
    .wr_mask     (wr_mask),
    .wr_tag      (wr_tag),
    .wr_data     (wr_data),
    .beat_valid  (beat_valid),
    .beat_row    (beat_row),
    .beat_mask   (beat_mask),
    .beat_tag    (beat_tag),
    .beat_data   (beat_data),
    .beat_checks (beat_checks)
  );

  bank_write_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (beat_valid),
    .push_row     (beat_row),
    .push_mask    (beat_mask),
    .push_tag     (beat_tag),
    .push_data    (beat_data),
    .push_checks  (beat_checks),
    .start        (entry_start),
    .recall       (rmw_read_phase),
    .finish       (entry_finish),
    .entry_valid  (entry_valid),
    .entry_full   (entry_full),
    .entry_row    (entry_row),
    .entry_mask   (entry_mask),
    .entry_tag    (entry_tag),
    .entry_data   (entry_data),
    .entry_checks (entry_checks)
  );

  // Decode the offered lane mask
  for (genvar k = 0; k < PAIRS; k++) begin : g_entry_pair
    assign entry_touched[k] = |entry_mask[2*k +: 2];
    assign entry_partial[k] = ^entry_mask[2*k +: 2];
  end

  // Keep the mask of a started read-modify-write for its SRAM data cycle
  always_ff @(posedge clk) begin
    started_mask <= entry_mask;
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_started_pair
    assign started_partial[k] = ^started_mask[2*k +: 2];
  end

  // Zero every row after reset
  assign init_last = !ready && init_row == 8'hFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      init_row <= init_row + 8'd1;
      ready <= init_last;
    end
  end

  // Give the SRAM to a read command first
  // The next write may start in a read-modify-write's SRAM data cycle, but never in its reserved write cycle.
  assign entry_waiting = ready && entry_valid && !rmw_write_phase;
  assign entry_refused = entry_waiting && rd_valid;
  assign write_reserved = !ready || rmw_write_phase;
  assign write_offered = entry_waiting && entry_full;
  assign full_write = write_offered && !rd_valid;
  assign rmw_read = entry_waiting && !entry_full && !rd_valid;

  assign sram_read = rd_valid || rmw_read;
  assign sram_write = write_reserved || full_write;
  assign entry_start = full_write || rmw_read;
  assign entry_finish = full_write || rmw_write_phase;

  // Put rd_valid in the last gate of each SRAM enable, because it arrives late
  for (genvar k = 0; k < PAIRS; k++) begin : g_enable
    assign sram_enable[k] = rd_valid || entry_waiting || (write_reserved && pair_written[k]);
    assign data_write[k] = (write_reserved && pair_written[k]) || full_write;
  end

  assign sram_enable[PAIRS] = rd_valid || entry_waiting || write_reserved;

  // Only a mux may follow rd_valid and rd_row, because they arrive late
  assign write_address = ready ? entry_row : init_row;
  assign sram_address = rd_valid ? rd_row : write_address;

  // Read-modify-write phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_read_phase <= 1'b0;
      rmw_write_phase <= 1'b0;
      collector_read_done <= 1'b0;
    end else begin
      rmw_read_phase <= rmw_read;
      rmw_write_phase <= rmw_read_phase;
      collector_read_done <= rd_valid;
    end
  end

  // Age the offered write while reads refuse it
  always_ff @(posedge clk) begin
    if (!rst_n || !entry_refused) begin
      entry_age <= '0;
    end else if (entry_age != 4'hF) begin
      entry_age <= entry_age + 4'd1;
    end
  end

  // Raise no second hold while one is visible, because that one already frees the next cycle
  assign age_reached = {1'b0, entry_age} + 5'd1 >= {1'b0, write_age};
  assign age_hold = entry_refused && !rd_hold && age_reached;

  // Hold reads off for init, for the read-modify-write and for an old write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_hold <= 1'b1;
    end else begin
      rd_hold <= (!ready && !init_last) || rmw_read || age_hold;
    end
  end

  // Commit and return the credit
  // A full-mask write that starts in a read-modify-write's data cycle commits one cycle ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_tag <= '0;
    end else begin
      commit_valid <= entry_finish;
      commit_tag <= entry_finish ? entry_tag : 3'd0;
    end
  end

  assign wr_credit = commit_valid;

  // Injection settings
  always_ff @(posedge clk) begin
    inject_pair_setting <= inject_pair;
    inject_bit0_setting <= inject_bit0;
    inject_bit1_setting <= inject_bit1;
    inject_double_setting <= inject_double;
  end

  // Inject once per arming, into a full-mask write
  // A renewal comes with a new arming that follows the last one without a gap in the arm level, and opens the
  // injection again.
  assign inject_now = inject_armed && (!inject_used || inject_renewed) && entry_waiting && entry_full;
  assign inject_apply = inject_now && !rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_renewed <= 1'b0;
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_armed <= inject_arm;
      inject_renewed <= inject_renew;
      inject_used <= inject_armed && ((inject_used && !inject_renewed) || inject_apply);
      inject_done <= inject_apply;
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_inject_pair
    assign inject_pairs[k] = inject_now && inject_pair_setting == 3'(k);
  end

  // Positions above 71 flip nothing
  for (genvar b = 0; b < 72; b++) begin : g_inject_bit
    assign inject_bits[b] = inject_bit0_setting == 7'(b) || (inject_double_setting && inject_bit1_setting == 7'(b));
  end

  // Select the write data, all zero during init
  assign pair_written = entry_touched | {PAIRS{!rmw_write_phase}};
  assign new_select = entry_mask & {16{ready}};
  assign old_select = ~entry_mask & {16{rmw_write_phase}};
  assign new_check_select = pair_written & {PAIRS{ready}};
  assign kept_check_select = entry_partial & {PAIRS{rmw_write_phase}};
  assign read_check_select = ~entry_touched & {PAIRS{rmw_write_phase}};
  assign poison = pair_double & entry_partial & {PAIRS{rmw_write_phase}};

  // Correct the kept lane's share with the syndrome when the corrected bit lies in that lane
  for (genvar k = 0; k < PAIRS; k++) begin : g_kept_error
    assign kept_correct_select[k] = kept_check_select[k] && (entry_mask[2*k] ? pair_high_error[k] : pair_low_error[k]);
  end

  bank_write_data u_write_data (
    .new_data            (entry_data),
    .old_data            (rd_data),
    .new_select          (new_select),
    .old_select          (old_select),
    .new_checks          (entry_checks),
    .kept_checks         (kept_share),
    .kept_syndromes      (read_syndrome),
    .read_checks         (stored_check),
    .new_check_select    (new_check_select),
    .kept_check_select   (kept_check_select),
    .read_check_select   (read_check_select),
    .kept_correct_select (kept_correct_select),
    .inject_pairs        (inject_pairs),
    .inject_bits         (inject_bits),
    .poison              (poison),
    .data_word           (write_data_word),
    .check_word          (write_check_word)
  );

  // Data SRAMs, one per lane pair
  for (genvar k = 0; k < PAIRS; k++) begin : g_data_sram
    bank_sram u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (sram_enable[k]),
      .read_enable  (sram_read),
      .write_enable (data_write[k]),
      .address      (sram_address),
      .write_data   (write_data_word[64*k +: 64]),
      .read_data    (sram_data[64*k +: 64])
    );
  end

  // Check byte SRAM
  bank_sram u_check_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (sram_enable[PAIRS]),
    .read_enable  (sram_read),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (write_check_word),
    .read_data    (sram_check)
  );

  // Correct the read row
  for (genvar k = 0; k < PAIRS; k++) begin : g_decoder
    secded_decoder u_decoder (
      .data       (sram_data[64*k +: 64]),
      .check      (sram_check[8*k +: 8]),
      .corrected  (corrected[64*k +: 64]),
      .syndrome   (syndrome[8*k +: 8]),
      .low_share  (low_share[8*k +: 8]),
      .high_share (high_share[8*k +: 8])
    );
  end

  // Load the output row and syndromes after every SRAM read
  // A read-modify-write also loads rd_data with the corrected old row for its merge. It reads the SRAM only
  // in a cycle without a collector command, so the collector never samples that row.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (collector_read_done || rmw_read_phase),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= corrected;
    read_syndrome <= syndrome;
  end

  // Keep the check bytes and the kept lane shares of a read-modify-write
  // A second read-modify-write started in the first one's data cycle loads these registers at the end of the
  // first one's write cycle, after that write has used them.
  clock_gate u_rmw_gate (
    .clk         (clk),
    .enable      (rmw_read_phase),
    .test_enable (test_enable),
    .gated_clk   (rmw_clk)
  );

  for (genvar k = 0; k < PAIRS; k++) begin : g_rmw_pair
    always_ff @(posedge rmw_clk) begin
      stored_check[8*k +: 8] <= sram_check[8*k +: 8];
      kept_share[8*k +: 8] <= started_mask[2*k] ? high_share[8*k +: 8] : low_share[8*k +: 8];
    end
  end

  // Count every pair of a collector read and the merged pairs of a read-modify-write
  assign count_select = collector_read_done ? 8'hFF : (started_partial & {PAIRS{rmw_read_phase}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_pairs <= '0;
    end else begin
      counted_pairs <= count_select;
    end
  end

  // Classify the registered syndromes
  for (genvar k = 0; k < PAIRS; k++) begin : g_classifier
    secded_classifier u_classifier (
      .syndrome     (read_syndrome[8*k +: 8]),
      .single_error (pair_single[k]),
      .double_error (pair_double[k]),
      .low_error    (pair_low_error[k]),
      .high_error   (pair_high_error[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_hits <= '0;
      double_hits <= '0;
    end else begin
      single_hits <= pair_single & counted_pairs;
      double_hits <= pair_double & counted_pairs;
    end
  end

  error_counter u_single_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (count_clear),
    .hits  (single_hits),
    .count (single_count)
  );

  error_counter u_double_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (count_clear),
    .hits  (double_hits),
    .count (double_count)
  );

  // Report every access with an error, also when its count is cleared or saturated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_hit <= 1'b0;
      double_hit <= 1'b0;
    end else begin
      single_hit <= |single_hits;
      double_hit <= |double_hits;
    end
  end

endmodule
