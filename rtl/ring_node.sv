// Register ring node
module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        ring_request,
  output logic [2:0]  ring_operation,
  output logic [7:0]  ring_address,
  output logic [31:0] ring_write_data,
  output logic        ring_reset_flag,
  input  logic        core_acknowledge,
  input  logic        core_response_error,
  input  logic [31:0] core_read_data,
  input  logic        core_reset_flag
);

  localparam logic [2:0] OPERATION_READ_RESPONSE  = 3'd4;
  localparam logic [2:0] OPERATION_WRITE_RESPONSE = 3'd5;
  localparam logic [2:0] OPERATION_BUSY           = 3'd6;
  localparam logic [2:0] OPERATION_ERROR          = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    REQUEST,
    RESPOND
  } access_state_t;

  // Synchronizers from the core domain
  logic acknowledge;
  logic core_in_reset;

  sync_bit #(.STAGES(2)) acknowledge_sync (
    .clk(ring_clk),
    .d  (core_acknowledge),
    .q  (acknowledge)
  );

  sync_bit #(.STAGES(2)) core_reset_sync (
    .clk(ring_clk),
    .d  (core_reset_flag),
    .q  (core_in_reset)
  );

  // Split the input word
  logic [2:0]  input_operation;
  logic [4:0]  input_hop;
  logic [7:0]  input_address;
  logic        input_request;
  logic        input_for_node;

  assign input_operation = ring_in_data[47:45];
  assign input_hop = ring_in_data[44:40];
  assign input_address = ring_in_data[39:32];
  assign input_request = !input_operation[2];
  assign input_for_node = ring_in_valid && input_request && input_hop == 5'd0;

  // Access and handshake
  access_state_t access_state;
  logic [2:0]    response_operation;
  logic [31:0]   response_data;
  logic          accept;
  logic          finish;
  logic          respond;

  assign accept = input_for_node && !core_in_reset && access_state == IDLE;
  assign finish = (access_state == WAIT && core_in_reset) || (access_state == REQUEST && (core_in_reset || acknowledge));
  assign respond = !ring_in_valid && access_state == RESPOND;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      access_state <= IDLE;
      ring_request <= 1'b0;
    end else begin
      case (access_state)
        IDLE: begin
          if (accept) begin
            access_state <= WAIT;
          end
        end

        // Start only after the previous acknowledge has fallen
        WAIT: begin
          if (core_in_reset) begin
            access_state <= RESPOND;
          end else if (!acknowledge) begin
            ring_request <= 1'b1;
            access_state <= REQUEST;
          end
        end

        REQUEST: begin
          if (core_in_reset || acknowledge) begin
            ring_request <= 1'b0;
            access_state <= RESPOND;
          end
        end

        RESPOND: begin
          if (respond) begin
            access_state <= IDLE;
          end
        end

        default: begin
          access_state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request data with no reset, so that a ring reset never changes
  // data that the core may still be sampling
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      ring_operation <= input_operation;
      ring_address <= input_address;
      ring_write_data <= ring_in_data[31:0];
    end
  end

  // Capture the response
  always_ff @(posedge ring_clk) begin
    if (finish) begin
      if (core_in_reset || core_response_error) begin
        response_operation <= OPERATION_ERROR;
        response_data <= '0;
      end else begin
        response_operation <= ring_operation[0] ? OPERATION_WRITE_RESPONSE : OPERATION_READ_RESPONSE;
        response_data <= core_read_data;
      end
    end
  end

  // Output slot
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid && !accept) || respond;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (respond) begin
      ring_out_data <= {response_operation, 5'd0, ring_address, response_data};
    end else if (!input_request || input_hop != 5'd0) begin
      ring_out_data <= {input_operation, input_hop - {4'd0, input_request}, ring_in_data[39:0]};
    end else if (core_in_reset) begin
      ring_out_data <= {OPERATION_ERROR, 5'd0, input_address, 32'd0};
    end else begin
      ring_out_data <= {OPERATION_BUSY, 5'd0, input_address, 32'd0};
    end
  end

  // Reset flag for the core domain
  always_ff @(posedge ring_clk) begin
    ring_reset_flag <= !rst_n;
  end

  request_while_open: assert property (@(posedge ring_clk) disable iff (!rst_n)
    ring_request |-> access_state == REQUEST);

endmodule
