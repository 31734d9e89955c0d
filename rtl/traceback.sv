// Traceback
module traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Jobs
  input  logic         job_valid,
  input  logic         job_flush,
  input  logic [8:0]   job_bit,
  input  logic [7:0]   job_length,
  input  logic [6:0]   job_state,
  output logic         job_free,
  output logic [8:0]   survivor_tail,

  // Survivor reads
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_accepted,
  input  logic [127:0] read_data,

  // Decision beats
  output logic         beat_valid,
  output logic [7:0]   beat_data,
  output logic         beat_last,
  input  logic         beat_take
);

  localparam logic [6:0] DEPTH = 7'd64;

  logic       pending;
  logic       pending_flush;
  logic [8:0] pending_bit;
  logic [7:0] pending_length;
  logic [4:0] pending_beats;
  logic [6:0] pending_state;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] used;
  logic       room;
  logic       running;
  logic       start;
  logic       block_done;

  // Hold the pending job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (job_valid) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      pending_flush <= job_flush;
      pending_bit <= job_bit;
      pending_length <= job_length;
      pending_beats <= 5'((9'(job_length) + 9'd7) >> 3);
      pending_state <= job_state;
    end
  end

  assign job_free = !pending;

  // Start when the reversal buffer has room for the whole block
  assign used = write_pointer - read_pointer;
  assign room = 6'(used) + 6'(pending_beats) <= 6'd16;
  assign start = pending && !running && room;

  // Gate the block logic
  logic block_enable;
  logic block_clock;

  assign block_enable = pending || running || !rst_n;

  clock_gate block_gate (
    .clk        (clk),
    .enable     (block_enable),
    .test_enable(scan_en),
    .gated_clk  (block_clock)
  );

  logic [6:0]   state;
  logic [7:0]   reads_left;
  logic [6:0]   trace_left;
  logic [6:0]   position;
  logic         block_flush;
  logic [3:0]   block_base;
  logic [4:0]   block_beats;
  logic [8:0]   block_tail;
  logic         fetch_valid;
  logic         step_valid;
  logic [127:0] word;
  logic [6:0]   beat;
  logic         decoded;
  logic [3:0]   beat_index;

  // Issue survivor reads, newest word first
  assign read_request = running && reads_left != 8'd0;

  always_ff @(posedge block_clock) begin
    if (start) begin
      read_address <= pending_bit[7:0];
      reads_left <= (pending_flush ? 8'd0 : 8'(DEPTH)) + pending_length;
      block_flush <= pending_flush;
      block_base <= write_pointer[3:0];
      block_beats <= pending_beats;
      block_tail <= pending_bit + 9'd1 - (pending_flush ? 9'd0 : 9'(DEPTH));
    end else if (read_accepted) begin
      read_address <= read_address - 8'd1;
      reads_left <= reads_left - 8'd1;
    end
  end

  // Register each survivor word
  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      fetch_valid <= read_accepted;
      step_valid <= fetch_valid;
    end
  end

  always_ff @(posedge block_clock) begin
    if (fetch_valid) begin
      word <= read_data;
    end
  end

  // Step to the predecessor
  assign decoded = state[0];
  assign beat_index = block_base + position[6:3];
  assign block_done = step_valid && trace_left == 7'd0 && position == 7'd0;

  always_ff @(posedge block_clock) begin
    if (start) begin
      state <= pending_state;
      trace_left <= pending_flush ? 7'd0 : DEPTH;
      position <= 7'(pending_length - 8'd1);
    end else if (step_valid) begin
      state <= {word[state], state[6:1]};
      if (trace_left != 7'd0) begin
        trace_left <= trace_left - 7'd1;
      end else begin
        position <= position - 7'd1;
      end
    end
  end

  // Fill the reversal buffer newest bit first. Each beat is built in a shift
  // register that starts at zero, which pads the last beat of a packet.
  logic [7:0] buffer [16];
  logic [15:0] buffer_last;

  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      beat <= 7'd0;
    end else if (step_valid && trace_left == 7'd0) begin
      if (position[2:0] == 3'd0) begin
        beat <= 7'd0;
      end else begin
        beat <= {beat[5:0], decoded};
      end
    end
  end

  always_ff @(posedge block_clock) begin
    if (step_valid && trace_left == 7'd0 && position[2:0] == 3'd0) begin
      buffer[beat_index] <= {beat, decoded};
      buffer_last[beat_index] <= block_flush && 5'(position[6:3]) == block_beats - 5'd1;
    end
  end

  // Commit finished blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      write_pointer <= 5'd0;
      survivor_tail <= 9'd0;
    end else if (start) begin
      running <= 1'b1;
    end else if (block_done) begin
      running <= 1'b0;
      write_pointer <= write_pointer + block_beats;
      survivor_tail <= block_tail;
    end
  end

  // Send beats oldest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
    end else if (beat_take) begin
      read_pointer <= read_pointer + 5'd1;
    end
  end

  assign beat_valid = write_pointer != read_pointer;
  assign beat_data = buffer[read_pointer[3:0]];
  assign beat_last = buffer_last[read_pointer[3:0]];

  job_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    job_valid |-> !pending);

  beat_take_valid: assert property (@(posedge clk) disable iff (!rst_n)
    beat_take |-> beat_valid);

endmodule
