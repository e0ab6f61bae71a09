// Dequantizer for one coefficient column, four coefficients a cycle.
module recon_dequant (
  input  logic               clk,
  input  logic               advance,
  input  logic               column_dc,
  input  logic [11:0]        field_row0,
  input  logic [5:0]         field_row1,
  input  logic [3:0]         field_row2,
  input  logic [2:0]         field_row3,
  input  logic [8:0]         step,
  output logic signed [16:0] coefficient_row0,
  output logic signed [14:0] coefficient_row1,
  output logic signed [11:0] coefficient_row2,
  output logic signed [10:0] coefficient_row3
);

  logic signed [9:0]  step_signed;
  logic signed [14:0] product_row0;
  logic signed [14:0] product_row1;
  logic signed [11:0] product_row2;
  logic signed [10:0] product_row3;
  logic signed [16:0] next_row0;

  // SCALE BY STEP
  assign step_signed = signed'({1'b0, step});
  assign product_row0 = 15'(signed'(field_row0[5:0]) * step_signed);
  assign product_row1 = 15'(signed'(field_row1) * step_signed);
  assign product_row2 = 12'(signed'(field_row2) * step_signed);
  assign product_row3 = 11'(signed'(field_row3) * step_signed);

  // The rounding offset 8 of the final pixel shift is added to the DC term
  // here. It reaches every output sample with weight one through both passes.
  assign next_row0 = column_dc ? signed'({1'b0, field_row0, 4'b1000}) : 17'(product_row0);

  always_ff @(posedge clk) begin
    if (advance) begin
      coefficient_row0 <= next_row0;
      coefficient_row1 <= product_row1;
      coefficient_row2 <= product_row2;
      coefficient_row3 <= product_row3;
    end
  end

endmodule
