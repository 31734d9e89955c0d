// mlsd top-level testbench
`timescale 1ns/1ps

module mlsd_tb #(
  parameter int LANES = 12
);

  import mlsd_tb_pkg::*;

  // Decode rate of the lane count that the bench expects
  localparam int CYCLES_PER_BIT = (256 + LANES - 1) / LANES;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_sop = 1'b0;
  logic smp_eop = 1'b0;
  logic [23:0] smp_data = '0;
  logic est_valid = 1'b0;
  logic est_last = 1'b0;
  logic [39:0] est_data = '0;
  logic est_ready;
  logic dec_valid;
  logic dec_last;
  logic [7:0] dec_data;
  logic dec_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mlsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_sop(smp_sop),
    .smp_eop(smp_eop),
    .smp_data(smp_data),
    .est_valid(est_valid),
    .est_last(est_last),
    .est_data(est_data),
    .est_ready(est_ready),
    .dec_valid(dec_valid),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 1.19;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock off the clk grid so that the two never line up
  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Arm the SRAM models' check while test_mode is high. Set the flag a
  // quarter period after test_mode rises, because a gated SRAM clock falls at
  // the same falling edge of clk that drives test_mode high.
  always @(test_mode) begin
    if (test_mode !== 1'b1) begin
      sram_watch::test_mode_high = 1'b0;
    end else begin
      #(period_ns / 4.0);
      sram_watch::test_mode_high = test_mode === 1'b1;
    end
  end

  // Error reporting
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("[%0d] ERROR: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Watchdog
  longint watchdog_cycles = 60000;

  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("[%0d] ERROR: watchdog, test %s still running after %0d cycles", cycle, test_name,
                 watchdog_cycles);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    end
  end

  // Case file contents
  logic [63:0] case_words [CASE_WORDS];
  logic [40:0] estimate_beats [$];
  int estimate_first [$];
  int estimate_size [$];
  logic [25:0] sample_words [$];
  int packet_first [$];
  int packet_size [$];
  logic [8:0] expected_beats [$];
  int expected_first [$];
  int expected_size [$];
  int packet_expected [$];

  function automatic bit estimate_good(int index);
    return estimate_size[index] == 6;
  endfunction

  // Load a case, or add its packets behind those already loaded
  task automatic load_case(string name, bit append = 0);
    string path;
    bit ended;
    bit estimate_open;
    bit packet_open;
    bit expected_open;
    int good;
    int first_packet;
    int first_expected;

    path = {"tests/cases/", name, ".mem"};
    foreach (case_words[i]) begin
      case_words[i] = '0;
    end
    $readmemh(path, case_words);
    if (!append) begin
      estimate_beats.delete();
      estimate_first.delete();
      estimate_size.delete();
      sample_words.delete();
      packet_first.delete();
      packet_size.delete();
      expected_beats.delete();
      expected_first.delete();
      expected_size.delete();
      packet_expected.delete();
    end
    first_packet = packet_size.size();
    first_expected = expected_size.size();
    ended = 0;
    estimate_open = 0;
    packet_open = 0;
    expected_open = 0;

    // Split the records into estimates, packets and expected decisions
    for (int i = 0; i < CASE_WORDS && !ended; i++) begin
      logic [63:0] word;
      word = case_words[i];
      case (word[63:60])
        RECORD_ESTIMATE: begin
          if (!estimate_open) begin
            estimate_first.push_back(estimate_beats.size());
            estimate_size.push_back(0);
            estimate_open = 1;
          end
          estimate_beats.push_back(word[40:0]);
          estimate_size[estimate_size.size() - 1]++;
          if (word[40]) begin
            estimate_open = 0;
          end
        end
        RECORD_SAMPLE: begin
          if (word[24]) begin
            if (packet_open) begin
              fail($sformatf("%s: packet %0d has no end word", path, packet_size.size() - 1));
            end
            packet_first.push_back(sample_words.size());
            packet_size.push_back(0);
            packet_open = 1;
          end else if (!packet_open) begin
            fail($sformatf("%s: sample word %0d outside a packet", path, i));
          end
          sample_words.push_back(word[25:0]);
          packet_size[packet_size.size() - 1]++;
          if (word[25]) begin
            packet_open = 0;
          end
        end
        RECORD_DECISION: begin
          if (!expected_open) begin
            expected_first.push_back(expected_beats.size());
            expected_size.push_back(0);
            expected_open = 1;
          end
          expected_beats.push_back(word[8:0]);
          expected_size[expected_size.size() - 1]++;
          if (word[8]) begin
            expected_open = 0;
          end
        end
        RECORD_END: begin
          ended = 1;
        end
        default: begin
          fail($sformatf("%s: record %0d has type %0d", path, i, word[63:60]));
          ended = 1;
        end
      endcase
    end

    // Pair packets with estimates and expected decisions
    if (!ended || estimate_open || packet_open || expected_open) begin
      fail($sformatf("%s: missing or unfinished records", path));
    end
    if (estimate_size.size() != packet_size.size()) begin
      fail($sformatf("%s: %0d estimates for %0d packets", path, estimate_size.size(), packet_size.size()));
    end
    good = first_expected;
    for (int p = first_packet; p < packet_size.size(); p++) begin
      if (p < estimate_size.size() && estimate_good(p)) begin
        packet_expected.push_back(good);
        if (good >= expected_size.size()) begin
          fail($sformatf("%s: no expected decisions for packet %0d", path, p));
        end else if (expected_size[good] != (packet_size[p] + 7) / 8) begin
          fail($sformatf("%s: packet %0d has %0d bits and %0d expected beats", path, p, packet_size[p],
                         expected_size[good]));
        end
        good++;
      end else begin
        packet_expected.push_back(-1);
      end
    end
    if (good != expected_size.size()) begin
      fail($sformatf("%s: %0d good estimates for %0d expected packets", path, good - first_expected,
                     expected_size.size() - first_expected));
    end
    note($sformatf("case %s: packets %0d to %0d, %0d with a good estimate", name, first_packet,
                   packet_size.size() - 1, good - first_expected));
  endtask

  // Sample the outputs at the falling edge. With zero-delay gate models an
  // output changes in the same time step as the rising edge that launches it.
  logic est_ready_sampled = 1'b0;
  logic dec_valid_sampled = 1'b0;
  logic dec_last_sampled = 1'b0;
  logic [7:0] dec_data_sampled = '0;
  bit judge_outputs = 0;
  bit core_quiet = 0;
  bit held_beat = 0;
  logic [8:0] held_value = '0;
  bit dec_ready_hold = 0;
  int dec_ready_period = 1;
  bit dec_ready_random = 0;
  bit ready_next = 0;
  bit build_watch = 0;
  longint build_start = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // Deterministic stimulus randomness (xorshift)
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    est_ready_sampled <= est_ready;
    dec_valid_sampled <= dec_valid;
    dec_last_sampled <= dec_last;
    dec_data_sampled <= dec_data;

    // Check control outputs and held beats
    if (judge_outputs) begin
      if ($isunknown({est_ready, dec_valid})) begin
        fail($sformatf("unknown control output: est_ready %b dec_valid %b", est_ready, dec_valid));
      end else if (dec_valid && $isunknown({dec_last, dec_data})) begin
        fail($sformatf("unknown decision beat: dec_last %b dec_data %b", dec_last, dec_data));
      end
      if (held_beat && !core_quiet && (dec_valid !== 1'b1 || {dec_last, dec_data} !== held_value)) begin
        fail($sformatf("beat %b_%h changed to valid %b %b_%h while dec_ready was low",
                       held_value[8], held_value[7:0], dec_valid, dec_last, dec_data));
      end
    end

    // A table build keeps est_ready low
    if (build_watch && !core_quiet && est_ready === 1'b1) begin
      if (cycle - build_start < BUILD_CYCLES) begin
        fail($sformatf("est_ready high %0d cycles after a good estimate", cycle - build_start));
      end
      build_watch = 0;
    end

    // Drive dec_ready for the coming edge
    if (dec_ready_random) begin
      ready_next = !dec_ready_hold && next_random() % 4 != 0;
    end else begin
      ready_next = !dec_ready_hold && (cycle % dec_ready_period == 0);
    end
    held_beat = dec_valid === 1'b1 && !ready_next;
    held_value = {dec_last, dec_data};
    dec_ready <= ready_next;
  end

  // Decision checker
  expect_entry_t expect_queue [$];
  logic [8:0] closed_beats [$];
  int beat_index = 0;
  int beats_received = 0;
  int packets_done = 0;
  int lasts_since_clear = 0;
  longint entry_first_cycle [$];
  int entry_packet [$];
  bit checking = 0;

  function automatic void report_mismatch(int packet, int beat, logic [8:0] expected,
                                          logic [8:0] seen);
    fail($sformatf("packet %0d beat %0d: expected last %b data %h, seen last %b data %h", packet,
                   beat, expected[8], expected[7:0], seen[8], seen[7:0]));
  endfunction

  function automatic void finish_entry(string outcome);
    note($sformatf("packet %0d (%0d bits) %s", expect_queue[0].packet,
                   packet_size[expect_queue[0].packet], outcome));
    void'(expect_queue.pop_front());
    beat_index = 0;
    packets_done++;
  endfunction

  // Bits of a closed packet that are decided as in the whole packet. The
  // flush from the last stored bit traces the same survivors as a regular
  // block from that bit would, so only the bits after that block can differ.
  function automatic int closed_known_bits(int kept);
    int last_regular;
    last_regular = (kept / 64) * 64 - 1;
    return last_regular >= 127 ? last_regular - 63 : 0;
  endfunction

  // Judge a closed packet once its last beat has arrived
  function automatic void judge_closed(int packet, int kept);
    int first;
    int known_beats;
    logic [8:0] last_beat;

    first = expected_first[packet_expected[packet]];
    if (closed_beats.size() != (kept + 7) / 8) begin
      fail($sformatf("closed packet %0d gave %0d beats, expected %0d for %0d stored bits", packet,
                     closed_beats.size(), (kept + 7) / 8, kept));
    end
    last_beat = closed_beats[closed_beats.size() - 1];
    if (kept % 8 != 0 && (last_beat[7:0] >> (kept % 8)) != 0) begin
      fail($sformatf("closed packet %0d: unused bits of the last beat set in %h", packet,
                     last_beat[7:0]));
    end
    known_beats = closed_known_bits(kept) / 8;
    for (int b = 0; b < known_beats && b < closed_beats.size(); b++) begin
      if (closed_beats[b] !== expected_beats[first + b]) begin
        report_mismatch(packet, b, expected_beats[first + b], closed_beats[b]);
      end
    end
    note($sformatf("closed packet %0d: %0d beats, first %0d compared", packet,
                   closed_beats.size(), known_beats));
    closed_beats.delete();
  endfunction

  function automatic void take_beat(logic [8:0] beat);
    int packet;
    int expected_index;
    logic [8:0] expected;

    beats_received++;
    if (beat[8]) begin
      lasts_since_clear++;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected beat: last %b data %h", beat[8], beat[7:0]));
      return;
    end
    packet = expect_queue[0].packet;
    if (beat_index == 0) begin
      entry_first_cycle.push_back(cycle);
      entry_packet.push_back(packet);
    end
    expected_index = expected_first[packet_expected[packet]] + beat_index;

    // Exact packets compare beat by beat
    if (expect_queue[0].mode == EXPECT_EXACT) begin
      expected = expected_beats[expected_index];
      if (beat !== expected) begin
        report_mismatch(packet, beat_index, expected, beat);
      end
      beat_index++;
      if (beat[8] || beat_index == expected_size[packet_expected[packet]]) begin
        finish_entry(beat[8] && beat === expected ? "decoded" : "ended wrongly");
      end
      return;
    end

    // Closed packets are a prefix of the whole packet
    closed_beats.push_back(beat);
    beat_index++;
    if (beat[8]) begin
      judge_closed(packet, expect_queue[0].kept);
      finish_entry($sformatf("closed after %0d beats", beat_index));
    end
  endfunction

  always @(posedge clk) begin
    if (checking && dec_valid_sampled === 1'b1 && dec_ready === 1'b1) begin
      take_beat({dec_last_sampled, dec_data_sampled});
    end
  end

  function automatic void expect_packet(int packet, expect_mode_t mode = EXPECT_EXACT,
                                        int kept = 0);
    expect_entry_t entry;
    if (packet_expected[packet] < 0) begin
      return;
    end
    entry.packet = packet;
    entry.mode = mode;
    entry.kept = mode == EXPECT_CLOSED ? kept : packet_size[packet];
    expect_queue.push_back(entry);
  endfunction

  // Drop what a core reset discards
  function automatic void drop_expectations();
    if (expect_queue.size() > 0) begin
      note($sformatf("decision stream cut after %0d beats of packet %0d, %0d packets dropped",
                     beat_index, expect_queue[0].packet, expect_queue.size()));
    end
    expect_queue.delete();
    closed_beats.delete();
    beat_index = 0;
    lasts_since_clear = 0;
  endfunction

  task automatic wait_decisions();
    while (expect_queue.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // Estimate port
  estimate_job_t estimate_jobs [$];
  bit estimate_busy = 0;
  int estimates_done = 0;
  longint estimate_taken [$];
  int core_resets = 0;

  initial begin
    estimate_job_t job;
    int generation;
    bit aborted;
    forever begin
      while (estimate_jobs.size() == 0) begin
        @(negedge clk);
      end
      job = estimate_jobs.pop_front();
      estimate_busy = 1;
      generation = core_resets;
      aborted = 0;

      // Offer each beat until it is taken, and give up on a core reset
      for (int b = 0; b < job.beats && !aborted; b++) begin
        if (!(job.start_now && b == 0)) begin
          @(negedge clk);
        end
        est_valid = 1'b1;
        {est_last, est_data} = estimate_beats[estimate_first[job.index] + b];
        do begin
          @(posedge clk);
          aborted = core_resets != generation;
        end while (est_ready_sampled !== 1'b1 && !aborted);
        if (b == 0 && !aborted) begin
          estimate_taken.push_back(cycle);
        end
      end
      if (!aborted && job.beats == estimate_size[job.index] && estimate_good(job.index)) begin
        build_start = cycle;
        build_watch = 1;
      end
      @(negedge clk);
      est_valid = 1'b0;
      est_last = 1'b0;
      est_data = '0;
      estimates_done += aborted ? 0 : 1;
      estimate_busy = 0;
    end
  end

  task automatic queue_estimate(int index, int beats = -1, bit start_now = 0);
    estimate_job_t job;
    job.index = index;
    job.beats = beats < 0 ? estimate_size[index] : beats;
    job.start_now = start_now;
    estimate_jobs.push_back(job);
  endtask

  task automatic wait_estimates();
    while (estimate_jobs.size() > 0 || estimate_busy) begin
      @(negedge clk);
    end
  endtask

  // Sample port
  int words_sent = 0;
  longint word_cycle = 0;
  int backlog_limit = 0;

  // Send words of a packet, one every gap cycles
  task automatic send_words(int packet, int first, int count, int gap, bit start_now = 0);
    for (int w = first; w < first + count; w++) begin

      // Keep the packet buffer short of full
      while (backlog_limit > 0 && words_sent - 8 * beats_received >= backlog_limit) begin
        @(negedge clk);
      end
      if (!(start_now && w == first)) begin
        @(negedge clk);
      end
      smp_valid = 1'b1;
      {smp_eop, smp_sop, smp_data} = sample_words[packet_first[packet] + w];
      words_sent++;
      word_cycle = cycle;
      @(negedge clk);
      smp_valid = 1'b0;
      smp_sop = 1'b0;
      smp_eop = 1'b0;
      smp_data = '0;
      repeat (gap - 2) @(negedge clk);
    end
  endtask

  task automatic send_packet(int packet, int gap, bit start_now = 0);
    send_words(packet, 0, packet_size[packet], gap, start_now);
  endtask

  // Ring slot engine
  typedef enum logic [1:0] {
    RING_RUN,
    RING_HOLD,
    RING_WAKE
  } ring_state_t;

  ring_state_t ring_state = RING_HOLD;
  int ring_count = 0;
  int ring_hold_cycles = 6;
  int ring_reset_request = 0;
  int ring_reset_on_start = 0;
  longint ring_cycle = 0;
  int ring_resets_done = 0;
  int ring_dropped = 0;
  bit ring_checks_on = 0;
  logic [47:0] ring_queue [$];
  bit slot_valid = 0;
  logic [47:0] slot_word = '0;
  bit ring_pending = 0;
  logic [47:0] ring_pending_word = '0;
  slot_result_t slot_results [$];
  logic [47:0] ring_responses [$];
  int ring_passed = 0;
  bit core_window = 1;

  function automatic slot_result_t make_result(slot_outcome_t outcome, logic [47:0] word);
    slot_result_t result;
    result.outcome = outcome;
    result.word = word;
    return result;
  endfunction

  function automatic logic [47:0] slot_answer(logic [2:0] op, logic [47:0] request);
    return ring_word(op, 5'd0, word_addr(request), 32'd0);
  endfunction

  function automatic string word_text(logic [47:0] word);
    return $sformatf("%s hop %0d addr %h data %h", op_name(word_op(word)), word_hop(word),
                     word_addr(word), word_data(word));
  endfunction

  // Judge the output that the last edge made from the slot driven before it
  function automatic void check_ring_output();
    logic [47:0] out;
    logic [47:0] expected;

    out = ring_out_data;
    if (!ring_checks_on) begin
      return;
    end
    if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
      fail($sformatf("unknown ring output: valid %b data %h", ring_out_valid, ring_out_data));
      return;
    end
    if ((ring_state == RING_HOLD && ring_count >= 3) || ring_state == RING_WAKE) begin
      if (ring_out_valid) begin
        fail($sformatf("ring output during ring reset: %s", word_text(out)));
      end
      return;
    end

    // An empty slot carries nothing or the answer of the pending access
    if (!slot_valid) begin
      if (!ring_out_valid) begin
        return;
      end
      if (ring_pending && is_response(out) && word_op(out) != OP_BUSY && word_hop(out) == 0 &&
          word_addr(out) == word_addr(ring_pending_word) &&
          (word_op(out) == OP_READ_RESPONSE || word_data(out) == 0)) begin
        ring_responses.push_back(out);
        ring_pending = 0;
      end else begin
        fail($sformatf("unexpected ring word in an empty slot: %s", word_text(out)));
      end
      return;
    end

    // Responses and requests for other nodes pass
    if (is_response(slot_word) || word_hop(slot_word) != 0) begin
      expected = slot_word;
      if (!is_response(slot_word)) begin
        expected[44:40] = word_hop(slot_word) - 1;
      end
      if (!ring_out_valid || out !== expected) begin
        fail($sformatf("ring word %s left as %s", word_text(slot_word),
                       ring_out_valid ? word_text(out) : "an empty slot"));
      end else begin
        ring_passed++;
      end
      return;
    end

    // Request for this node
    if (!ring_out_valid) begin
      if (ring_pending) begin
        fail($sformatf("request %s taken while %s is pending", word_text(slot_word),
                       word_text(ring_pending_word)));
      end
      ring_pending = 1;
      ring_pending_word = slot_word;
      slot_results.push_back(make_result(SLOT_STARTED, out));
      if (ring_reset_on_start > 0) begin
        ring_reset_request = ring_reset_on_start;
        ring_reset_on_start = 0;
      end
    end else if (out === slot_answer(OP_BUSY, slot_word) && ring_pending) begin
      slot_results.push_back(make_result(SLOT_BUSY, out));
    end else if (out === slot_answer(OP_ERROR, slot_word) && core_window) begin
      slot_results.push_back(make_result(SLOT_ERROR, out));
    end else begin
      fail($sformatf("request %s answered in its slot with %s", word_text(slot_word),
                     word_text(out)));
      slot_results.push_back(make_result(SLOT_ERROR, out));
    end
  endfunction

  // Words that the node must ignore while in ring reset
  function automatic logic [47:0] ignored_word(int index);
    case (index % 3)
      0: return ring_word(OP_READ, 5'd0, ADDR_ID, 32'd0);
      1: return ring_word(OP_WRITE, 5'd0, ADDR_PACKET_COUNT, 32'd0);
      default: return ring_word(OP_READ, 5'd2, ADDR_STATUS, 32'h0BAD_0001);
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge ring_clk) begin
    if (ring_state != RING_RUN) begin
      ring_count++;
    end
    if (ring_state == RING_HOLD && ring_count == 3) begin
      ring_checks_on = 1;
      if (ring_pending) begin
        ring_pending = 0;
        ring_dropped++;
      end
    end
    check_ring_output();

    // Next slot
    slot_valid = 0;
    slot_word = '0;
    case (ring_state)
      RING_RUN: begin
        if (ring_reset_request > 0) begin
          ring_rst_n = 1'b0;
          ring_hold_cycles = ring_reset_request;
          ring_reset_request = 0;
          ring_state = RING_HOLD;
          ring_count = 0;
        end else if (ring_queue.size() > 0) begin
          slot_valid = 1;
          slot_word = ring_queue.pop_front();
        end
      end
      RING_HOLD: begin
        if (ring_count >= ring_hold_cycles) begin
          ring_rst_n = 1'b1;
          ring_state = RING_WAKE;
          ring_count = 0;
        end else if (ring_count >= 3) begin
          slot_valid = 1;
          slot_word = ignored_word(ring_count);
        end
      end
      default: begin
        if (ring_count == 2) begin
          ring_state = RING_RUN;
          ring_resets_done++;
          if (ring_queue.size() > 0) begin
            slot_valid = 1;
            slot_word = ring_queue.pop_front();
          end
        end
      end
    endcase
    ring_in_valid = slot_valid;
    ring_in_data = slot_word;
  end

  // Ring accesses
  task automatic ring_start(logic [47:0] request, output slot_result_t result);
    int waited;
    ring_queue.push_back(request);
    waited = 0;
    while (slot_results.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("request %s never reached the node", word_text(request)));
        result = make_result(SLOT_ERROR, 48'd0);
        return;
      end
    end
    result = slot_results.pop_front();
  endtask

  task automatic ring_wait_response(output logic [47:0] reply, output bit answered);
    int waited;
    int dropped;
    dropped = ring_dropped;
    waited = 0;
    answered = 0;
    reply = '0;
    while (ring_responses.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (ring_dropped != dropped) begin
        return;
      end
      if (waited > 200) begin
        fail("no response from the node within 200 ring cycles");
        return;
      end
    end
    reply = ring_responses.pop_front();
    answered = 1;
  endtask

  task automatic ring_access(logic [2:0] op, logic [7:0] addr, logic [31:0] data,
                             output logic [47:0] reply);
    slot_result_t result;
    bit answered;
    ring_start(ring_word(op, 5'd0, addr, data), result);
    if (result.outcome != SLOT_STARTED) begin
      reply = result.word;
      return;
    end
    ring_wait_response(reply, answered);
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] value);
    logic [47:0] reply;
    ring_access(OP_READ, addr, 32'd0, reply);
    if (word_op(reply) != OP_READ_RESPONSE) begin
      fail($sformatf("read of %h answered with %s", addr, word_text(reply)));
    end
    value = word_data(reply);
  endtask

  task automatic ring_write(logic [7:0] addr, logic [31:0] data);
    logic [47:0] reply;
    ring_access(OP_WRITE, addr, data, reply);
    if (word_op(reply) != OP_WRITE_RESPONSE) begin
      fail($sformatf("write of %h to %h answered with %s", data, addr, word_text(reply)));
    end
    if (addr == ADDR_PACKET_COUNT) begin
      lasts_since_clear = 0;
    end
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    ring_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end else begin
      note($sformatf("%s = %h", name, value));
    end
  endtask

  task automatic expect_error(logic [2:0] op, logic [7:0] addr, logic [31:0] data, string what);
    logic [47:0] reply;
    ring_access(op, addr, data, reply);
    if (reply !== slot_answer(OP_ERROR, reply)) begin
      fail($sformatf("%s answered with %s, expected an error", what, word_text(reply)));
    end else begin
      note($sformatf("%s answered with an error", what));
    end
  endtask

  // Status checks common to every run
  task automatic check_counters(logic [31:0] status);
    expect_register(ADDR_STATUS, status, "STATUS");
    expect_register(ADDR_PACKET_COUNT, lasts_since_clear, "PACKET_COUNT");
  endtask

  // Core reset

  function automatic void check_core_quiet(string when);
    if (est_ready !== 1'b0 || dec_valid !== 1'b0) begin
      fail($sformatf("core reset, %s: est_ready %b dec_valid %b", when, est_ready, dec_valid));
    end
  endfunction

  task automatic close_core_window(int generation);
    repeat (10) @(posedge ring_clk);
    if (core_resets == generation) begin
      core_window = 0;
    end
  endtask

  // Hold rst_n low for low_cycles and return in the first cycle after the
  // reset ends. With rst_n falling at a falling edge of clk, the synchronized
  // reset falls at the third rising edge and acts from the fourth.
  task automatic core_reset(int low_cycles, int next_estimate = -1);
    @(negedge clk);
    rst_n = 1'b0;
    core_window = 1;
    core_quiet = 1;
    core_resets++;
    note($sformatf("core reset asserted for %0d cycles", low_cycles));
    for (int n = 1; n <= low_cycles + 3; n++) begin
      @(negedge clk);

      // Offer the next estimate once est_ready is held low
      if (n == 3) begin
        estimate_jobs.delete();
        build_watch = 0;
        if (next_estimate >= 0) begin
          queue_estimate(next_estimate, -1, 1);
        end
      end

      // The reset has acted
      if (n == 4) begin
        drop_expectations();
      end

      // Check the ports
      if (n >= 3 && n <= low_cycles + 2 && est_ready !== 1'b0) begin
        fail($sformatf("core reset, cycle %0d: est_ready %b", n, est_ready));
      end
      if (n >= 4 && dec_valid !== 1'b0) begin
        fail($sformatf("core reset, cycle %0d: dec_valid %b", n, dec_valid));
      end
      if (n == low_cycles) begin
        rst_n = 1'b1;
      end
    end
    if (est_ready !== 1'b1) begin
      fail("est_ready not high in the first cycle after the core reset");
    end
    core_quiet = 0;
    note("core out of reset");
    fork
      close_core_window(core_resets);
    join_none
  endtask

  // A request for this node right after a core reset is still refused
  task automatic expect_error_after_core_reset();
    logic [47:0] reply;
    ring_access(OP_READ, ADDR_ID, 32'd0, reply);
    if (reply !== slot_answer(OP_ERROR, reply)) begin
      fail($sformatf("read right after the core reset answered with %s", word_text(reply)));
    end else begin
      note("ring read right after the core reset answered with an error");
    end
  endtask

  task automatic expect_error_in_core_reset(int delay_cycles);
    repeat (delay_cycles) @(negedge clk);
    expect_error(OP_READ, ADDR_CONTROL, 32'd0, "read during the core reset");
  endtask

  // Throughput figure between the first beats of two packets
  task automatic report_figure(string name, int from_entry, int to_entry, int bits, real limit);
    real value;
    if (entry_first_cycle.size() <= to_entry) begin
      fail($sformatf("no first beat for packet %0d", to_entry));
      return;
    end
    value = real'(entry_first_cycle[to_entry] - entry_first_cycle[from_entry]) / real'(bits);
    $display("FIGURE %s %0.3f", name, value);
    if (limit > 0.0 && value > limit) begin
      fail($sformatf("%s is %0.3f, above %0.1f", name, value, limit));
    end
  endtask

  // Back-to-back packets whose words are waiting decode without a gap, so
  // their first beats are spaced by exactly the decode time of a packet, or
  // by the table period where a packet is shorter than that.
  task automatic check_boundaries(int from_entry, int to_entry);
    longint spacing;
    longint expected;
    if (entry_first_cycle.size() <= to_entry) begin
      fail($sformatf("no first beat for entry %0d", to_entry));
      return;
    end
    for (int e = from_entry; e < to_entry; e++) begin
      spacing = entry_first_cycle[e + 1] - entry_first_cycle[e];
      expected = longint'(CYCLES_PER_BIT) * packet_size[entry_packet[e]];
      expected = expected > TABLE_CYCLES ? expected : TABLE_CYCLES;
      if (spacing != expected) begin
        fail($sformatf("first beats of packets %0d and %0d are %0d cycles apart, expected %0d",
                       entry_packet[e], entry_packet[e + 1], spacing, expected));
      end else begin
        note($sformatf("packet boundary %0d to %0d: first beats %0d cycles apart", entry_packet[e],
                       entry_packet[e + 1], spacing));
      end
    end
  endtask

  // Slowest average word spacing that the input rule allows for a packet
  function automatic int packet_gap(int bits);
    int table_gap;
    table_gap = (TABLE_CYCLES + bits - 1) / bits;
    return table_gap > CYCLES_PER_BIT ? table_gap : CYCLES_PER_BIT;
  endfunction

  function automatic longint decode_budget(int first, int count);
    longint total;
    total = 0;
    for (int p = first; p < first + count; p++) begin
      total += packet_size[p] * CYCLES_PER_BIT > TABLE_CYCLES ? packet_size[p] * CYCLES_PER_BIT :
               TABLE_CYCLES;
    end
    return total;
  endfunction

  function automatic void arm_watchdog(longint budget);
    watchdog_cycles = cycle + budget + budget / 2 + 20000;
  endfunction

  // Runs
  task automatic run_schedule(int order [$], int gap, int backlog, int pause = 0);
    longint budget;
    budget = 0;
    foreach (order[i]) begin
      budget += decode_budget(order[i], 1) + 2000;
    end
    arm_watchdog(budget);
    backlog_limit = backlog;
    foreach (order[i]) begin
      queue_estimate(order[i]);
      expect_packet(order[i]);
    end
    foreach (order[i]) begin
      note($sformatf("sending packet %0d (%0d bits)", order[i], packet_size[order[i]]));
      send_packet(order[i], gap);
      repeat (pause) @(posedge clk);
    end
    wait_decisions();
    backlog_limit = 0;
  endtask

  task automatic run_stream(string name, int gap, int backlog, int pause = 0);
    int order [$];
    load_case(name);
    for (int p = 0; p < packet_size.size(); p++) begin
      order.push_back(p);
    end
    run_schedule(order, gap, backlog, pause);
  endtask

  task automatic test_workload();
    run_stream("workload", CYCLES_PER_BIT, 0);
    report_figure("cycles_per_bit", 1, 3, packet_size[1] + packet_size[2], CYCLES_PER_BIT + 0.01);
    check_boundaries(0, 3);
    check_counters(32'd0);
  endtask

  task automatic test_lengths();
    run_stream("lengths", 8, 900);
    check_counters(32'd0);
  endtask

  task automatic test_b2b512();
    int order [$];
    int first;
    int entry;

    // Send 512-bit packets as fast as the input rule allows, 26 cycles a word
    // and the rest of the table period after each packet
    run_stream("b2b512", TABLE_CYCLES / 512, 0, TABLE_CYCLES - 512 * (TABLE_CYCLES / 512));
    report_figure("cycles_per_bit_512", 1, 3, packet_size[1] + packet_size[2], 0.0);
    check_counters(32'd0);
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT");

    // 608-bit packets, just long enough to hide a table build, at full rate.
    // Start them from a reset, so that the first bank release after a reset
    // lies on the path that decides whether the third table is ready in time.
    note("phase: 608-bit packets back to back at the decode rate, after a core reset");
    core_reset(20);
    first = packet_size.size();
    entry = entry_first_cycle.size();
    load_case("b2b608", 1);
    for (int p = first; p < packet_size.size(); p++) begin
      order.push_back(p);
    end
    run_schedule(order, CYCLES_PER_BIT, 0);
    report_figure("cycles_per_bit_608", entry + 1, entry + 3,
                  packet_size[first + 1] + packet_size[first + 2], 0.0);
    check_boundaries(entry, entry + 3);
    check_counters(32'd0);
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT");
  endtask

  task automatic test_clipped();
    run_stream("clipped", 8, 900);
    check_counters(32'd0);
  endtask

  function automatic int find_packet(int bits);
    for (int p = 0; p < packet_size.size(); p++) begin
      if (packet_size[p] == bits) begin
        return p;
      end
    end
    fail($sformatf("no packet of %0d bits loaded", bits));
    return 0;
  endfunction

  function automatic int first_good();
    for (int p = 0; p < packet_size.size(); p++) begin
      if (estimate_good(p)) begin
        return p;
      end
    end
    return 0;
  endfunction

  task automatic test_estimate_errors();
    int order [$];
    int bad;

    // Send the case twice, shifted by one table bank the second time, so that
    // bad estimates fall into both banks and good tables follow them there
    load_case("estimate_errors");
    bad = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1 && packet_size.size() % 2 == 0) begin
        order.push_back(first_good());
      end
      for (int p = 0; p < packet_size.size(); p++) begin
        order.push_back(p);
        bad += estimate_good(p) ? 0 : 1;
      end
    end
    order.push_back(first_good());
    arm_watchdog(decode_budget(0, packet_size.size()) * 3);

    // Hold back a packet paired with a bad estimate until the next estimate
    // has been taken and its table built in the other bank. est_ready cannot
    // show the end of that build, because the bad estimate still holds its bank.
    foreach (order[i]) begin
      queue_estimate(order[i]);
      expect_packet(order[i]);
    end
    foreach (order[i]) begin
      if (!estimate_good(order[i]) && i + 1 < order.size()) begin
        while (estimates_done < i + 2) begin
          @(negedge clk);
        end
        while (cycle < build_start + 14000) begin
          @(negedge clk);
        end
      end
      note($sformatf("sending packet %0d (%0d bits)", order[i], packet_size[order[i]]));
      send_packet(order[i], CYCLES_PER_BIT);
    end
    wait_decisions();
    check_counters(STATUS_ESTIMATE_ERROR | STATUS_DRAINED);
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, bad, "ESTIMATE_ERROR_COUNT");
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT");

    // Clear the flags and the counter
    ring_write(ADDR_STATUS, STATUS_DRAINED);
    expect_register(ADDR_STATUS, STATUS_ESTIMATE_ERROR, "STATUS after clearing drained");
    ring_write(ADDR_STATUS, STATUS_ESTIMATE_ERROR);
    expect_register(ADDR_STATUS, 0, "STATUS after clearing estimate_error");
    ring_write(ADDR_ESTIMATE_ERROR_COUNT, 32'h0000_0001);
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 0, "ESTIMATE_ERROR_COUNT after a write");
  endtask

  task automatic test_overflow();
    int stored;
    int closed;
    int kept;
    int emptied;
    int done;
    int whole [$];
    int later [$];

    load_case("overflow");
    arm_watchdog(decode_budget(0, packet_size.size()) + 20000);

    // Find the packet that holds slot 1,025
    stored = 0;
    closed = -1;
    kept = 0;
    for (int p = 0; p < packet_size.size() && closed < 0; p++) begin
      if (stored + packet_size[p] > BUFFER_SLOTS) begin
        closed = p;
        kept = BUFFER_SLOTS - stored;
      end else begin
        stored += packet_size[p];
      end
    end
    if (closed < 0 || kept == 0 || closed + 2 >= packet_size.size()) begin
      fail("case overflow must put slot 1,025 inside a packet and have two packets after it");
      return;
    end
    emptied = closed + 1;

    // Estimates are held back until the buffer is full, so that nothing can
    // be read from it and the 1,024 slots are counted exactly.
    note("phase: packet closed by the full buffer");
    dec_ready_hold = 1;
    note("dec_ready held low");
    for (int p = 0; p < closed; p++) begin
      send_packet(p, 8);
      note($sformatf("packet %0d (%0d bits) stored", p, packet_size[p]));
    end
    send_words(closed, 0, kept, 8);
    expect_register(ADDR_STATUS, 0, "STATUS with 1,024 slots held");
    send_words(closed, kept, 1, 8);
    expect_register(ADDR_STATUS, STATUS_OVERFLOW, "STATUS after slot 1,025");
    expect_register(ADDR_OVERFLOW_COUNT, 1, "OVERFLOW_COUNT after slot 1,025");
    send_words(closed, kept + 1, packet_size[closed] - kept - 1, 8);
    note($sformatf("packet %0d (%0d bits) sent, %0d bits stored", closed, packet_size[closed],
                   kept));
    send_packet(emptied, 8);
    note($sformatf("packet %0d (%0d bits) sent into the full buffer", emptied,
                   packet_size[emptied]));
    expect_register(ADDR_OVERFLOW_COUNT, 2, "OVERFLOW_COUNT after the emptied packet");
    check_counters(STATUS_OVERFLOW);

    // Release, then send packets that must pair with the estimates after the
    // one that the emptied packet consumed
    for (int p = 0; p <= emptied; p++) begin
      queue_estimate(p);
      if (p < emptied) begin
        expect_packet(p, p == closed ? EXPECT_CLOSED : EXPECT_EXACT, kept);
      end
    end
    dec_ready_hold = 0;
    note("dec_ready released");
    while (packets_done < closed) begin
      @(negedge clk);
    end
    for (int p = emptied + 1; p < packet_size.size(); p++) begin
      queue_estimate(p);
      expect_packet(p);
      note($sformatf("packet %0d (%0d bits) sent after space returned", p, packet_size[p]));
      send_packet(p, 8);
    end
    wait_decisions();
    check_counters(STATUS_OVERFLOW);
    expect_register(ADDR_OVERFLOW_COUNT, 2, "OVERFLOW_COUNT");
    ring_write(ADDR_OVERFLOW_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT after a write");
    ring_write(ADDR_STATUS, STATUS_OVERFLOW);
    expect_register(ADDR_STATUS, 0, "STATUS after clearing overflow");

    // Fill the buffer with whole packets, then send sixteen start words. The
    // first marker takes the word kept free and the other fifteen wait, so
    // every emptied packet must keep its place in the order.
    note("phase: sixteen packets emptied behind a full buffer");
    stored = 0;
    for (int p = 0; p < packet_size.size() && stored < BUFFER_SLOTS; p++) begin
      if (p != closed && stored + packet_size[p] <= BUFFER_SLOTS) begin
        whole.push_back(p);
        stored += packet_size[p];
      end
    end
    if (stored != BUFFER_SLOTS) begin
      fail($sformatf("case overflow has no whole packets for %0d slots", BUFFER_SLOTS));
      return;
    end
    arm_watchdog((whole.size() + 18) * TABLE_CYCLES + 20000);
    done = packets_done;
    foreach (whole[i]) begin
      send_packet(whole[i], 8);
    end
    expect_register(ADDR_STATUS, 0, "STATUS with 1,024 slots held");
    for (int e = 0; e < 16; e++) begin
      send_words(whole[e % whole.size()], 0, 1, 8);
    end
    expect_register(ADDR_OVERFLOW_COUNT, 16, "OVERFLOW_COUNT after sixteen emptied packets");
    check_counters(STATUS_OVERFLOW);
    foreach (whole[i]) begin
      queue_estimate(whole[i]);
      expect_packet(whole[i]);
    end
    for (int e = 0; e < 16; e++) begin
      queue_estimate(whole[e % whole.size()]);
    end
    while (packets_done < done + whole.size()) begin
      @(negedge clk);
    end
    later.push_back(closed);
    later.push_back(emptied + 1);
    foreach (later[i]) begin
      queue_estimate(later[i]);
      expect_packet(later[i]);
      send_packet(later[i], 8);
    end
    wait_decisions();
    check_counters(STATUS_OVERFLOW);
    expect_register(ADDR_OVERFLOW_COUNT, 16, "OVERFLOW_COUNT");
  endtask

  task automatic test_holdoff();
    load_case("b2b512");
    arm_watchdog(decode_budget(0, 2) + 10000);
    for (int p = 0; p < 2; p++) begin
      queue_estimate(p);
      expect_packet(p);
    end
    fork
      begin
        send_packet(0, packet_gap(512));
        send_packet(1, packet_gap(512));
      end
    join_none
    while (beats_received < 12) begin
      @(negedge clk);
    end
    dec_ready_hold = 1;
    note("dec_ready held low for 10000 cycles");
    repeat (10000) @(negedge clk);
    dec_ready_hold = 0;
    note("dec_ready released");
    wait_decisions();
    check_counters(32'd0);
  endtask

  task automatic test_core_reset();
    int starved;

    load_case("short");
    load_case("lengths", 1);
    starved = find_packet(557);
    arm_watchdog(40 * TABLE_CYCLES);

    // Reset after estimate beat 3 with a packet open
    note("phase: core reset after estimate beat 3");
    queue_estimate(0, 4);
    send_words(0, 0, 10, 8);
    wait_estimates();
    repeat (5) @(negedge clk);
    fork
      expect_error_in_core_reset(60);
    join_none
    core_reset(150, 0);
    expect_packet(0);
    fork
      expect_error_after_core_reset();
    join_none
    send_packet(0, CYCLES_PER_BIT, 1);
    wait_decisions();
    check_counters(32'd0);
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 0, "ESTIMATE_ERROR_COUNT");

    // Reset between an estimate and its packet
    note("phase: core reset between an estimate and its packet");
    queue_estimate(1);
    wait_estimates();
    repeat (100) @(negedge clk);
    fork
      expect_error_in_core_reset(60);
    join_none
    core_reset(150, 2);
    expect_packet(2);
    fork
      expect_error_after_core_reset();
    join_none
    send_packet(2, 8, 1);

    // Reset halfway through the packet, before its first beat. The table is
    // built when est_ready rises again, and decoding starts then.
    wait_estimates();
    while (build_watch) begin
      @(negedge clk);
    end
    repeat (packet_size[2] * CYCLES_PER_BIT / 2) @(negedge clk);
    if (beat_index != 0) begin
      note("decisions left before the reset in mid-decode");
    end
    note("phase: core reset while the packet decodes");
    core_reset(150, 1);
    expect_packet(1);
    fork
      expect_error_after_core_reset();
    join_none
    dec_ready_period = 4;
    send_packet(1, CYCLES_PER_BIT, 1);
    while (beat_index < 4) begin
      @(negedge clk);
    end

    // Reset while decisions leave
    note("phase: core reset while decisions leave");
    core_reset(150, 2);
    dec_ready_period = 1;
    expect_packet(2);
    fork
      expect_error_after_core_reset();
    join_none
    send_packet(2, CYCLES_PER_BIT, 1);
    wait_decisions();
    check_counters(32'd0);

    // A reset of one cycle acts on one edge only, so it must clear every
    // pipeline stage of the running decode at that edge. Step the reset
    // through eight points of a bit.
    for (int offset = 0; offset < CYCLES_PER_BIT; offset += (CYCLES_PER_BIT + 7) / 8) begin
      note($sformatf("phase: one-cycle core reset while a packet decodes, offset %0d", offset));
      queue_estimate(2);
      expect_packet(2);
      send_packet(2, 8);
      wait_estimates();
      while (build_watch) begin
        @(negedge clk);
      end
      repeat (packet_size[2] * CYCLES_PER_BIT / 2 + offset) @(negedge clk);
      core_reset(1, 0);
      expect_packet(0);
      send_packet(0, 8, 1);
      wait_decisions();
    end
    check_counters(32'd0);

    // Second reset in a row, which discards the traffic taken in the first
    // cycle after the first one
    note("phase: second core reset in the first cycle after a reset");
    queue_estimate(1);
    send_packet(1, 8);
    wait_estimates();
    repeat (2000) @(negedge clk);
    core_reset(2, 2);
    fork
      send_words(2, 0, 1, 8, 1);
    join_none
    core_reset(1, 1);
    expect_packet(1);
    send_packet(1, 8, 1);
    wait_decisions();
    check_counters(32'd0);
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 0, "ESTIMATE_ERROR_COUNT");

    // Back-to-back resets during a table build, then at its end
    note("phase: back-to-back core resets during a table build");
    queue_estimate(0);
    wait_estimates();
    repeat (3000) @(negedge clk);
    core_reset(1, 0);
    core_reset(3, 2);
    wait_estimates();
    while (build_watch) begin
      @(negedge clk);
    end
    core_reset(1, 2);
    expect_packet(2);
    send_packet(2, 8, 1);
    wait_decisions();
    check_counters(32'd0);

    // A clock gate that is closed when a reset comes must still let it act.
    // Reset with every input quiet, first with the builder idle after one
    // table and inside a bad estimate, so that the next table goes to the
    // other bank if the builder keeps its state.
    note("phase: core reset with the builder idle after one table");
    core_reset(20);
    queue_estimate(2);
    expect_packet(2);
    send_packet(2, CYCLES_PER_BIT);
    wait_decisions();
    queue_estimate(0, 5);
    queue_estimate(2, 1);
    wait_estimates();
    repeat (200) @(negedge clk);
    core_reset(20);
    repeat (30) @(negedge clk);
    queue_estimate(1);
    expect_packet(1);
    send_packet(1, CYCLES_PER_BIT);
    wait_decisions();
    check_counters(32'd0);
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 0, "ESTIMATE_ERROR_COUNT");

    // Then with a decode starved of samples in the middle of a packet
    note("phase: core reset with the decoder starved");
    queue_estimate(starved);
    expect_packet(starved);
    send_words(starved, 0, 300, 8);
    wait_estimates();
    while (beat_index < 24) begin
      @(negedge clk);
    end
    repeat (2000) @(negedge clk);
    if (beat_index != 24) begin
      fail($sformatf("starved packet %0d gave %0d beats for 300 stored bits, expected 24", starved,
                     beat_index));
    end
    core_reset(20);
    repeat (30) @(negedge clk);
    queue_estimate(0);
    expect_packet(0);
    send_packet(0, CYCLES_PER_BIT);
    wait_decisions();
    check_counters(32'd0);

    // Core resets under a ring write, and one just after a read
    reset_during_write(2.0);
    reset_during_write(200.0);
    reset_after_read();

    // Test mode bypasses the reset synchronizer
    note("phase: core reset in test mode");
    @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    core_window = 1;
    core_quiet = 1;
    core_resets++;
    repeat (2) @(negedge clk);
    check_core_quiet("test mode");
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (est_ready !== 1'b1) begin
      fail("est_ready not high two cycles after a core reset in test mode");
    end
    core_quiet = 0;
    drop_expectations();
    fork
      close_core_window(core_resets);
    join_none

    // Registers answer in test mode while ring_rst_n is high
    repeat (20) @(posedge ring_clk);
    expect_register(ADDR_ID, ID_VALUE, "ID in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    repeat (20) @(posedge ring_clk);
    check_counters(32'd0);
  endtask

  // Reset the core while the handshake of a finished read returns to idle
  task automatic reset_after_read();
    logic [47:0] reply;
    note("phase: core reset right after a ring read");
    ring_access(OP_READ, ADDR_ID, 32'd0, reply);
    if (reply !== ring_word(OP_READ_RESPONSE, 5'd0, ADDR_ID, ID_VALUE)) begin
      fail($sformatf("read of ID answered with %s", word_text(reply)));
    end
    core_window = 1;
    core_quiet = 1;
    core_resets++;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    fork
      close_core_window(core_resets);
    join_none
    repeat (8) @(negedge clk);
    core_quiet = 0;
    drop_expectations();
    repeat (20) @(posedge ring_clk);
    expect_register(ADDR_ID, ID_VALUE, "ID after the reset");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the reset");
  endtask

  // Hold rst_n low for low_ns from 1 ns after the node takes a write of
  // CONTROL. The write must be refused and must not take effect.
  task automatic reset_during_write(real low_ns);
    logic [47:0] request;
    slot_result_t result;
    logic [47:0] reply;
    bit answered;

    note($sformatf("phase: %0.1f ns core reset during a ring write", low_ns));
    request = ring_word(OP_WRITE, 5'd0, ADDR_CONTROL, 32'd5);
    ring_queue.push_back(request);
    do begin
      @(posedge ring_clk);
    end while (!(ring_in_valid === 1'b1 && ring_in_data === request));
    #1.0;
    core_window = 1;
    core_quiet = 1;
    core_resets++;
    note($sformatf("write of 5 to CONTROL taken at %0.3f ns, rst_n low from %0.3f to %0.3f ns",
                   $realtime - 1.0, $realtime, $realtime + low_ns));
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    fork
      close_core_window(core_resets);
    join_none
    while (slot_results.size() == 0) begin
      @(posedge ring_clk);
    end
    result = slot_results.pop_front();
    reply = result.word;
    if (result.outcome == SLOT_STARTED) begin
      ring_wait_response(reply, answered);
    end
    if (reply !== slot_answer(OP_ERROR, reply)) begin
      fail($sformatf("write broken off by the core reset answered with %s", word_text(reply)));
    end else begin
      note($sformatf("write broken off by the core reset answered with an error at %0.3f ns",
                     $realtime));
    end
    repeat (8) @(negedge clk);
    core_quiet = 0;
    drop_expectations();
    repeat (20) @(posedge ring_clk);
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the reset");
    expect_register(ADDR_ID, ID_VALUE, "ID after the reset");
    check_counters(32'd0);
  endtask

  task automatic test_ring();
    logic [47:0] reply;
    slot_result_t first;
    slot_result_t second;
    logic [31:0] status;
    longint burst_end;
    bit answered;
    int passed;
    int count;

    load_case("short");
    arm_watchdog(60000);

    // Registers
    note("phase: registers");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
    ring_write(ADDR_CONTROL, 32'hFFFF_FFF3);
    expect_register(ADDR_CONTROL, 32'h0000_0003, "CONTROL after writing FFFFFFF3");
    ring_write(ADDR_CONTROL, CONTROL_RESET);
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL restored");
    expect_register(ADDR_STATUS, 0, "STATUS");
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT");
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 0, "ESTIMATE_ERROR_COUNT");
    expect_register(ADDR_PACKET_COUNT, 0, "PACKET_COUNT");

    // Refused accesses
    note("phase: refused accesses");
    expect_error(OP_WRITE, ADDR_ID, 32'h1234_5678, "write to ID");
    expect_register(ADDR_ID, ID_VALUE, "ID after the write");
    expect_error(OP_READ, 8'h06, 32'd0, "read of address 06");
    expect_error(OP_READ, 8'hFF, 32'd0, "read of address FF");
    expect_error(OP_WRITE, 8'h40, 32'd1, "write to address 40");
    expect_error(3'd2, ADDR_CONTROL, 32'd1, "op 2 on CONTROL");
    expect_error(3'd3, ADDR_CONTROL, 32'd2, "op 3 on CONTROL");
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after unknown ops");

    // Words for other nodes
    note("phase: words for other nodes");
    passed = ring_passed;
    count = 0;
    for (int hop = 1; hop < 32; hop++) begin
      ring_queue.push_back(ring_word(3'(hop % 4), 5'(hop), 8'(hop * 7), 32'hA5A5_0000 + hop));
      count++;
    end
    for (int op = 4; op < 8; op++) begin
      for (int hop = 0; hop < 32; hop += 9) begin
        ring_queue.push_back(ring_word(3'(op), 5'(hop), 8'(op * 16 + hop), 32'h5A5A_0000 + hop));
        count++;
      end
    end
    while (ring_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (3) @(posedge ring_clk);
    if (ring_passed - passed != count) begin
      fail($sformatf("%0d of %0d words for other nodes passed", ring_passed - passed, count));
    end else begin
      note($sformatf("%0d words for other nodes passed", count));
    end

    // A response waits for an empty slot
    note("phase: response behind a full ring");
    ring_start(ring_word(OP_READ, 5'd0, ADDR_ID, 32'd0), first);
    for (int i = 0; i < 40; i++) begin
      ring_queue.push_back(ring_word(OP_READ_RESPONSE, 5'd3, 8'(i), 32'(i)));
    end
    while (ring_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    if (ring_responses.size() != 0) begin
      fail("response appeared while every input slot was full");
    end
    burst_end = ring_cycle;
    ring_wait_response(reply, answered);
    if (!answered || reply !== ring_word(OP_READ_RESPONSE, 5'd0, ADDR_ID, ID_VALUE)) begin
      fail($sformatf("delayed read of ID answered with %s", word_text(reply)));
    end else if (ring_cycle - burst_end > 2) begin
      fail($sformatf("delayed read of ID answered %0d ring cycles after the burst",
                     ring_cycle - burst_end));
    end else begin
      note("delayed read of ID answered in the first empty slot");
    end

    // Back-to-back requests for this node
    note("phase: back-to-back requests");
    ring_queue.push_back(ring_word(OP_READ, 5'd0, ADDR_ID, 32'd0));
    ring_queue.push_back(ring_word(OP_READ, 5'd0, ADDR_CONTROL, 32'd0));
    while (slot_results.size() < 2) begin
      @(posedge ring_clk);
    end
    first = slot_results.pop_front();
    second = slot_results.pop_front();
    if (first.outcome != SLOT_STARTED || second.outcome != SLOT_BUSY) begin
      fail($sformatf("back-to-back requests gave outcomes %0d and %0d", first.outcome,
                     second.outcome));
    end
    ring_wait_response(reply, answered);
    if (reply !== ring_word(OP_READ_RESPONSE, 5'd0, ADDR_ID, ID_VALUE)) begin
      fail($sformatf("first of two requests answered with %s", word_text(reply)));
    end else begin
      note("second request got busy, first answered");
    end
    ring_queue.push_back(ring_word(OP_WRITE, 5'd0, ADDR_CONTROL, 32'd4));
    ring_queue.push_back(ring_word(OP_READ, 5'd1, ADDR_STATUS, 32'd0));
    ring_queue.push_back(ring_word(OP_WRITE, 5'd0, ADDR_CONTROL, 32'd2));
    while (slot_results.size() < 2) begin
      @(posedge ring_clk);
    end
    first = slot_results.pop_front();
    second = slot_results.pop_front();
    if (first.outcome != SLOT_STARTED || second.outcome != SLOT_BUSY) begin
      fail($sformatf("write behind a pending write gave outcomes %0d and %0d", first.outcome,
                     second.outcome));
    end
    ring_wait_response(reply, answered);
    expect_register(ADDR_CONTROL, 32'd4, "CONTROL after a refused second write");
    ring_write(ADDR_CONTROL, CONTROL_RESET);

    // Set every STATUS flag but overflow with two bad estimates and a framing error
    note("phase: STATUS and counters");
    estimate_size[0] = 1;
    estimate_beats[estimate_first[0]][40] = 1'b1;
    queue_estimate(0);
    estimate_size[1] = 3;
    estimate_beats[estimate_first[1] + 2][40] = 1'b1;
    queue_estimate(1);
    sample_words[packet_first[0] + 1] = sample_words[packet_first[0]] | 26'h300_0000;
    send_words(0, 0, 2, 8);
    wait_estimates();
    count = 0;
    do begin
      repeat (200) @(negedge clk);
      ring_read(ADDR_STATUS, status);
      count++;
    end while (status != 32'hE && count < 50);
    expect_register(ADDR_STATUS, STATUS_ESTIMATE_ERROR | STATUS_DRAINED | STATUS_FRAMING, "STATUS");
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 2, "ESTIMATE_ERROR_COUNT");
    ring_write(ADDR_STATUS, 32'd0);
    expect_register(ADDR_STATUS, 32'hE, "STATUS after writing 0");
    ring_write(ADDR_STATUS, STATUS_FRAMING);
    expect_register(ADDR_STATUS, 32'h6, "STATUS after clearing framing");
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after writing FFFFFFFF");
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 2, "ESTIMATE_ERROR_COUNT again");
    ring_write(ADDR_ESTIMATE_ERROR_COUNT, 32'h0000_1234);
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 0, "ESTIMATE_ERROR_COUNT after a write");
    ring_write(ADDR_PACKET_COUNT, 32'd0);
    check_counters(32'd0);
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT");
  endtask

  // Start an access, then reset the ring under it
  task automatic ring_reset_in_flight(string when);
    slot_result_t result;
    logic [47:0] reply;
    bit answered;
    int done;

    // Assert the ring reset in the cycle after the node takes the read
    done = ring_resets_done;
    ring_reset_on_start = 6;
    ring_queue.push_back(ring_word(OP_READ, 5'd0, ADDR_ID, 32'd0));
    ring_queue.push_back(ring_word(OP_READ, 5'd0, ADDR_PACKET_COUNT, 32'd0));
    while (slot_results.size() == 0) begin
      @(posedge ring_clk);
    end
    result = slot_results.pop_front();
    if (result.outcome != SLOT_STARTED) begin
      fail($sformatf("access before the ring reset was not taken: %s", word_text(result.word)));
    end
    note($sformatf("ring reset with a read of ID in flight, %s", when));
    while (ring_resets_done == done) begin
      @(posedge ring_clk);
    end
    if (ring_responses.size() > 0) begin
      reply = ring_responses.pop_front();
      note($sformatf("access answered before the ring reset acted: %s", word_text(reply)));
    end else begin
      note("access in flight dropped by the ring reset");
    end

    // The request queued during the reset goes out in the first cycle after it
    while (slot_results.size() == 0) begin
      @(posedge ring_clk);
    end
    result = slot_results.pop_front();
    if (result.outcome != SLOT_STARTED) begin
      fail($sformatf("first request after the ring reset refused: %s", word_text(result.word)));
      return;
    end
    ring_wait_response(reply, answered);
    if (!answered || reply !== ring_word(OP_READ_RESPONSE, 5'd0, ADDR_PACKET_COUNT,
                                         lasts_since_clear)) begin
      fail($sformatf("first read after the ring reset answered with %s, expected PACKET_COUNT %0d",
                     word_text(reply), lasts_since_clear));
    end else begin
      note($sformatf("first read after the ring reset: PACKET_COUNT = %0d", lasts_since_clear));
    end
  endtask

  task automatic test_ring_reset();
    load_case("short");
    arm_watchdog(decode_budget(0, 3) + 20000);
    for (int p = 0; p < 3; p++) begin
      queue_estimate(p);
      expect_packet(p);
    end
    fork
      for (int p = 0; p < 3; p++) begin
        send_packet(p, CYCLES_PER_BIT);
      end
    join_none

    // Two accesses, then a reset with a third in flight
    ring_write(ADDR_CONTROL, 32'd5);
    ring_write(ADDR_PACKET_COUNT, 32'd0);
    while (packets_done < 1) begin
      @(negedge clk);
    end
    ring_reset_in_flight("after an even number of accesses");
    expect_register(ADDR_CONTROL, 32'd5, "CONTROL after the ring reset");

    // Three accesses, then a reset with a fourth in flight
    ring_write(ADDR_PACKET_COUNT, 32'd0);
    while (packets_done < 2) begin
      @(negedge clk);
    end
    ring_reset_in_flight("after an odd number of accesses");
    expect_register(ADDR_CONTROL, 32'd5, "CONTROL after the second ring reset");
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT");
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 0, "ESTIMATE_ERROR_COUNT");
    wait_decisions();
    check_counters(32'd0);
  endtask

  task automatic test_metric_shift();
    logic [31:0] shift [3];
    load_case("short");
    load_case("shift0", 1);
    load_case("near_ties", 1);
    arm_watchdog(decode_budget(0, packet_size.size()) + 30000);

    // Noise-free packets, one shift each
    shift[0] = 2;
    shift[1] = 7;
    shift[2] = 0;
    for (int p = 0; p < 3; p++) begin
      ring_write(ADDR_CONTROL, shift[p]);
      expect_register(ADDR_CONTROL, shift[p], "CONTROL");
      queue_estimate(p);
      expect_packet(p);
      send_packet(p, CYCLES_PER_BIT);
      wait_decisions();
    end

    // Noisy packets of a faint channel, decoded back to back at shift 0. The
    // near ties of the last four show a compare that is one LSB off.
    note("phase: faint channel at metric_shift 0");
    ring_write(ADDR_CONTROL, 32'd0);
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL");
    for (int p = 3; p < packet_size.size(); p++) begin
      queue_estimate(p);
      expect_packet(p);
    end
    for (int p = 3; p < packet_size.size(); p++) begin
      send_packet(p, packet_gap(packet_size[p]));
    end
    wait_decisions();
    check_counters(32'd0);
  endtask

  task automatic test_gaps();
    int gap;
    load_case("lengths");
    arm_watchdog(decode_budget(0, packet_size.size()) + packet_size.size() * 4000);
    backlog_limit = 900;
    dec_ready_random = 1;
    for (int p = 0; p < packet_size.size(); p++) begin
      queue_estimate(p);
      expect_packet(p);
    end
    for (int p = 0; p < packet_size.size(); p++) begin
      note($sformatf("sending packet %0d (%0d bits) with random gaps", p, packet_size[p]));
      for (int w = 0; w < packet_size[p]; w++) begin
        gap = 8 + next_random() % (2 * CYCLES_PER_BIT - 15);
        send_words(p, w, 1, gap);
      end
    end
    wait_decisions();
    dec_ready_random = 0;
    backlog_limit = 0;
    check_counters(32'd0);
  endtask

  // Packets that the table period paces
  task automatic test_table_period();
    int order [$];
    int entry;
    int first;

    entry = entry_first_cycle.size();
    if (TABLE_CYCLES % CYCLES_PER_BIT == 0) begin

      // A packet of exactly one table period leaves no slack at a bank release
      load_case("b2b417");
      if (packet_size[0] * CYCLES_PER_BIT != TABLE_CYCLES) begin
        fail($sformatf("case b2b417 has %0d-bit packets, not one table period at %0d cycles a bit",
                       packet_size[0], CYCLES_PER_BIT));
        return;
      end
      note($sformatf("phase: %0d-bit packets back to back at one word per %0d cycles, no pause",
                     packet_size[0], CYCLES_PER_BIT));
      for (int p = 0; p < packet_size.size(); p++) begin
        order.push_back(p);
      end
      run_schedule(order, CYCLES_PER_BIT, 0);
      report_figure($sformatf("cycles_per_bit_%0d", packet_size[1]), entry + 1, entry + 3,
                    packet_size[1] + packet_size[2], 0.0);
    end else begin

      // No packet length fits the table period exactly at this lane count.
      // Short packets behind a long one show the same release from a backlog.
      note($sformatf({"phase: no packet lasts exactly %0d cycles at %0d cycles a bit, so ",
                      "512-bit packets follow a 1,024-bit one from a backlog"}, TABLE_CYCLES,
                     CYCLES_PER_BIT));
      load_case("workload");
      first = packet_size.size();
      load_case("b2b512", 1);
      order.push_back(0);
      for (int p = first; p < first + 4; p++) begin
        order.push_back(p);
      end
      run_schedule(order, 8, 900);
    end
    check_boundaries(entry, entry + order.size() - 1);
    check_counters(32'd0);
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT");
  endtask

  // Bank release by the last bit of a packet while dec_ready is held low
  localparam int STALL_LEAD_BITS = 185;
  localparam int STALL_CYCLES = 20000;

  // The last bit reads its bank at least one bit period after its word
  // arrives, and about three when two bits wait ahead of it in the input
  // queue. Eight bit periods leave room for the buffer's write and read.
  localparam int RELEASE_LIMIT = 8 * CYCLES_PER_BIT;

  task automatic test_stall_release();
    int first_taken;
    int done;
    int lead;
    longint last_word;
    longint stall_end;
    longint delay;

    load_case("stall_release");
    arm_watchdog(2 * TABLE_CYCLES + CYCLES_PER_BIT * packet_size[0] + STALL_CYCLES +
                 2 * 100 * packet_gap(packet_size[1]));
    first_taken = estimate_taken.size();
    done = estimates_done;
    for (int p = 0; p < 3; p++) begin
      queue_estimate(p);
      expect_packet(p);
    end

    // Start packet 0 once its table is built, which the taking of the next
    // estimate shows, so that each bit decodes soon after its word
    while (estimates_done < done + 2) begin
      @(negedge clk);
    end
    lead = packet_size[0] - STALL_LEAD_BITS;
    note($sformatf("sending packet 0 (%0d bits), packets 1 and 2 after the stall", packet_size[0]));
    send_words(0, 0, lead, CYCLES_PER_BIT);

    // Hold dec_ready low from 185 bits before the last word. The reversal
    // buffer then fills with the blocks of bits 639 and 703, and the block
    // of bit 767 waits, but no bit after 767 writes a survivor word that a
    // waiting block still reads.
    dec_ready_hold = 1;
    note($sformatf("dec_ready held low after %0d words, %0d beats of packet 0 taken", lead,
                   beat_index));
    if (expect_queue.size() == 0 || expect_queue[0].packet != 0 || beat_index != 64) begin
      fail($sformatf("stall must begin with 64 beats of packet 0 taken, %0d taken", beat_index));
    end
    send_words(0, lead, STALL_LEAD_BITS, CYCLES_PER_BIT);
    last_word = word_cycle;
    while (cycle < last_word + STALL_CYCLES) begin
      @(negedge clk);
    end
    dec_ready_hold = 0;
    stall_end = cycle;
    note($sformatf("dec_ready released %0d cycles after the last word of packet 0",
                   stall_end - last_word));

    // Estimate 2 goes in soon after the last bit releases its bank, so its
    // table is built during the stall
    while (estimate_taken.size() < first_taken + 3 && cycle < stall_end + TABLE_CYCLES) begin
      @(negedge clk);
    end
    if (estimate_taken.size() < first_taken + 3) begin
      fail($sformatf("estimate 2 not taken within %0d cycles of the end of the stall",
                     TABLE_CYCLES));
    end else begin
      delay = estimate_taken[first_taken + 2] - last_word;
      note($sformatf("estimate 2 taken %0d cycles after the last word of packet 0", delay));
      if (delay < CYCLES_PER_BIT || delay > RELEASE_LIMIT) begin
        fail($sformatf("estimate 2 taken %0d cycles after the last word of packet 0, not %0d to %0d",
                       delay, CYCLES_PER_BIT, RELEASE_LIMIT));
      end
    end

    // Packets 1 and 2 at the pace of the input rule
    for (int p = 1; p < 3; p++) begin
      note($sformatf("sending packet %0d (%0d bits)", p, packet_size[p]));
      send_packet(p, packet_gap(packet_size[p]));
    end
    wait_decisions();
    check_counters(32'd0);
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT");
  endtask

  // SRAM traffic in test mode
  localparam int TEST_LEAD_CYCLES = 3500;
  localparam int TEST_WINDOW_CYCLES = 4000;

  bit sender_stop = 0;
  bit sender_done = 0;

  task automatic test_sram_test_mode();
    int estimates_before;
    int ring_resets_before;
    longint table_taken;
    longint window_start;

    load_case("workload");
    arm_watchdog(decode_budget(0, 2) + 2 * TABLE_CYCLES + TEST_LEAD_CYCLES +
                 2 * TEST_WINDOW_CYCLES);

    // Decode packet 1 while the table of packet 2 is built. By then every
    // word of the packet buffer and of the survivor SRAM has been written,
    // so the read data that the SRAMs hold through test mode are known.
    note("phase: SRAM traffic in mission mode");
    estimates_before = estimates_done;
    for (int p = 0; p < 3; p++) begin
      queue_estimate(p);
    end
    expect_packet(0);
    expect_packet(1);
    sender_stop = 0;
    sender_done = 0;
    fork
      begin
        send_packet(0, CYCLES_PER_BIT);
        send_packet(1, CYCLES_PER_BIT);
        for (int w = 0; w < packet_size[2] && !sender_stop; w++) begin
          send_words(2, w, 1, CYCLES_PER_BIT);
        end
        sender_done = 1;
      end
    join_none
    while (estimates_done < estimates_before + 3) begin
      @(negedge clk);
    end
    table_taken = cycle;
    note("estimate 2 taken, its table is built while packet 1 decodes");

    // Let the first traceback blocks of packet 1 leave in mission mode
    while (cycle < table_taken + TEST_LEAD_CYCLES) begin
      @(negedge clk);
    end

    // Suspend the output checks, which test mode leaves undefined
    checking = 0;
    judge_outputs = 0;
    core_quiet = 1;
    build_watch = 0;
    ring_checks_on = 0;

    // Capture window
    test_mode = 1'b1;
    window_start = cycle;
    note("phase: test_mode high with scan_en low");
    repeat (TEST_WINDOW_CYCLES) @(negedge clk);
    note($sformatf("capture window: cycles %0d to %0d", window_start, cycle));

    // Shift window
    scan_en = 1'b1;
    window_start = cycle;
    note("phase: test_mode high with scan_en high");
    repeat (TEST_WINDOW_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    note($sformatf("shift window: cycles %0d to %0d", window_start, cycle));
    sender_stop = 1;
    while (!sender_done) begin
      @(negedge clk);
    end

    // Reset both domains while test_mode is still high. The synchronizers
    // are bypassed in test mode, so the state that scan shift left in the
    // netlist never runs in mission mode.
    note("phase: ring and core reset, test_mode falling during both");
    ring_resets_before = ring_resets_done;
    ring_reset_request = 24;
    while (ring_rst_n !== 1'b0) begin
      @(negedge clk);
    end
    // Lower test_mode halfway through the core reset, once the core's
    // synchronizer holds the reset as well
    fork
      begin
        repeat (51) @(negedge clk);
        test_mode = 1'b0;
        note("test_mode low");
      end
    join_none
    core_reset(100);
    judge_outputs = 1;
    checking = 1;
    while (ring_resets_done == ring_resets_before) begin
      @(negedge clk);
    end
    repeat (12) @(posedge ring_clk);
    expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the resets");

    // Decode a packet from the reset state
    note("phase: packet after test mode");
    queue_estimate(3);
    expect_packet(3);
    send_packet(3, CYCLES_PER_BIT);
    wait_decisions();
    check_counters(32'd0);
    expect_register(ADDR_ESTIMATE_ERROR_COUNT, 0, "ESTIMATE_ERROR_COUNT");
    expect_register(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "lengths": test_lengths();
      "b2b512": test_b2b512();
      "clipped": test_clipped();
      "estimate_errors": test_estimate_errors();
      "overflow": test_overflow();
      "holdoff": test_holdoff();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "metric_shift": test_metric_shift();
      "gaps": test_gaps();
      "sram_test_mode": test_sram_test_mode();
      "table_period": test_table_period();
      "stall_release": test_stall_release();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main sequence
  string then_name;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("mlsd_tb: test %s, clk period %0.3f ns", test_name, period_ns);

    // Both resets from time zero
    repeat (5) @(negedge clk);
    judge_outputs = 1;
    repeat (11) @(negedge clk);
    while (ring_state != RING_RUN) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    if (est_ready !== 1'b1) begin
      fail("est_ready not high after the first reset");
    end
    checking = 1;
    note("out of reset");

    // Let the ring node see the core out of reset
    repeat (12) @(posedge ring_clk);
    core_window = 0;

    run_test(test_name);

    // Run a second test behind the first
    if ($value$plusargs("then=%s", then_name)) begin
      test_name = then_name;
      note($sformatf("test %s follows", then_name));
      run_test(then_name);
    end

    // Nothing may follow the last expected beat
    repeat (300) @(negedge clk);
    if (expect_queue.size() > 0) begin
      fail($sformatf("%0d packets still expected", expect_queue.size()));
    end

    // Report SRAM activity that the SRAM models saw in test mode
    if (sram_watch::strobes > 0 || sram_watch::clock_edges > 0) begin
      fail($sformatf("SRAM activity in test mode: %0d strobes, %0d clock edges",
                     sram_watch::strobes, sram_watch::clock_edges));
    end

    note($sformatf("%0d beats, %0d packets, %0d errors", beats_received, packets_done, errors));
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
