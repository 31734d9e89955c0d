// Register file
module register_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        overflow_event,
  input  logic        framing_event,
  input  logic        estimate_error_event,
  input  logic        drained_event,
  input  logic        packet_done_event,
  output logic [2:0]  metric_shift,

  input  logic        ring_request,
  input  logic [2:0]  ring_operation,
  input  logic [7:0]  ring_address,
  // Registers use only the low bits of a write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ring_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ring_reset_flag,
  output logic        core_acknowledge,
  output logic        core_response_error,
  output logic [31:0] core_read_data,
  output logic        core_reset_flag
);

  localparam logic [31:0] IDENTIFIER = 32'h4D4C5344;

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h02;
  localparam logic [7:0] ADDRESS_OVERFLOW_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_ERROR_COUNT    = 8'h04;
  localparam logic [7:0] ADDRESS_PACKET_COUNT   = 8'h05;

  localparam logic [2:0] OPERATION_READ  = 3'd0;
  localparam logic [2:0] OPERATION_WRITE = 3'd1;

  // Synchronizers from the ring domain
  logic request;
  logic ring_in_reset;

  sync_bit #(.STAGES(3)) request_sync (
    .clk(clk),
    .d  (ring_request),
    .q  (request)
  );

  sync_bit #(.STAGES(3)) ring_reset_sync (
    .clk(clk),
    .d  (ring_reset_flag),
    .q  (ring_in_reset)
  );

  // Refuse accesses while the reset flag is up. The ring answers them with
  // an error, so a request that it raised before it saw the flag must not
  // run either.
  logic armed;
  logic execute;

  assign execute = armed & request & ~core_acknowledge & ~ring_in_reset & ~core_reset_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      if (execute) begin
        armed <= 1'b0;
        core_acknowledge <= 1'b1;
      end else if (!request) begin
        armed <= 1'b1;
        core_acknowledge <= 1'b0;
      end
    end
  end

  // Decode the held request
  logic is_read;
  logic is_write;
  logic address_mapped;
  logic write_allowed;

  assign is_read = ring_operation == OPERATION_READ;
  assign is_write = ring_operation == OPERATION_WRITE;
  assign address_mapped = ring_address <= ADDRESS_PACKET_COUNT;
  assign write_allowed = address_mapped && ring_address != ADDRESS_ID;

  logic write_control;
  logic write_status;
  logic clear_overflow_count;
  logic clear_error_count;
  logic clear_packet_count;

  assign write_control = execute && is_write && ring_address == ADDRESS_CONTROL;
  assign write_status = execute && is_write && ring_address == ADDRESS_STATUS;
  assign clear_overflow_count = execute && is_write && ring_address == ADDRESS_OVERFLOW_COUNT;
  assign clear_error_count = execute && is_write && ring_address == ADDRESS_ERROR_COUNT;
  assign clear_packet_count = execute && is_write && ring_address == ADDRESS_PACKET_COUNT;

  // Registers
  logic [3:0]  status;
  logic [15:0] overflow_count;
  logic [15:0] error_count;
  logic [15:0] packet_count;
  logic [3:0]  status_set;

  assign status_set = {framing_event, drained_event, estimate_error_event, overflow_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_shift <= 3'd6;
      status <= '0;
      overflow_count <= '0;
      error_count <= '0;
      packet_count <= '0;
    end else begin
      if (write_control) begin
        metric_shift <= ring_write_data[2:0];
      end

      // Hardware sets win over a clearing write in the same cycle
      if (write_status) begin
        status <= (status & ~ring_write_data[3:0]) | status_set;
      end else begin
        status <= status | status_set;
      end

      // A clearing write leaves the count of its own cycle
      if (clear_overflow_count) begin
        overflow_count <= {15'd0, overflow_event};
      end else if (overflow_event && overflow_count != 16'hFFFF) begin
        overflow_count <= overflow_count + 16'd1;
      end

      if (clear_error_count) begin
        error_count <= {15'd0, estimate_error_event};
      end else if (estimate_error_event && error_count != 16'hFFFF) begin
        error_count <= error_count + 16'd1;
      end

      if (clear_packet_count) begin
        packet_count <= {15'd0, packet_done_event};
      end else if (packet_done_event) begin
        packet_count <= packet_count + 16'd1;
      end
    end
  end

  // Response
  logic [31:0] read_value;

  always_comb begin
    case (ring_address)
      ADDRESS_ID:             read_value = IDENTIFIER;
      ADDRESS_CONTROL:        read_value = {29'd0, metric_shift};
      ADDRESS_STATUS:         read_value = {28'd0, status};
      ADDRESS_OVERFLOW_COUNT: read_value = {16'd0, overflow_count};
      ADDRESS_ERROR_COUNT:    read_value = {16'd0, error_count};
      ADDRESS_PACKET_COUNT:   read_value = {16'd0, packet_count};
      default:                read_value = '0;
    endcase
  end

  // Hold the response from the execute edge until the next access
  always_ff @(posedge clk) begin
    if (execute) begin
      core_response_error <= !(is_read && address_mapped) && !(is_write && write_allowed);
      core_read_data <= is_read ? read_value : '0;
    end
  end

  // Stretch the reset flag
  logic [5:0] reset_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= '0;
      core_reset_flag <= 1'b1;
    end else begin
      if (!reset_hold[5]) begin
        reset_hold <= reset_hold + 6'd1;
      end
      core_reset_flag <= !reset_hold[5];
    end
  end

endmodule
