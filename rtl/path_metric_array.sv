// Path metric array
module path_metric_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Reads, one per butterfly input
  input  logic        read_valid,
  input  logic [4:0]  read_cycle,
  input  logic [27:0] read_location,
  output logic [63:0] read_metric,

  // Write-back one cycle after the read
  input  logic [63:0] write_metric,

  // Registered results of the four units
  input  logic [63:0] result_metric,
  output logic [6:0]  best_state
);

  localparam int LOCATIONS = 128;
  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 8;
  localparam logic [16:0] SPREAD_LIMIT = 17'd28665;

  logic [16*LOCATIONS-1:0] metric;
  logic                    write_valid;
  logic [27:0]             write_location;
  logic [4:0]              write_cycle;
  logic [GROUPS-1:0]       read_group;
  logic [GROUPS-1:0]       write_group;
  logic [LOCATIONS-1:0]    location_write;
  logic [16*LOCATIONS-1:0] location_data;

  // Read four metrics
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      read_metric[16*port +: 16] = metric[16*read_location[7*port +: 7] +: 16];
    end
  end

  // Find the groups written in the next cycle, so that the gate enables come
  // straight from flops.
  always_comb begin
    read_group = '0;
    for (int port = 0; port < 4; port++) begin
      if (read_valid) begin
        read_group[read_location[7*port+3 +: 4]] = 1'b1;
      end
    end
  end

  // Hold the read locations for the write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_group <= '0;
    end else begin
      write_valid <= read_valid;
      write_group <= read_group;
    end
  end

  always_ff @(posedge clk) begin
    write_location <= read_location;
    write_cycle <= read_cycle;
  end

  // Decode the four write locations
  always_comb begin
    location_write = '0;
    location_data = '0;
    for (int location = 0; location < LOCATIONS; location++) begin
      for (int port = 0; port < 4; port++) begin
        if (write_valid && write_location[7*port +: 7] == 7'(location)) begin
          location_write[location] = 1'b1;
          location_data[16*location +: 16] = location_data[16*location +: 16] | write_metric[16*port +: 16];
        end
      end
    end
  end

  // Store metrics in gated groups
  for (genvar group = 0; group < GROUPS; group++) begin : metric_group
    logic         group_enable;
    logic         group_clock;
    logic [7:0]   entry_write;
    logic [127:0] entry_data;
    logic [127:0] entry;

    assign entry_write = location_write[GROUP_SIZE*group +: GROUP_SIZE];
    assign entry_data = location_data[128*group +: 128];
    assign group_enable = write_group[group] | !rst_n;

    clock_gate gate (
      .clk        (clk),
      .enable     (group_enable),
      .test_enable(scan_en),
      .gated_clk  (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int index = 0; index < GROUP_SIZE; index++) begin
        if (entry_write[index]) begin
          entry[16*index +: 16] <= entry_data[16*index +: 16];
        end
      end
    end

    assign metric[128*group +: 128] = entry;
  end

  // Find the best state, ties to the lower state
  function automatic logic better(input logic [15:0] challenger, input logic [15:0] holder);
    return 16'(challenger - holder) >= 16'h8000;
  endfunction

  logic        result_valid;
  logic [4:0]  result_cycle;
  logic [3:0]  wins;
  logic [1:0]  winner;
  logic        candidate_valid;
  logic        candidate_first;
  logic [15:0] candidate_metric;
  logic [6:0]  candidate_state;
  logic [15:0] best_metric;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_cycle <= write_cycle;
  end

  // Pick the best of four. A unit wins when it beats every lower unit and no
  // higher unit beats it.
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      wins[unit] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < unit && !better(result_metric[16*unit +: 16], result_metric[16*other +: 16])) begin
          wins[unit] = 1'b0;
        end
        if (other > unit && better(result_metric[16*other +: 16], result_metric[16*unit +: 16])) begin
          wins[unit] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner = 2'd0;
    for (int unit = 1; unit < 4; unit++) begin
      if (wins[unit]) begin
        winner = 2'(unit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_first <= result_cycle == 5'd0;
    candidate_metric <= result_metric[16*winner +: 16];
    candidate_state <= {result_cycle, winner};
  end

  // Keep the running best of the bit
  always_ff @(posedge clk) begin
    if (candidate_valid && (candidate_first || better(candidate_metric, best_metric))) begin
      best_metric <= candidate_metric;
      best_state <= candidate_state;
    end
  end

  // Track pending write-backs, for the assertion only
  logic [LOCATIONS-1:0] read_mask;
  logic [LOCATIONS-1:0] write_pending;

  always_comb begin
    read_mask = '0;
    for (int port = 0; port < 4; port++) begin
      if (read_valid) begin
        read_mask[read_location[7*port +: 7]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else begin
      write_pending <= (write_pending & ~location_write) | read_mask;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : read_check
    read_after_write_back: assert property (@(posedge clk) disable iff (!rst_n)
      read_valid |-> !write_pending[read_location[7*port +: 7]]);
  end

  // Measure the metric spread, for the assertion only
  function automatic logic [16:0] metric_spread(input logic [16*LOCATIONS-1:0] values);
    logic [15:0] offset;
    logic [16:0] lowest;
    logic [16:0] highest;
    lowest = '0;
    highest = '0;
    for (int location = 1; location < LOCATIONS; location++) begin
      offset = values[16*location +: 16] - values[15:0];
      if (signed'({offset[15], offset}) < signed'(lowest)) begin
        lowest = {offset[15], offset};
      end
      if (signed'({offset[15], offset}) > signed'(highest)) begin
        highest = {offset[15], offset};
      end
    end
    return highest - lowest;
  endfunction

  spread_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (result_valid && result_cycle == 5'd31) |-> metric_spread(metric) <= SPREAD_LIMIT);

endmodule
