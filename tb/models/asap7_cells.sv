// behavioural models of the kit cells that the RTL instantiates, for the
// project's own simulations; sign-off takes its models from Liberty
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

endmodule

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule

module BUFx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
