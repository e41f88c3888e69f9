// Core-domain control registers

module control_registers (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            fabric_reset_n,
  input  logic            request,
  input  logic [3:0]      request_address,
  input  logic            request_write,
  input  logic [31:0]     request_data,
  output logic            acknowledge,
  output logic [31:0]     read_data,
  input  logic [63:0]     single_count,
  input  logic [63:0]     double_count,
  input  logic [3:0]      single_hit,
  input  logic [3:0]      double_hit,
  input  logic [3:0]      inject_done,
  input  logic            beat_unallocated,
  input  logic            lane_unexpected,
  input  logic            lane_repeated,
  input  logic            tag_in_use,
  input  logic            alarm_seen,
  input  logic [7:0]      droop_reading,
  input  logic [7:0]      temp_reading,
  output logic [3:0]      write_age,
  output logic [3:0]      inject_arm,
  output logic [2:0]      inject_pair,
  output logic [6:0]      inject_bit0,
  output logic [6:0]      inject_bit1,
  output logic            inject_double,
  output logic            inject_renew,
  output logic [3:0]      count_clear,
  output logic            monitor_enable,
  output logic [7:0]      droop_limit,
  output logic [7:0]      temp_limit
);

  localparam logic [3:0] CONTROL = 4'd2;
  localparam logic [3:0] ECC_INJECT = 4'd3;
  localparam logic [3:0] ECC_COUNT0 = 4'd4;
  localparam logic [3:0] ERROR_STATUS = 4'd8;
  localparam logic [3:0] MONITOR = 4'd9;
  localparam logic [3:0] MONITOR_LIMIT = 4'd10;

  logic             request_sync;
  logic             armed;
  logic             access;
  logic             write_access;
  logic [1:0]       inject_bank;
  logic [1:0]       inject_written;
  logic [12:0]      error_status;
  logic [12:0]      error_set;
  logic [12:0]      error_clear;
  logic [31:0]      register_value;

  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Four-phase handshake, cleared by either reset
  always_ff @(posedge clk) begin
    if (!reset_n || !fabric_reset_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_sync;
      acknowledge <= request_sync & (acknowledge | armed);
    end
  end

  // Act once per request, only after the request was seen low
  assign access = request_sync & ~acknowledge & armed;
  assign write_access = access & request_write;

  // Select the register to read
  always_comb begin
    case (request_address)
      CONTROL: register_value = {28'd0, write_age};
      ECC_INJECT: register_value = {7'd0, inject_double, 1'b0, inject_bit1, 1'b0, inject_bit0, 1'b0, inject_pair, inject_bank, 1'b0, |inject_arm};
      ECC_COUNT0: register_value = {double_count[15:0], single_count[15:0]};
      ECC_COUNT0 + 4'd1: register_value = {double_count[31:16], single_count[31:16]};
      ECC_COUNT0 + 4'd2: register_value = {double_count[47:32], single_count[47:32]};
      ECC_COUNT0 + 4'd3: register_value = {double_count[63:48], single_count[63:48]};
      ERROR_STATUS: register_value = {19'd0, error_status};
      MONITOR: register_value = {16'd0, temp_reading, droop_reading};
      MONITOR_LIMIT: register_value = {15'd0, monitor_enable, temp_limit, droop_limit};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= register_value;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_age <= 4'd8;
      monitor_enable <= 1'b1;
      droop_limit <= 8'hC0;
      temp_limit <= 8'hC0;
      inject_bank <= 2'd0;
      inject_pair <= 3'd0;
      inject_bit0 <= 7'd0;
      inject_bit1 <= 7'd0;
      inject_double <= 1'b0;
    end else begin
      if (write_access && request_address == CONTROL) begin
        write_age <= request_data[3:0];
      end
      if (write_access && request_address == MONITOR_LIMIT) begin
        droop_limit <= request_data[7:0];
        temp_limit <= request_data[15:8];
        monitor_enable <= request_data[16];
      end
      if (write_access && request_address == ECC_INJECT) begin
        inject_bank <= request_data[3:2];
        inject_pair <= request_data[6:4];
        inject_bit0 <= request_data[14:8];
        inject_bit1 <= request_data[22:16];
        inject_double <= request_data[24];
      end
    end
  end

  // Arm one bank, disarm it when it reports the arming applied
  // A done in the two cycles after a write belongs to the arming before it, which the bank takes up to the write's
  // own cycle, so it must not clear the new arming.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_arm <= 4'd0;
      inject_written <= 2'd0;
    end else begin
      inject_written <= {inject_written[0], write_access && request_address == ECC_INJECT};
      if (write_access && request_address == ECC_INJECT) begin
        inject_arm <= request_data[0] ? 4'd1 << request_data[3:2] : 4'd0;
      end else if (inject_written == 2'd0) begin
        inject_arm <= inject_arm & ~inject_done;
      end
    end
  end

  // Open the bank's injection again for the new arming
  assign inject_renew = inject_written[0];

  // Pulse a counter clear on a write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_clear <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        count_clear[b] <= write_access & (request_address == ECC_COUNT0 + 4'(b));
      end
    end
  end

  // Sticky error bits, cleared by writing ones
  assign error_set = {tag_in_use, lane_repeated, lane_unexpected, beat_unallocated, alarm_seen, double_hit, single_hit};
  assign error_clear = (write_access && request_address == ERROR_STATUS) ? request_data[12:0] : 13'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_status <= 13'd0;
    end else begin
      error_status <= (error_status & ~error_clear) | error_set;
    end
  end

endmodule
