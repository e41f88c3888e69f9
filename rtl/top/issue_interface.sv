// Issue interface

module issue_interface (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        banks_ready,
  input  logic        op_valid,
  input  logic [3:0]  op_warp,
  input  logic [4:0]  op_source0,
  input  logic [4:0]  op_source1,
  input  logic [4:0]  op_source2,
  input  logic [2:0]  op_use,
  input  logic [5:0]  op_id,
  output logic        op_ready,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [3:0]  req_warp,
  output logic [4:0]  req_source0,
  output logic [4:0]  req_source1,
  output logic [4:0]  req_source2,
  output logic [2:0]  req_use,
  output logic [5:0]  req_id,
  input  logic [1:0]  read_valid,
  input  logic [11:0] read_id,
  input  logic [1:0]  read_half,
  output logic [1:0]  op_read_valid,
  output logic [11:0] op_read_id,
  output logic [1:0]  op_read_half
);

  localparam int ENTRY_BITS = 28;

  logic                  input_valid;
  logic [ENTRY_BITS-1:0] input_entry;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  tail_valid;
  logic [ENTRY_BITS-1:0] tail_entry;

  logic                  accept;
  logic                  pop;
  logic                  move;
  logic                  head_left;
  logic                  tail_left;
  logic                  input_valid_next;
  logic                  head_valid_next;
  logic                  tail_valid_next;

  // Queue bookkeeping
  assign accept = op_valid & op_ready;
  assign pop = head_valid & req_ready;
  assign head_left = pop ? tail_valid : head_valid;
  assign tail_left = tail_valid & ~pop;
  assign move = input_valid & ~tail_left;
  assign input_valid_next = accept | (input_valid & ~move);
  assign head_valid_next = head_left | move;
  assign tail_valid_next = tail_left | (move & head_left);

  // Ready while the input register and both entries are not all full
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_ready <= 1'b0;
      input_valid <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      op_ready <= banks_ready & ~(input_valid_next & head_valid_next & tail_valid_next);
      input_valid <= input_valid_next;
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // Register the request
  always_ff @(posedge clk) begin
    if (op_ready) begin
      input_entry <= {op_warp, op_source0, op_source1, op_source2, op_use, op_id};
    end
  end

  // Shift the queue towards the head
  always_ff @(posedge clk) begin
    if (move & ~head_left) begin
      head_entry <= input_entry;
    end else if (pop) begin
      head_entry <= tail_entry;
    end
    if (move & head_left) begin
      tail_entry <= input_entry;
    end
  end

  // Forward the head to the collector
  assign req_valid = head_valid;
  assign {req_warp, req_source0, req_source1, req_source2, req_use, req_id} = head_entry;

  // Register the read-granted reports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_read_valid <= 2'd0;
      op_read_id <= 12'd0;
      op_read_half <= 2'd0;
    end else begin
      op_read_valid <= read_valid;
      for (int unit = 0; unit < 2; unit++) begin
        op_read_id[6 * unit +: 6] <= read_valid[unit] ? read_id[6 * unit +: 6] : 6'd0;
        op_read_half[unit] <= read_valid[unit] & read_half[unit];
      end
    end
  end

endmodule
