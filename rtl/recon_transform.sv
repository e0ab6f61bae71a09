// Inverse 4x4 transform, a column a cycle in and a pixel row a cycle out.
module recon_transform (
  input  logic               clk,
  input  logic               rst,
  input  logic               frame_start,
  input  logic               advance,
  input  logic [1:0]         phase,
  input  logic signed [16:0] coefficient_row0,
  input  logic signed [14:0] coefficient_row1,
  input  logic signed [11:0] coefficient_row2,
  input  logic signed [10:0] coefficient_row3,
  output logic [47:0]        row_pixels
);

  // Sums wrap at 18 bits. Only the final samples must fit, and they do.
  logic signed [17:0] column_in [4];
  logic signed [17:0] column_even [2];
  logic signed [17:0] column_odd [2];
  logic signed [17:0] column_out [4];

  logic               shift_up;             // transpose direction of the block being written
  logic signed [17:0] transpose [4][4];
  logic signed [17:0] row_in [4];

  logic signed [17:0] row_even [2];
  logic signed [17:0] row_odd [2];
  logic signed [17:0] row_out [4];

  // VERTICAL PASS
  assign column_in[0] = 18'(coefficient_row0);
  assign column_in[1] = 18'(coefficient_row1);
  assign column_in[2] = 18'(coefficient_row2);
  assign column_in[3] = 18'(coefficient_row3);

  assign column_even[0] = column_in[0] + column_in[2];
  assign column_even[1] = column_in[0] - column_in[2];
  assign column_odd[0] = (column_in[1] >>> 1) - column_in[3];
  assign column_odd[1] = column_in[1] + (column_in[3] >>> 1);

  assign column_out[0] = column_even[0] + column_odd[1];
  assign column_out[1] = column_even[1] + column_odd[0];
  assign column_out[2] = column_even[1] - column_odd[0];
  assign column_out[3] = column_even[0] - column_odd[1];

  // TRANSPOSE
  // Blocks alternate between shifting up and shifting left. The block being
  // written fills the array from the bottom (or right) while the previous
  // block leaves it row by row at the top (or left).
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      shift_up <= 1'b0;
    end else if (advance && (phase == 2'd3)) begin
      shift_up <= !shift_up;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (shift_up) begin
            transpose[i][j] <= (i == 3) ? column_out[j] : transpose[i + 1][j];
          end else begin
            transpose[i][j] <= (j == 3) ? column_out[i] : transpose[i][j + 1];
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_in[j] = shift_up ? transpose[0][j] : transpose[j][0];
    end
  end

  // HORIZONTAL PASS
  always_ff @(posedge clk) begin
    if (advance) begin
      row_even[0] <= row_in[0] + row_in[2];
      row_even[1] <= row_in[0] - row_in[2];
      row_odd[0] <= (row_in[1] >>> 1) - row_in[3];
      row_odd[1] <= row_in[1] + (row_in[3] >>> 1);
    end
  end

  assign row_out[0] = row_even[0] + row_odd[1];
  assign row_out[1] = row_even[1] + row_odd[0];
  assign row_out[2] = row_even[1] - row_odd[0];
  assign row_out[3] = row_even[0] - row_odd[1];

  // CLAMP
  for (genvar v = 0; v < 4; v++) begin : gen_clamp
    recon_clamp clamp (
      .sample (14'(row_out[v] >>> 4)),
      .pixel  (row_pixels[12 * v +: 12])
    );
  end

endmodule
