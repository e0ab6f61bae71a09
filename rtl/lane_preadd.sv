// Sums of the 5x5 window pixels that share one kernel coefficient.
module lane_preadd (
  input  logic         clk,
  input  logic [299:0] in_pixels,
  output logic [119:0] sums                 // sums (0, 0) to (2, 2), packed upwards
);

  logic [11:0] pixel [5][5];

  logic [11:0] sum_00;
  logic [12:0] sum_01;
  logic [12:0] sum_02;
  logic [12:0] sum_10;
  logic [13:0] sum_11;
  logic [13:0] sum_12;
  logic [12:0] sum_20;
  logic [13:0] sum_21;
  logic [13:0] sum_22;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        pixel[i][j] = in_pixels[12 * (5 * i + j) +: 12];
      end
    end
  end

  // MIRRORED PAIRS AND QUADS
  always_ff @(posedge clk) begin
    sum_00 <= pixel[2][2];
    sum_01 <= 13'(pixel[2][1]) + 13'(pixel[2][3]);
    sum_02 <= 13'(pixel[2][0]) + 13'(pixel[2][4]);
    sum_10 <= 13'(pixel[1][2]) + 13'(pixel[3][2]);
    sum_11 <= 14'(pixel[1][1]) + 14'(pixel[1][3]) + 14'(pixel[3][1]) + 14'(pixel[3][3]);
    sum_12 <= 14'(pixel[1][0]) + 14'(pixel[1][4]) + 14'(pixel[3][0]) + 14'(pixel[3][4]);
    sum_20 <= 13'(pixel[0][2]) + 13'(pixel[4][2]);
    sum_21 <= 14'(pixel[0][1]) + 14'(pixel[0][3]) + 14'(pixel[4][1]) + 14'(pixel[4][3]);
    sum_22 <= 14'(pixel[0][0]) + 14'(pixel[0][4]) + 14'(pixel[4][0]) + 14'(pixel[4][4]);
  end

  assign sums = {sum_22, sum_21, sum_20, sum_12, sum_11, sum_10, sum_02, sum_01, sum_00};

endmodule
