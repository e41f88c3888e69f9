// Bank write data path

module bank_write_data (
  input  logic [511:0] new_data,
  input  logic [511:0] old_data,
  input  logic [15:0]  new_select,
  input  logic [15:0]  old_select,
  input  logic [63:0]  new_checks,
  input  logic [63:0]  kept_checks,
  input  logic [63:0]  kept_syndromes,
  input  logic [63:0]  read_checks,
  input  logic [7:0]   new_check_select,
  input  logic [7:0]   kept_check_select,
  input  logic [7:0]   read_check_select,
  input  logic [7:0]   kept_correct_select,
  input  logic [7:0]   inject_pairs,
  input  logic [71:0]  inject_bits,
  input  logic [7:0]   poison,
  output logic [511:0] data_word,
  output logic [63:0]  check_word
);

  logic [511:0] merged;

  // Merge new lanes into the old row
  for (genvar l = 0; l < 16; l++) begin : g_lane
    assign merged[32*l +: 32] = (new_data[32*l +: 32] & {32{new_select[l]}}) | (old_data[32*l +: 32] & {32{old_select[l]}});
  end

  for (genvar k = 0; k < 8; k++) begin : g_pair
    logic [71:0] flip;
    logic [7:0]  new_part;
    logic [7:0]  kept_part;
    logic [7:0]  read_part;

    // Flip injected bits after encoding so that the stored word is wrong
    assign flip = inject_bits & {72{inject_pairs[k]}};
    assign data_word[64*k +: 64] = merged[64*k +: 64] ^ flip[63:0];

    logic [7:0]  check_base;

    // Add the kept lane's share to the new lane's share, or keep the check byte as read
    assign new_part = new_checks[8*k +: 8] & {8{new_check_select[k]}};
    assign kept_part = kept_checks[8*k +: 8] & {8{kept_check_select[k]}};
    assign read_part = read_checks[8*k +: 8] & {8{read_check_select[k]}};
    assign check_base = new_part ^ kept_part ^ read_part ^ flip[71:64];

    // Apply the kept lane's correction and the poison last, because they come from the syndrome classifier
    assign check_word[8*k +: 8] = (kept_correct_select[k] ? check_base ^ kept_syndromes[8*k +: 8] : check_base) ^ {6'b000000, poison[k], poison[k]};
  end

endmodule
