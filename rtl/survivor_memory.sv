// Survivor memory
module survivor_memory (
  input  logic         clk,
  input  logic         rst_n,

  // Decisions of the four add-compare-select units
  input  logic         decision_valid,
  input  logic [4:0]   decision_cycle,
  input  logic [3:0]   decision,

  // Traceback reads
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic         read_accepted,
  output logic [127:0] read_data
);

  logic [123:0] decision_word;
  logic         word_done;
  logic [127:0] write_word;
  logic         write_pending;
  logic [7:0]   write_address;

  // Collect four decisions per cycle
  always_ff @(posedge clk) begin
    for (int cycle = 0; cycle < 31; cycle++) begin
      if (decision_valid && decision_cycle == 5'(cycle)) begin
        decision_word[4*cycle +: 4] <= decision;
      end
    end
  end

  // Load the write register with the last four decisions. Its next load is 32
  // cycles later, so the write data never change at a write strobe.
  assign word_done = decision_valid && decision_cycle == 5'd31;

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_word <= {decision, decision_word};
    end
  end

  // Write ahead of traceback reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= 8'd0;
    end else begin
      write_pending <= word_done;
      if (write_pending) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  assign read_accepted = read_request && !write_pending;

  sram_256x128 memory (
    .clk       (clk),
    .enable    (write_pending || read_request),
    .write     (write_pending),
    .address   (write_pending ? write_address : read_address),
    .write_data(write_word),
    .read_data (read_data)
  );

  write_register_load: assert property (@(posedge clk) disable iff (!rst_n)
    word_done |-> !write_pending);

endmodule
