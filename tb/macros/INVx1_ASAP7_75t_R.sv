// Inverter model
module INVx1_ASAP7_75t_R (
  Y,
  A
);

  output logic Y;
  input  logic A;

  assign Y = ~A;

endmodule
