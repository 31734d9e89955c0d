// Packet buffer
module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        smp_valid,
  input  logic        smp_sop,
  input  logic        smp_eop,
  input  logic [23:0] smp_data,

  output logic        slot_valid,
  output logic [23:0] slot_sample,
  output logic        slot_data,
  output logic        slot_sop,
  output logic        slot_eop,
  input  logic        slot_ready,

  output logic        overflow_event,
  output logic        framing_event
);

  // Slot fields {eop, sop, data, sample}, with bits [31:27] of a slot at 0
  localparam int SLOT_BITS = 27;
  localparam logic [SLOT_BITS-1:0] PAD_SLOT = '0;
  localparam logic [SLOT_BITS-1:0] CLOSE_SLOT = {3'b100, 24'd0};
  localparam logic [SLOT_BITS-1:0] EMPTY_SLOT = {3'b110, 24'd0};

  localparam logic [9:0] WORDS = 10'd512;

  // Writer clock gate
  logic       writer_clk;
  logic       input_held;
  logic [3:0] pending_markers;

  clock_gate writer_gate (
    .clk        (clk),
    .enable     (smp_valid | input_held | (pending_markers != 4'd0) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (writer_clk)
  );

  // Input register
  logic        input_sop;
  logic        input_eop;
  logic [23:0] input_sample;

  always_ff @(posedge writer_clk) begin
    if (smp_valid) begin
      input_sop <= smp_sop;
      input_eop <= smp_eop;
      input_sample <= smp_data;
    end
  end

  // Buffer occupancy, keeping one word free for a marker
  logic [9:0] filled;
  logic       slot_open;
  logic       write_pending;
  logic       packet_open;
  logic [9:0] committed;
  logic       room_for_data;
  logic       room_for_marker;

  assign committed = filled + {9'd0, slot_open | write_pending};
  assign room_for_data = committed <= WORDS - 10'd2;
  assign room_for_marker = committed <= WORDS - 10'd1;

  // Writer decisions
  logic step;
  logic flush_marker;
  logic close_framing;
  logic start_packet;
  logic empty_packet;
  logic continue_word;
  logic start_word;
  logic close_overflow;
  logic empty_now;
  logic queue_marker;

  // While markers are pending no packet is open and a word can only be
  // dropped or queued as a marker. Take it at once, because a run of marker
  // flushes could otherwise hold the input register until the next word.
  assign flush_marker = pending_markers != 4'd0 && !write_pending && !slot_open && room_for_marker;
  assign step = input_held && (pending_markers != 4'd0 || !write_pending);

  assign close_framing = step && packet_open && input_sop;
  assign start_packet = step && !packet_open && input_sop && room_for_data && pending_markers == 4'd0;
  assign empty_packet = step && !packet_open && input_sop && !(room_for_data && pending_markers == 4'd0);
  assign continue_word = step && packet_open && !input_sop && slot_open;
  assign start_word = step && packet_open && !input_sop && !slot_open && room_for_data;
  assign close_overflow = step && packet_open && !input_sop && !slot_open && !room_for_data;
  assign empty_now = empty_packet && pending_markers == 4'd0 && room_for_marker;
  assign queue_marker = empty_packet && !empty_now && (pending_markers != 4'd15 || flush_marker);

  // Write register contents
  logic                 load_first;
  logic                 load_second;
  logic [SLOT_BITS-1:0] first_value;
  logic [SLOT_BITS-1:0] second_value;
  logic                 word_done;

  always_comb begin
    load_first = 1'b1;
    first_value = EMPTY_SLOT;
    if (start_packet) begin
      first_value = {input_eop, 2'b11, input_sample};
    end else if (start_word) begin
      first_value = {input_eop, 2'b01, input_sample};
    end else if ((close_framing && !slot_open) || close_overflow) begin
      first_value = CLOSE_SLOT;
    end else if (!(empty_now || flush_marker)) begin
      load_first = 1'b0;
    end
  end

  always_comb begin
    load_second = 1'b1;
    second_value = PAD_SLOT;
    if (continue_word) begin
      second_value = {input_eop, 2'b01, input_sample};
    end else if (close_framing && slot_open) begin
      second_value = CLOSE_SLOT;
    end else if (!load_first) begin
      load_second = 1'b0;
    end
  end

  assign word_done = load_second && !((start_packet || start_word) && !input_eop);

  logic [SLOT_BITS-1:0] first_slot;
  logic [SLOT_BITS-1:0] second_slot;

  always_ff @(posedge writer_clk) begin
    if (load_first) begin
      first_slot <= first_value;
    end
    if (load_second) begin
      second_slot <= second_value;
    end
  end

  // Writer state
  logic       write_strobe;
  logic [8:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_held <= 1'b0;
      packet_open <= 1'b0;
      slot_open <= 1'b0;
      write_pending <= 1'b0;
      pending_markers <= '0;
      write_pointer <= '0;
      overflow_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      if (smp_valid) begin
        input_held <= 1'b1;
      end else if (step && !close_framing) begin
        input_held <= 1'b0;
      end

      if (start_packet && !input_eop) begin
        packet_open <= 1'b1;
      end else if (close_framing || close_overflow || ((continue_word || start_word) && input_eop)) begin
        packet_open <= 1'b0;
      end

      if (load_first) begin
        slot_open <= !word_done;
      end else if (load_second) begin
        slot_open <= 1'b0;
      end

      if (word_done) begin
        write_pending <= 1'b1;
      end else if (write_strobe) begin
        write_pending <= 1'b0;
      end

      if (queue_marker && !flush_marker) begin
        pending_markers <= pending_markers + 4'd1;
      end else if (flush_marker && !queue_marker) begin
        pending_markers <= pending_markers - 4'd1;
      end

      if (write_strobe) begin
        write_pointer <= write_pointer + 9'd1;
      end

      overflow_event <= empty_packet || close_overflow;
      framing_event <= close_framing;
    end
  end

  // Reader
  logic       read_issue;
  logic       read_in_flight;
  logic       read_select;
  logic [8:0] read_pointer;
  logic       hold_valid;
  logic       take;
  logic       word_taken;

  // A word stays counted until its last slot is taken, so that the
  // reader's own registers count against the 1,024 slots.
  assign read_issue = filled != 10'd0 && !read_in_flight && !hold_valid && !slot_valid;
  assign take = slot_valid && slot_ready;
  assign word_taken = take && !hold_valid;

  // Reads take the SRAM ahead of a waiting write
  assign write_strobe = write_pending && !(read_issue && read_pointer[0] == write_pointer[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      read_pointer <= '0;
      read_in_flight <= 1'b0;
    end else begin
      filled <= filled + {9'd0, write_strobe} - {9'd0, word_taken};
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_in_flight <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_select <= read_pointer[0];
    end
  end

  // SRAMs, even words in bank 0 and odd words in bank 1
  logic [63:0] write_word;
  logic [63:0] read_word [2];

  assign write_word = {5'd0, second_slot, 5'd0, first_slot};

  for (genvar k = 0; k < 2; k++) begin : gen_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_issue && read_pointer[0] == 1'(k);
    assign bank_write = write_strobe && write_pointer[0] == 1'(k);

    sram_256x64 memory (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (bank_read | bank_write),
      .write     (bank_write),
      .address   (bank_write ? write_pointer[8:1] : read_pointer[8:1]),
      .write_data(write_word),
      .read_data (read_word[k])
    );
  end

  // Slot output, where bits [31:27] of each slot are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          fetched;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOT_BITS-1:0] hold_slot;

  assign fetched = read_select ? read_word[1] : read_word[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (read_in_flight) begin
      slot_valid <= 1'b1;
      hold_valid <= fetched[58:56] != 3'b000;
    end else if (take) begin
      slot_valid <= hold_valid;
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_in_flight) begin
      {slot_eop, slot_sop, slot_data, slot_sample} <= fetched[SLOT_BITS-1:0];
      hold_slot <= fetched[SLOT_BITS+31:32];
    end else if (take && hold_valid) begin
      {slot_eop, slot_sop, slot_data, slot_sample} <= hold_slot;
    end
  end

  input_not_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    smp_valid |-> !input_held || (step && !close_framing));

  closed_while_pending: assert property (@(posedge clk) disable iff (!rst_n)
    pending_markers != 4'd0 |-> !packet_open && !slot_open);

  write_register_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    write_pending |-> !load_first && !load_second);

endmodule
