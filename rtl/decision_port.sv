// Decision port
module decision_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic [7:0] beat_data,
  input  logic       beat_last,
  output logic       beat_take,
  output logic       dec_valid,
  output logic       dec_last,
  output logic [7:0] dec_data,
  input  logic       dec_ready,
  output logic       packet_done_event
);

  // Load a beat when the output register is empty or being accepted
  assign beat_take = beat_valid && (!dec_valid || dec_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
      dec_data <= 8'd0;
      packet_done_event <= 1'b0;
    end else begin
      if (beat_take) begin
        dec_valid <= 1'b1;
        dec_last <= beat_last;
        dec_data <= beat_data;
      end else if (dec_ready) begin
        dec_valid <= 1'b0;
      end
      packet_done_event <= dec_valid && dec_ready && dec_last;
    end
  end

  hold_while_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    (dec_valid && !dec_ready) |=> (dec_valid && $stable(dec_data) && $stable(dec_last)));

endmodule
