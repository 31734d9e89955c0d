// Sequence detector top
module mlsd #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // Samples
  input  logic        smp_valid,
  input  logic        smp_sop,
  input  logic        smp_eop,
  input  logic [23:0] smp_data,

  // Channel estimate
  input  logic        est_valid,
  input  logic        est_last,
  input  logic [39:0] est_data,
  output logic        est_ready,

  // Decisions
  output logic        dec_valid,
  output logic        dec_last,
  output logic [7:0]  dec_data,
  input  logic        dec_ready,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Four lanes to a butterfly, eight or twelve lanes
  localparam int COLUMNS = LANES / 4;
  localparam int UNITS = 2 * COLUMNS;

  // Leave scan outputs to the stitched chains
  assign scan_out = 8'd0;

  // Synchronize resets
  logic core_rst_n;
  logic ring_domain_rst_n;

  reset_sync #(.STAGES(3)) core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync #(.STAGES(2)) ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // Packet buffer
  logic        slot_valid;
  logic [23:0] slot_sample;
  logic        slot_data;
  logic        slot_sop;
  logic        slot_eop;
  logic        slot_ready;
  logic        overflow_event;
  logic        framing_event;

  sample_buffer sample_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .smp_valid     (smp_valid),
    .smp_sop       (smp_sop),
    .smp_eop       (smp_eop),
    .smp_data      (smp_data),
    .slot_valid    (slot_valid),
    .slot_sample   (slot_sample),
    .slot_data     (slot_data),
    .slot_sop      (slot_sop),
    .slot_eop      (slot_eop),
    .slot_ready    (slot_ready),
    .overflow_event(overflow_event),
    .framing_event (framing_event)
  );

  // Reference tables
  logic                        table_write;
  logic                        table_write_pair;
  logic [$clog2(COLUMNS)-1:0]  table_write_column;
  logic [5:0]                  table_write_address;
  logic [255:0]                table_write_data;
  logic [1:0]                  table_ready;
  logic [1:0]                  table_bad;
  logic                        table_release;
  logic                        table_release_pair;
  logic                        table_read;
  logic                        table_read_pair;
  logic [5:0]                  table_read_address;
  logic [64*LANES-1:0]         table_read_data;
  logic                        estimate_error_event;

  reference_builder #(.LANES(LANES)) reference_builder (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .est_valid           (est_valid),
    .est_last            (est_last),
    .est_data            (est_data),
    .est_ready           (est_ready),
    .table_write         (table_write),
    .table_write_pair    (table_write_pair),
    .table_write_column  (table_write_column),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_ready         (table_ready),
    .table_bad           (table_bad),
    .table_release       (table_release),
    .table_release_pair  (table_release_pair),
    .estimate_error_event(estimate_error_event)
  );

  reference_store #(.LANES(LANES)) reference_store (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .table_write        (table_write),
    .table_write_pair   (table_write_pair),
    .table_write_column (table_write_column),
    .table_write_address(table_write_address),
    .table_write_data   (table_write_data),
    .table_read         (table_read),
    .table_read_pair    (table_read_pair),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data)
  );

  // Track the banks that a packet reads, for the assertion only
  // A bank counts as read from its first read until its table is released
  // and its last read is over.
  logic [1:0] bank_reading;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_reading <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_reading[bank] <= (table_read && table_read_pair == 1'(bank)) || (bank_reading[bank] && table_ready[bank]);
      end
    end
  end

  table_write_after_reads: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    table_write |-> !bank_reading[table_write_pair]);

  // Sequencer
  logic [2:0]            metric_shift;
  logic                  drained_event;
  logic                  pipeline_clock;
  logic [24*COLUMNS-1:0] lane_sample;
  logic [13*COLUMNS-1:0] lane_sample_energy;
  logic [3*COLUMNS-1:0]  lane_shift;
  logic                  acs_valid;
  logic                  acs_first_bit;
  logic [4:0]            acs_cycle;
  logic [7*UNITS-1:0]    acs_location;
  logic                  decision_valid;
  logic [4:0]            decision_cycle;
  logic                  job_valid;
  logic                  job_flush;
  logic [8:0]            job_bit;
  logic [7:0]            job_length;
  logic                  job_free;
  logic [8:0]            survivor_tail;

  packet_sequencer #(.LANES(LANES)) packet_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid),
    .slot_sample       (slot_sample),
    .slot_data         (slot_data),
    .slot_sop          (slot_sop),
    .slot_eop          (slot_eop),
    .slot_ready        (slot_ready),
    .table_ready       (table_ready),
    .table_bad         (table_bad),
    .table_release     (table_release),
    .table_release_pair(table_release_pair),
    .table_read        (table_read),
    .table_read_pair   (table_read_pair),
    .table_read_address(table_read_address),
    .metric_shift      (metric_shift),
    .drained_event     (drained_event),
    .pipeline_clock    (pipeline_clock),
    .lane_sample       (lane_sample),
    .lane_sample_energy(lane_sample_energy),
    .lane_shift        (lane_shift),
    .acs_valid         (acs_valid),
    .acs_first_bit     (acs_first_bit),
    .acs_cycle         (acs_cycle),
    .acs_location      (acs_location),
    .decision_valid    (decision_valid),
    .decision_cycle    (decision_cycle),
    .job_valid         (job_valid),
    .job_flush         (job_flush),
    .job_bit           (job_bit),
    .job_length        (job_length),
    .job_free          (job_free),
    .survivor_tail     (survivor_tail)
  );

  // Connect lanes 4C to 4C+3 to column C
  logic [11:0] branch_metric [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    branch_metric_lane branch_metric_lane (
      .clk          (pipeline_clock),
      .sample       (lane_sample[24*(lane/4) +: 24]),
      .sample_energy(lane_sample_energy[13*(lane/4) +: 13]),
      .shift        (lane_shift[3*(lane/4) +: 3]),
      .entry        (table_read_data[64*lane +: 64]),
      .branch_metric(branch_metric[lane])
    );
  end

  // Connect the add-compare-select units. Unit u = 2h+b makes new state
  // {j, b} of butterfly j = COLUMNS*c + h and writes it back where read
  // port u read.
  logic [16*UNITS-1:0] read_metric;
  logic [16*UNITS-1:0] write_metric;
  logic [16*UNITS-1:0] result_metric;
  logic [UNITS-1:0]    decision;
  logic [6:0]          best_state;

  for (genvar unit = 0; unit < UNITS; unit++) begin : acs_units
    localparam int HALF = unit / 2;
    localparam int BIT = unit % 2;

    acs_unit acs_unit (
      .clk            (pipeline_clock),
      .first_bit      (acs_first_bit),
      .old_metric_0   (read_metric[16*(2*HALF) +: 16]),
      .old_metric_1   (read_metric[16*(2*HALF+1) +: 16]),
      .branch_metric_0(branch_metric[4*HALF+BIT]),
      .branch_metric_1(branch_metric[4*HALF+2+BIT]),
      .new_metric     (write_metric[16*unit +: 16]),
      .metric_out     (result_metric[16*unit +: 16]),
      .decision_out   (decision[unit])
    );
  end

  path_metric_array #(.LANES(LANES)) path_metric_array (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_valid   (acs_valid),
    .read_cycle   (acs_cycle),
    .read_location(acs_location),
    .read_metric  (read_metric),
    .write_metric (write_metric),
    .result_metric(result_metric),
    .best_state   (best_state)
  );

  // Survivors and traceback
  logic         read_request;
  logic [7:0]   read_address;
  logic         read_accepted;
  logic [127:0] read_data;
  logic         beat_valid;
  logic [7:0]   beat_data;
  logic         beat_last;
  logic         beat_take;
  logic         packet_done_event;

  survivor_memory #(.LANES(LANES)) survivor_memory (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .decision_valid(decision_valid),
    .decision_cycle(decision_cycle),
    .decision      (decision),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_accepted (read_accepted),
    .read_data     (read_data)
  );

  traceback traceback (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_flush    (job_flush),
    .job_bit      (job_bit),
    .job_length   (job_length),
    .job_state    (best_state),
    .job_free     (job_free),
    .survivor_tail(survivor_tail),
    .read_request (read_request),
    .read_address (read_address),
    .read_accepted(read_accepted),
    .read_data    (read_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_take    (beat_take)
  );

  decision_port decision_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_take        (beat_take),
    .dec_valid        (dec_valid),
    .dec_last         (dec_last),
    .dec_data         (dec_data),
    .dec_ready        (dec_ready),
    .packet_done_event(packet_done_event)
  );

  // Registers and ring
  logic        ring_request;
  logic [2:0]  ring_operation;
  logic [7:0]  ring_address;
  logic [31:0] ring_write_data;
  logic        ring_reset_flag;
  logic        core_acknowledge;
  logic        core_response_error;
  logic [31:0] core_read_data;
  logic        core_reset_flag;

  register_file register_file (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .overflow_event      (overflow_event),
    .framing_event       (framing_event),
    .estimate_error_event(estimate_error_event),
    .drained_event       (drained_event),
    .packet_done_event   (packet_done_event),
    .metric_shift        (metric_shift),
    .ring_request        (ring_request),
    .ring_operation      (ring_operation),
    .ring_address        (ring_address),
    .ring_write_data     (ring_write_data),
    .ring_reset_flag     (ring_reset_flag),
    .core_acknowledge    (core_acknowledge),
    .core_response_error (core_response_error),
    .core_read_data      (core_read_data),
    .core_reset_flag     (core_reset_flag)
  );

  ring_node ring_node (
    .ring_clk           (ring_clk),
    .rst_n              (ring_domain_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_request       (ring_request),
    .ring_operation     (ring_operation),
    .ring_address       (ring_address),
    .ring_write_data    (ring_write_data),
    .ring_reset_flag    (ring_reset_flag),
    .core_acknowledge   (core_acknowledge),
    .core_response_error(core_response_error),
    .core_read_data     (core_read_data),
    .core_reset_flag    (core_reset_flag)
  );

endmodule
