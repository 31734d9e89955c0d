// Packet sequencer
module packet_sequencer #(
  parameter int LANES = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Packet buffer slots
  input  logic                  slot_valid,
  input  logic [23:0]           slot_sample,
  input  logic                  slot_data,
  input  logic                  slot_sop,
  input  logic                  slot_eop,
  output logic                  slot_ready,

  // Reference tables
  input  logic [1:0]            table_ready,
  input  logic [1:0]            table_bad,
  output logic                  table_release,
  output logic                  table_release_pair,
  output logic                  table_read,
  output logic                  table_read_pair,
  output logic [5:0]            table_read_address,

  // Register file
  input  logic [2:0]            metric_shift,
  output logic                  drained_event,

  // Lanes
  output logic                  pipeline_clock,
  output logic [6*LANES-1:0]    lane_sample,
  output logic [13*LANES/4-1:0] lane_sample_energy,
  output logic [3*LANES/4-1:0]  lane_shift,

  // Add-compare-select and survivor
  output logic                  acs_valid,
  output logic                  acs_first_bit,
  output logic [4:0]            acs_cycle,
  output logic [7*LANES/2-1:0]  acs_location,
  output logic                  decision_valid,
  output logic [4:0]            decision_cycle,

  // Traceback jobs
  output logic                  job_valid,
  output logic                  job_flush,
  output logic [8:0]            job_bit,
  output logic [7:0]            job_length,
  input  logic                  job_free,
  input  logic [8:0]            survivor_tail
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    DRAIN
  } packet_state_t;

  localparam int STAGES = 9;
  localparam int COLUMNS = LANES / 4;
  localparam int CYCLES = (64 + COLUMNS - 1) / COLUMNS;

  // Hold the head slot and one slot of lookahead
  logic        head_valid;
  logic [23:0] head_sample;
  logic        head_data;
  logic        head_sop;
  logic        head_eop;
  logic        next_valid;
  logic [23:0] next_sample;
  logic        next_data;
  logic        next_sop;
  logic        next_eop;
  logic        slot_push;
  logic        pop_one;
  logic        pop_two;
  logic        keep_valid;
  logic [23:0] keep_sample;
  logic        keep_data;
  logic        keep_sop;
  logic        keep_eop;
  logic        keep_next_valid;

  assign slot_ready = !next_valid;
  assign slot_push = slot_valid && slot_ready;

  // Shift out the consumed slots
  always_comb begin
    keep_valid = head_valid;
    keep_sample = head_sample;
    keep_data = head_data;
    keep_sop = head_sop;
    keep_eop = head_eop;
    keep_next_valid = next_valid;
    if (pop_one) begin
      keep_valid = next_valid;
      keep_sample = next_sample;
      keep_data = next_data;
      keep_sop = next_sop;
      keep_eop = next_eop;
      keep_next_valid = 1'b0;
    end
    if (pop_two) begin
      keep_valid = 1'b0;
      keep_next_valid = 1'b0;
    end
  end

  // Append the incoming slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= keep_valid || slot_push;
      next_valid <= keep_next_valid || (slot_push && keep_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (keep_valid) begin
      head_sample <= keep_sample;
      head_data <= keep_data;
      head_sop <= keep_sop;
      head_eop <= keep_eop;
    end else begin
      head_sample <= slot_sample;
      head_data <= slot_data;
      head_sop <= slot_sop;
      head_eop <= slot_eop;
    end
    if (slot_push && keep_valid) begin
      next_sample <= slot_sample;
      next_data <= slot_data;
      next_sop <= slot_sop;
      next_eop <= slot_eop;
    end
  end

  packet_state_t state;
  logic          pair_next;
  logic [1:0]    pair_busy;
  logic          release_settle;
  logic          release_settle_pair;
  logic [8:0]    global_bit;
  logic [5:0]    next_index_low;
  logic [1:0]    next_index_high;
  logic [2:0]    next_rotation;

  logic [23:0]   bit_sample;
  logic          bit_first;
  logic          bit_last;
  logic [2:0]    bit_rotation;
  logic [2:0]    bit_shift;
  logic          bit_job;
  logic          bit_job_flush;
  logic [7:0]    bit_job_length;
  logic [8:0]    bit_global;

  logic          first;
  logic [5:0]    index_low;
  logic [1:0]    index_high;
  logic [2:0]    rotation;
  logic          next_ends;
  logic          last_known;
  logic          is_last;
  logic          regular_job;
  logic [7:0]    flush_length;
  logic          pair_ready;
  logic          issue_free;
  logic          survivor_room;
  logic          job_call_now;
  logic [1:0]    calls_untaken;
  logic          job_room;
  logic          start_ready;
  logic          continue_ready;
  logic          issue;
  logic          release_due;
  logic          take_without_decode;
  logic          discard;
  logic          drain_step;
  logic          close_next;
  logic [4:0]    read_cycle;
  logic          read_last;

  assign read_last = read_cycle == 5'(CYCLES - 1);

  // Number the candidate bit
  assign first = state == IDLE;
  assign index_low = first ? 6'd0 : next_index_low;
  assign index_high = first ? 2'd0 : next_index_high;
  assign rotation = first ? 3'd0 : next_rotation;

  // Find the packet end, which a close marker or a new packet also gives
  assign next_ends = next_sop || !next_data;
  assign last_known = head_eop || next_valid;
  assign is_last = head_eop || next_ends;
  assign close_next = !head_eop && next_valid && !next_data && !next_sop;

  // Call a regular block after bit 127, 191, and so on, unless the bit is the last
  assign regular_job = index_low == 6'd63 && index_high != 2'd0 && !is_last;
  assign flush_length = (index_high != 2'd0 ? 8'd65 : 8'd1) + {2'd0, index_low};

  // Check the stall chain
  assign issue_free = !table_read || read_last;
  assign survivor_room = 9'(global_bit - survivor_tail) < 9'd256;
  assign job_call_now = regular_job || is_last;
  assign pair_ready = table_ready[pair_next] && !pair_busy[pair_next];

  assign start_ready = state == IDLE && head_valid && head_sop && head_data && pair_ready && !table_bad[pair_next];
  assign continue_ready = state == DECODE && head_valid;
  assign issue = (start_ready || continue_ready) && last_known && issue_free && survivor_room && job_room;

  // Hold back the bit after a call until the call is taken, or until the slot
  // is free with no other call ahead, so that the call will find it free. A
  // call reaches the slot about 31 cycles after its bit starts, before the
  // bit after next can start, so at most one call can be pending here.
  assign job_room = calls_untaken == 2'd0 || (calls_untaken == 2'd1 && job_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calls_untaken <= 2'd0;
    end else begin
      calls_untaken <= calls_untaken + 2'(issue && job_call_now) - 2'(job_valid);
    end
  end

  // Release one read before the last read of a packet
  // The builder registers its ready from the release, so est_ready rises in
  // the cycle of the last read, when the next packet can start.
  assign release_due = table_read && bit_last && read_cycle == 5'(CYCLES - 2);

  // Skip slots without decoding
  assign take_without_decode = state == IDLE && head_valid && head_sop && pair_ready && (!head_data || table_bad[pair_next]) && !release_due;
  assign discard = state == IDLE && head_valid && !head_sop;
  assign drain_step = state == DRAIN && head_valid;

  // Pop a close marker together with the last data slot
  assign pop_one = (issue && !close_next) || take_without_decode || discard || (drain_step && !head_sop);
  assign pop_two = issue && close_next;

  // Step the packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (issue) begin
      state <= is_last ? IDLE : DECODE;
    end else if (take_without_decode && head_data && !head_eop) begin
      state <= DRAIN;
    end else if (drain_step && (head_sop || head_eop)) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_event <= 1'b0;
    end else begin
      drained_event <= (take_without_decode && table_bad[pair_next] && (!head_data || head_eop)) || (drain_step && (head_sop || head_eop));
    end
  end

  // Take and release pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_next <= 1'b0;
      pair_busy <= 2'b00;
      release_settle <= 1'b0;
      release_settle_pair <= 1'b0;
    end else begin
      if ((issue && first) || take_without_decode) begin
        pair_next <= !pair_next;
      end

      // Keep a pair busy until the cycle after its release, so that the
      // builder's ready of the old table is never taken for a new one.
      for (int pair = 0; pair < 2; pair++) begin
        if (((issue && first) || take_without_decode) && pair_next == 1'(pair)) begin
          pair_busy[pair] <= 1'b1;
        end else if (release_settle && release_settle_pair == 1'(pair)) begin
          pair_busy[pair] <= 1'b0;
        end
      end

      release_settle <= table_release;
      release_settle_pair <= table_release_pair;
    end
  end

  // Pass each release to the builder in the cycle that it is due
  assign table_release = release_due || take_without_decode;
  assign table_release_pair = release_due ? table_read_pair : pair_next;

  // Read CYCLES table words per bit, from row CYCLES for an odd bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      table_read_pair <= 1'b0;
      table_read_address <= 6'd0;
    end else if (issue) begin
      table_read <= 1'b1;
      table_read_address <= index_low[0] ? 6'(CYCLES) : 6'd0;
      if (first) begin
        table_read_pair <= pair_next;
      end
    end else if (table_read) begin
      table_read <= !read_last;
      table_read_address <= table_read_address + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_cycle <= 5'd0;
    end else if (table_read) begin
      read_cycle <= read_cycle + 5'd1;
    end
  end

  // Count bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      global_bit <= 9'd0;
      next_index_low <= 6'd0;
      next_index_high <= 2'd0;
      next_rotation <= 3'd0;
      bit_job <= 1'b0;
      bit_last <= 1'b0;
    end else if (issue) begin
      global_bit <= global_bit + 9'd1;
      next_index_low <= index_low + 6'd1;
      if (index_low == 6'd63 && index_high != 2'd2) begin
        next_index_high <= index_high + 2'd1;
      end else begin
        next_index_high <= index_high;
      end
      next_rotation <= rotation == 3'd6 ? 3'd0 : rotation + 3'd1;
      bit_job <= job_call_now;
      bit_last <= is_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bit_sample <= head_sample;
      bit_first <= first;
      bit_rotation <= rotation;
      bit_job_flush <= is_last;
      bit_job_length <= is_last ? flush_length : 8'd64;
      bit_global <= global_bit;
      if (first) begin
        bit_shift <= metric_shift;
      end
    end
  end

  // Follow each read cycle down the pipeline
  logic [STAGES:1] stage_valid;
  logic [4:0]      stage_cycle [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], table_read};
    end
  end

  always_ff @(posedge clk) begin
    stage_cycle[1] <= read_cycle;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_cycle[stage] <= stage_cycle[stage-1];
    end
  end

  // Spot the first cycle of a bit
  function automatic logic bit_start(input logic valid, input logic [4:0] cycle);
    return valid && cycle == 5'd0;
  endfunction

  // Clock the lanes and add-compare-select units only while a bit is in flight
  logic pipeline_enable;

  assign pipeline_enable = table_read || (|stage_valid[6:1]) || !rst_n;

  clock_gate pipeline_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clock)
  );

  // Sum the squares of the four sample parts
  function automatic logic [12:0] sample_energy(input logic [23:0] sample);
    logic signed [5:0] component;
    logic [12:0] sum;
    sum = '0;
    for (int index = 0; index < 4; index++) begin
      component = sample[6*index +: 6];
      sum = sum + 13'(13'(component) * 13'(component));
    end
    return sum;
  endfunction

  // Load per-bit values as the first cycle of a bit reaches their stage. The
  // lanes take their values from a copy for each column, because the lane
  // groups of the columns are placed far apart.
  logic [2:0] location_rotation;
  logic       job_call;

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (bit_start(stage_valid[1], stage_cycle[1])) begin
        lane_sample[24*column +: 24] <= bit_sample;
      end
      if (bit_start(stage_valid[2], stage_cycle[2])) begin
        lane_sample_energy[13*column +: 13] <= sample_energy(lane_sample[23:0]);
      end
      if (bit_start(stage_valid[3], stage_cycle[3])) begin
        lane_shift[3*column +: 3] <= bit_shift;
      end
    end
    if (bit_start(stage_valid[3], stage_cycle[3])) begin
      location_rotation <= bit_rotation;
    end
    if (bit_start(stage_valid[4], stage_cycle[4])) begin
      acs_first_bit <= bit_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_call <= 1'b0;
    end else if (bit_start(stage_valid[8], stage_cycle[8])) begin
      job_call <= bit_job;
    end
  end

  always_ff @(posedge clk) begin
    if (bit_start(stage_valid[8], stage_cycle[8])) begin
      job_flush <= bit_job_flush;
      job_length <= bit_job_length;
      job_bit <= bit_global;
    end
  end

  // Locate the butterfly inputs. Port p reads old state {p[0], j} of
  // butterfly j = COLUMNS*cycle + p/2 at location rotr7(state, bit mod 7).
  // In the last cycle at twelve lanes, the ports of columns 1 and 2 read
  // metrics that nothing uses.
  function automatic logic [6:0] rotate_right(input logic [6:0] value, input logic [2:0] amount);
    logic [13:0] doubled;
    doubled = {value, value};
    return doubled[{1'b0, amount} +: 7];
  endfunction

  logic [5:0] butterfly_base;

  assign butterfly_base = 6'(COLUMNS * stage_cycle[4]);

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2 * COLUMNS; port++) begin
      acs_location[7*port +: 7] <= rotate_right({1'(port), butterfly_base + 6'(port / 2)}, location_rotation);
    end
  end

  assign acs_valid = stage_valid[5];
  assign acs_cycle = stage_cycle[5];
  assign decision_valid = stage_valid[7];
  assign decision_cycle = stage_cycle[7];

  // Call the traceback when the best state of the bit is final
  // A call that finds the slot taken waits here. The job registers and the
  // best state hold meanwhile, because the next bit has not started.
  logic job_arrival;
  logic call_waiting;

  assign job_arrival = stage_valid[9] && stage_cycle[9] == 5'(CYCLES - 1) && job_call;
  assign job_valid = (job_arrival || call_waiting) && job_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      call_waiting <= 1'b0;
    end else if (job_valid) begin
      call_waiting <= 1'b0;
    end else if (job_arrival) begin
      call_waiting <= 1'b1;
    end
  end

  calls_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    calls_untaken != 2'd3);

  next_bit_after_call_taken: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    call_waiting |-> !table_read && !(|stage_valid[8:1]));

endmodule
