// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        reset_n,
  input  logic        released,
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
  logic        response_ready;
  logic        acknowledge_sync;
  logic        held;
  logic [11:0] held_address;
  logic        held_write;
  logic [2:0]  held_size;
  logic        held_core_running;
  logic        transfer;
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;
  logic        core_seen;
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

  // Hold an address phase that comes at the edge that ends the slave's reset
  // Only the synchronized release is seen here, so every earlier address phase after the rise of hresetn gets OKAY
  // and is dropped. These registers have no reset, because they keep the transfer across the end of the reset.
  always_ff @(posedge hclk) begin
    held <= hready & hsel & htrans[1] & released & ~reset_n;
    if (hready) begin
      held_address <= haddr;
      held_write <= hwrite;
      held_size <= hsize;
      held_core_running <= core_running;
    end
  end

  // Insert one wait state for the held transfer
  assign hreadyout = response_ready & ~held;

  // Decode the address phase, the held one first
  assign transfer = (held | (hsel & htrans[1] & hready)) & (state == IDLE);
  assign address = held ? held_address : haddr;
  assign write = held ? held_write : hwrite;
  assign size = held ? held_size : hsize;
  assign core_seen = core_running & (held_core_running | ~held);
  assign word_index = address[11:2];
  assign legal = (size == 3'd2) & (address[1:0] == 2'b00) & (word_index <= 10'd10);
  assign fabric_register = word_index[9:1] == 9'd0;
  assign refused = ~legal | (~fabric_register & ~core_seen);
  assign fabric_read_data = write ? 32'd0 : (word_index[0] ? {31'd0, core_running} : IDENTIFIER);

  // Transfer state and response
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      state <= IDLE;
      response_ready <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          response_ready <= 1'b1;
          hresp <= 1'b0;
          hrdata <= 32'd0;
          if (transfer) begin
            if (refused) begin
              state <= ERROR_FIRST;
              response_ready <= 1'b0;
              hresp <= 1'b1;
            end else if (fabric_register) begin
              hrdata <= fabric_read_data;
            end else begin
              state <= REQUEST;
              response_ready <= 1'b0;
            end
          end
        end
        ERROR_FIRST: begin
          state <= IDLE;
          response_ready <= 1'b1;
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
            response_ready <= 1'b1;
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
      request_address <= address[5:2];
      request_write <= write;
    end
    if (state == REQUEST) begin
      request_data <= hwdata;
    end
  end

endmodule
