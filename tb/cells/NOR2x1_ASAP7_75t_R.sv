// Behavioural model of the two-input NOR cell.
module NOR2x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = !(A | B);

endmodule
