// Reference table builder
module reference_builder #(
  parameter int LANES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        est_valid,
  input  logic                        est_last,
  input  logic [39:0]                 est_data,
  output logic                        est_ready,

  output logic                        table_write,
  output logic                        table_write_pair,
  output logic [$clog2(LANES/4)-1:0]  table_write_column,
  output logic [5:0]                  table_write_address,
  output logic [255:0]                table_write_data,

  output logic [1:0]                  table_ready,
  output logic [1:0]                  table_bad,
  input  logic                        table_release,
  input  logic                        table_release_pair,

  output logic                        estimate_error_event
);

  localparam logic [1:0] GROUP_REF0 = 2'd0;
  localparam logic [1:0] GROUP_ENERGY = 2'd1;
  localparam logic [1:0] GROUP_REF1 = 2'd2;

  localparam logic [9:0] LAST_ENTRY = 10'd512;

  localparam int COLUMNS = LANES / 4;
  localparam int CYCLES = (64 + COLUMNS - 1) / COLUMNS;
  localparam int COLUMN_BITS = $clog2(COLUMNS);

  // Estimate framing
  logic       ready;
  logic       accept;
  logic [2:0] beat;
  logic       skipping;
  logic       good_estimate;
  logic       bad_estimate;
  logic       next_pair;
  logic       building;
  logic       build_pair;
  logic       build_done;

  // Gate ready with the synchronized reset, so that no beat moves at the
  // edge where the reset first acts.
  assign est_ready = ready & rst_n;
  assign accept = est_valid & est_ready;

  assign good_estimate = accept && !skipping && est_last && beat == 3'd5;
  assign bad_estimate = accept && est_last && (skipping || beat != 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      skipping <= 1'b0;
    end else if (accept) begin
      if (est_last || beat == 3'd5) begin
        beat <= '0;
      end else if (!skipping) begin
        beat <= beat + 3'd1;
      end
      if (est_last) begin
        skipping <= 1'b0;
      end else if (beat == 3'd5) begin
        skipping <= 1'b1;
      end
    end
  end

  // Pair state
  logic [1:0] ready_next;
  logic [1:0] bad_next;
  logic       next_pair_next;
  logic       building_next;

  always_comb begin
    ready_next = table_ready;
    bad_next = table_bad;
    if (table_release) begin
      ready_next[table_release_pair] = 1'b0;
    end
    if (bad_estimate) begin
      ready_next[next_pair] = 1'b1;
      bad_next[next_pair] = 1'b1;
    end
    if (build_done) begin
      ready_next[build_pair] = 1'b1;
      bad_next[build_pair] = 1'b0;
    end
    next_pair_next = next_pair ^ (good_estimate | bad_estimate);
    building_next = good_estimate | (building & !build_done);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ready <= '0;
      table_bad <= '0;
      next_pair <= 1'b0;
      building <= 1'b0;
      build_pair <= 1'b0;
      ready <= 1'b1;
      estimate_error_event <= 1'b0;
    end else begin
      table_ready <= ready_next;
      table_bad <= bad_next;
      next_pair <= next_pair_next;
      building <= building_next;
      if (good_estimate) begin
        build_pair <= next_pair;
      end
      ready <= !building_next && !ready_next[next_pair_next];
      estimate_error_event <= bad_estimate;
    end
  end

  // Builder clock gate
  logic builder_clk;

  clock_gate builder_gate (
    .clk        (clk),
    .enable     (building | accept | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (builder_clk)
  );

  // Tap registers, {q, i} with h[0] aligned to the newest half-bit sample
  logic [19:0] taps [12];

  for (genvar k = 0; k < 6; k++) begin : gen_tap_pair
    always_ff @(posedge builder_clk) begin
      if (accept && !skipping && beat == 3'(k)) begin
        taps[2*k] <= est_data[19:0];
        taps[2*k+1] <= est_data[39:20];
      end
    end
  end

  // Per entry, 12 taps of ref0, the energy of the previous entry and 12 taps of ref1
  logic [9:0] entry;
  logic [1:0] group;
  logic [3:0] index;
  logic       group_end;

  assign group_end = group == GROUP_ENERGY ? index == 4'd1 : index == 4'd11;
  assign build_done = building && entry == LAST_ENTRY && group == GROUP_REF1 && group_end;

  always_ff @(posedge clk) begin
    if (!rst_n || good_estimate) begin
      entry <= '0;
      group <= GROUP_REF0;
      index <= '0;
    end else if (building) begin
      if (!group_end) begin
        index <= index + 4'd1;
      end else begin
        index <= '0;
        if (group == GROUP_REF1) begin
          group <= GROUP_REF0;
          entry <= entry + 10'd1;
        end else begin
          group <= group + 2'd1;
        end
      end
    end
  end

  // Operation tag
  typedef struct packed {
    logic       valid;
    logic       last;
    logic [1:0] kind;
    logic [8:0] entry;
  } tag_t;

  tag_t       issue_tag;
  logic [8:0] previous_entry;

  assign previous_entry = entry[8:0] - 9'd1;

  always_comb begin
    issue_tag.last = group_end;
    issue_tag.kind = group;
    if (group == GROUP_ENERGY) begin
      issue_tag.valid = building && entry != 10'd0;
      issue_tag.entry = previous_entry;
    end else begin
      issue_tag.valid = building && entry != LAST_ENTRY;
      issue_tag.entry = entry[8:0];
    end
  end

  // Phase of the half-bit sample at position 0 (x[2n+1]) to 12 (x[2n-11])
  logic [3:0] position;
  logic [9:0] branch_bits;
  logic       parity;
  logic [2:0] phase;

  assign position = group == GROUP_REF0 ? index + 4'd1 : index;
  assign branch_bits = {2'b00, entry[1], entry[7:2], entry[0]};
  assign parity = entry[8];
  assign phase = sample_phase(position, branch_bits, parity);

  // Start phase of a bit period in units of pi/2, from a[k-1], a[k-2] and k mod 2
  function automatic logic [1:0] start_phase(input logic newer, input logic older, input logic odd);
    case ({newer, older})
      2'b11: start_phase = 2'd0;
      2'b00: start_phase = 2'd2;
      2'b01: start_phase = odd ? 2'd1 : 2'd3;
      default: start_phase = odd ? 2'd3 : 2'd1;
    endcase
  endfunction

  // Phase in units of pi/4, where bits[i] is u[n-i] and odd is n mod 2
  function automatic logic [2:0] sample_phase(input logic [3:0] place, input logic [9:0] bits, input logic odd);
    logic [2:0] window;
    logic       period_odd;
    logic [2:0] base;
    window = 3'(bits >> place[3:1]);
    period_odd = odd ^ place[1];
    if (!place[0]) begin
      // end(k) for k = n - place / 2
      sample_phase = {start_phase(window[0], window[1], !period_odd), 1'b0};
    end else begin
      // mid(k) for k = n - place / 2, moved by the precoder symbol alpha[k]
      base = {start_phase(window[1], window[2], period_odd), 1'b0};
      if (window[0] == window[2]) begin
        sample_phase = base;
      end else if (period_odd ^ window[1] ^ window[0]) begin
        sample_phase = base + 3'd1;
      end else begin
        sample_phase = base - 3'd1;
      end
    end
  endfunction

  // Waveform ROM, unit phasor at amplitude 64, {q, i}
  logic [15:0] waveform;

  always_comb begin
    case (phase)
      3'd0: waveform = {8'sd0, 8'sd64};
      3'd1: waveform = {8'sd45, 8'sd45};
      3'd2: waveform = {8'sd64, 8'sd0};
      3'd3: waveform = {8'sd45, -8'sd45};
      3'd4: waveform = {8'sd0, -8'sd64};
      3'd5: waveform = {-8'sd45, -8'sd45};
      3'd6: waveform = {-8'sd64, 8'sd0};
      default: waveform = {-8'sd45, 8'sd45};
    endcase
  end

  // Word register, lane l in bits [64l+63:64l]
  logic [63:0] lanes [4];
  logic [19:0] energy_operand;
  logic [39:0] energy_lane;

  assign energy_lane = lanes[previous_entry[1:0]][39:0];
  assign energy_operand = index[0] ? energy_lane[39:20] : energy_lane[19:0];

  // Tap select
  logic [19:0] tap;

  always_comb begin
    tap = '0;
    for (int k = 0; k < 12; k++) begin
      if (index == 4'(k)) begin
        tap = taps[k];
      end
    end
  end

  // Operand stage
  tag_t               tag_operand;
  logic signed [9:0]  operand_a_i;
  logic signed [9:0]  operand_a_q;
  logic signed [9:0]  operand_b_i;
  logic signed [9:0]  operand_b_q;

  always_ff @(posedge builder_clk) begin
    if (!rst_n) begin
      tag_operand <= '0;
    end else begin
      tag_operand <= issue_tag;
    end
  end

  always_ff @(posedge builder_clk) begin
    if (group == GROUP_ENERGY) begin
      {operand_a_q, operand_a_i} <= energy_operand;
      {operand_b_q, operand_b_i} <= energy_operand;
    end else begin
      {operand_a_q, operand_a_i} <= tap;
      operand_b_i <= 10'(signed'(waveform[7:0]));
      operand_b_q <= 10'(signed'(waveform[15:8]));
    end
  end

  // Product stage
  tag_t               tag_product;
  logic signed [19:0] product_ii;
  logic signed [19:0] product_qq;
  logic signed [19:0] product_iq;
  logic signed [19:0] product_qi;

  always_ff @(posedge builder_clk) begin
    if (!rst_n) begin
      tag_product <= '0;
    end else begin
      tag_product <= tag_operand;
    end
  end

  always_ff @(posedge builder_clk) begin
    product_ii <= operand_a_i * operand_b_i;
    product_qq <= operand_a_q * operand_b_q;
    product_iq <= operand_a_i * operand_b_q;
    product_qi <= operand_a_q * operand_b_i;
  end

  // Sum stage, where the energy adds i*i and q*q of one reference
  tag_t               tag_sum;
  logic signed [20:0] sum_real;
  logic signed [20:0] sum_imaginary;

  always_ff @(posedge builder_clk) begin
    if (!rst_n) begin
      tag_sum <= '0;
    end else begin
      tag_sum <= tag_product;
    end
  end

  always_ff @(posedge builder_clk) begin
    if (tag_product.kind == GROUP_ENERGY) begin
      sum_real <= 21'(product_ii) + 21'(product_qq);
    end else begin
      sum_real <= 21'(product_ii) - 21'(product_qq);
    end
    sum_imaginary <= 21'(product_iq) + 21'(product_qi);
  end

  // Accumulate stage
  tag_t               tag_accumulator;
  logic signed [21:0] accumulator_real;
  logic signed [21:0] accumulator_imaginary;

  always_ff @(posedge builder_clk) begin
    if (!rst_n) begin
      tag_accumulator <= '0;
    end else begin
      tag_accumulator <= tag_sum;
    end
  end

  // Start a new sum after the last operation of a group or after a gap,
  // because the operations of a group are issued back to back.
  logic accumulator_restart;

  assign accumulator_restart = !tag_accumulator.valid || tag_accumulator.last;

  always_ff @(posedge builder_clk) begin
    if (accumulator_restart) begin
      accumulator_real <= 22'(sum_real);
      accumulator_imaginary <= 22'(sum_imaginary);
    end else begin
      accumulator_real <= accumulator_real + 22'(sum_real);
      accumulator_imaginary <= accumulator_imaginary + 22'(sum_imaginary);
    end
  end

  // Round, shift and clip to 10 bits
  function automatic logic [9:0] reference_value(input logic signed [21:0] sum);
    logic signed [21:0] rounded;
    rounded = (sum + 22'sd32) >>> 6;
    if (rounded > 22'sd511) begin
      reference_value = 10'h1FF;
    end else if (rounded < -22'sd512) begin
      reference_value = 10'h200;
    end else begin
      reference_value = rounded[9:0];
    end
  endfunction

  // Result stage
  logic [19:0] reference_result;
  logic [19:0] ref0_hold;
  logic        result_ready;
  logic [1:0]  result_lane;

  assign reference_result = {reference_value(accumulator_imaginary), reference_value(accumulator_real)};
  assign result_ready = tag_accumulator.valid && tag_accumulator.last;
  assign result_lane = tag_accumulator.entry[1:0];

  always_ff @(posedge builder_clk) begin
    if (result_ready && tag_accumulator.kind == GROUP_REF0) begin
      ref0_hold <= reference_result;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : gen_lane
    always_ff @(posedge builder_clk) begin
      if (result_ready && result_lane == 2'(l)) begin
        if (tag_accumulator.kind == GROUP_REF1) begin
          lanes[l][39:0] <= {reference_result, ref0_hold};
        end
        if (tag_accumulator.kind == GROUP_ENERGY) begin
          lanes[l][63:40] <= {2'b00, accumulator_real};
        end
      end
    end
  end

  assign table_write_data = {lanes[3], lanes[2], lanes[1], lanes[0]};
  assign table_write_pair = build_pair;

  // Write the word once the energy of its lane 3 is in
  logic word_complete;

  assign word_complete = result_ready && tag_accumulator.kind == GROUP_ENERGY && result_lane == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= word_complete;
    end
  end

  // Place butterfly j of parity p in column j mod COLUMNS, row p*CYCLES + j div COLUMNS
  logic [5:0] word_butterfly;
  logic [5:0] parity_row;

  assign word_butterfly = tag_accumulator.entry[7:2];
  assign parity_row = tag_accumulator.entry[8] ? 6'(CYCLES) : 6'd0;

  always_ff @(posedge builder_clk) begin
    if (word_complete) begin
      table_write_address <= parity_row + 6'(word_butterfly / 6'(COLUMNS));
      table_write_column <= COLUMN_BITS'(word_butterfly % 6'(COLUMNS));
    end
  end

  estimate_taken_free: assert property (@(posedge clk) disable iff (!rst_n)
    (accept && beat == 3'd0 && !skipping) |-> !table_ready[next_pair] && !building);

  lanes_quiet_at_write: assert property (@(posedge clk) disable iff (!rst_n)
    table_write |-> !result_ready);

endmodule
