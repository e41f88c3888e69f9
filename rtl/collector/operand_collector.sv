// Operand collector partition

module operand_collector (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [17:0]           scan_in,
  output logic [17:0]           scan_out,
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [3:0]            req_warp,
  input  logic [4:0]            req_source0,
  input  logic [4:0]            req_source1,
  input  logic [4:0]            req_source2,
  input  logic [2:0]            req_use,
  input  logic [5:0]            req_id,
  output logic [1:0]            read_valid,
  output logic [11:0]           read_id,
  output logic [1:0]            read_half,
  output logic [3:0]            rd_valid,
  output logic [31:0]           rd_row,
  input  logic [2047:0]         rd_data,
  input  logic [3:0]            rd_hold,
  output logic                  dsp_valid,
  output logic [5:0]            dsp_id,
  output logic                  dsp_half,
  output logic [1535:0]         dsp_data
);

  // Two collector units, the planned size
  localparam int NUM_CU = 2;

  logic                             phase;
  logic [NUM_CU-1:0]                room;
  logic [NUM_CU-1:0]                accept_target;
  logic [NUM_CU-1:0]                accept;
  logic [NUM_CU-1:0]                turn_five_ahead;
  logic [NUM_CU-1:0][3:0]           unit_request;
  logic [NUM_CU-1:0][3:0][7:0]      unit_row;
  logic [NUM_CU-1:0][3:0][2:0]      unit_slot;
  logic [NUM_CU-1:0][3:0]           unit_winner;
  logic [3:0][NUM_CU-1:0]           bank_winner;
  logic [3:0][NUM_CU-1:0]           bank_grant;
  logic [3:0][511:0]                operand;
  logic [3:0][3*NUM_CU-1:0]         arrival;
  logic [NUM_CU-1:0][2:0][3:0]      slot_select;
  logic [NUM_CU-1:0][2:0][511:0]    slot_next;
  logic [NUM_CU-1:0]                head_valid;
  logic [NUM_CU-1:0][5:0]           head_id;
  logic [NUM_CU-1:0]                head_half;
  logic [NUM_CU-1:0][2:0]           head_use;
  logic                             test_enable;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Open the clock gates in the test modes
  assign test_enable = scan_en | test_mode;

  // Dispatch bus phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Mark the units whose bus turn comes five cycles ahead
  always_comb begin
    for (int unit = 0; unit < NUM_CU; unit++) begin
      turn_five_ahead[unit] = phase != unit[0];
    end
  end

  // Offer the next request to the lowest unit with room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      accept_target <= '0;
    end else begin
      req_ready <= |room;
      accept_target <= room & (~room + 1'b1);
    end
  end

  assign accept = accept_target & {NUM_CU{req_valid}};

  // Collector units
  for (genvar unit = 0; unit < NUM_CU; unit++) begin : g_unit
    collector_unit u_unit (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .accept          (accept[unit]),
      .accept_warp     (req_warp),
      .accept_source   ({req_source2, req_source1, req_source0}),
      .accept_use      (req_use),
      .accept_id       (req_id),
      .room            (room[unit]),
      .turn_five_ahead (turn_five_ahead[unit]),
      .request         (unit_request[unit]),
      .request_row     (unit_row[unit]),
      .request_slot    (unit_slot[unit]),
      .winner          (unit_winner[unit]),
      .hold            (rd_hold),
      .operand         (operand),
      .slot_select     (slot_select[unit]),
      .slot_next       (slot_next[unit]),
      .read_valid      (read_valid[unit]),
      .read_id         (read_id[6*unit +: 6]),
      .read_half       (read_half[unit]),
      .head_valid      (head_valid[unit]),
      .head_id         (head_id[unit]),
      .head_half       (head_half[unit]),
      .head_use        (head_use[unit])
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign unit_winner[unit][bank] = bank_winner[bank][unit];

      for (genvar slot = 0; slot < 3; slot++) begin : g_slot
        assign slot_select[unit][slot][bank] = arrival[bank][3*unit + slot];
      end
    end
  end

  // Bank arbiters and read ports
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    read_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request ({unit_request[1][bank], unit_request[0][bank]}),
      .hold    (rd_hold[bank]),
      .winner  (bank_winner[bank]),
      .grant   (bank_grant[bank])
    );

    bank_read_port u_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_enable (test_enable),
      .grant     (bank_grant[bank]),
      .unit_row  ({unit_row[1][bank], unit_row[0][bank]}),
      .unit_slot ({unit_slot[1][bank], unit_slot[0][bank]}),
      .rd_valid  (rd_valid[bank]),
      .rd_row    (rd_row[8*bank +: 8]),
      .rd_data   (rd_data[512*bank +: 512]),
      .operand   (operand[bank]),
      .arrival   (arrival[bank])
    );
  end

  // Dispatch multiplexer and register
  dispatch_mux u_dispatch (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .head_valid  (head_valid),
    .head_id     (head_id),
    .head_half   (head_half),
    .head_use    (head_use),
    .slot_next   (slot_next),
    .dsp_valid   (dsp_valid),
    .dsp_id      (dsp_id),
    .dsp_half    (dsp_half),
    .dsp_data    (dsp_data)
  );

endmodule
