// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        core_running,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic [3:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4C4F_4301;

  typedef enum logic [1:0] {
    IDLE,
    ERROR_FIRST,
    REQUEST,
    WAIT_ACKNOWLEDGE
  } state_type;

  state_type   state;
  logic        acknowledge_sync;
  logic        transfer;
  logic [9:0]  word_index;
  logic        legal;
  logic        fabric_register;
  logic        refused;
  logic [31:0] fabric_read_data;

  synchronizer u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Decode the address phase
  assign transfer = hsel & htrans[1] & hready & (state == IDLE);
  assign word_index = haddr[11:2];
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & (word_index <= 10'd10);
  assign fabric_register = word_index[9:1] == 9'd0;
  assign refused = ~legal | (~fabric_register & ~core_running);
  assign fabric_read_data = hwrite ? 32'd0 : (word_index[0] ? {31'd0, core_running} : IDENTIFIER);

  // Transfer state and response
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          hrdata <= 32'd0;
          if (transfer) begin
            if (refused) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (fabric_register) begin
              hrdata <= fabric_read_data;
            end else begin
              state <= REQUEST;
              hreadyout <= 1'b0;
            end
          end
        end
        ERROR_FIRST: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
        REQUEST: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hrdata <= request_write ? 32'd0 : acknowledge_data;
            request <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the core-domain access while it crosses
  always_ff @(posedge hclk) begin
    if (transfer) begin
      request_address <= haddr[5:2];
      request_write <= hwrite;
    end
    if (state == REQUEST) begin
      request_data <= hwdata;
    end
  end

endmodule
