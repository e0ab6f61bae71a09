// Stencil window of five rows by three words, the four lanes and the beat flags that travel with them.
module stencil
  import monviso_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [107:0] kernel,

  // STAGE 4 CONTROL
  input  logic         beat,
  input  logic         first_beat,
  input  logic         side_mode,          // first tile column: left words from the side register
  input  logic         right_edge,               // right word repeats column 63
  input  logic         beat_last,
  input  logic         beat_user,
  input  logic         beat_frame_last,
  input  logic         side_load,

  // WINDOW DATA
  input  logic [239:0] slot_words,
  input  logic [47:0]  prefetch_word,
  input  logic [359:0] seam_rows,
  output logic [359:0] capture_rows,
  output logic [191:0] line_first_rows,    // patch 0 rows from the side register
  output logic [191:0] line_rows,          // patch rows from the middle word

  // LANE OUTPUT
  output logic         out_valid,
  output logic [47:0]  out_pixels,
  output logic         out_last,
  output logic         out_user,
  output logic         out_frame_last
);

  logic [23:0]  left [5];                  // columns 2 and 3 of the left word
  logic [47:0]  middle [5];
  logic [47:0]  side [4];
  logic [47:0]  side_row [5];
  logic [23:0]  left_now [5];
  logic [47:0]  middle_now [5];
  logic [23:0]  right_now [5];             // columns 0 and 1 of the right word
  logic [95:0]  columns [5];               // window columns 2 to 9
  logic [299:0] lane_pixels [LANES];
  logic         window_clock;
  logic         side_clock;

  // WINDOW WORDS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      side_row[i] = side[i];
    end
    side_row[4] = prefetch_word;
    for (int i = 0; i < 5; i++) begin
      if (first_beat && side_mode) begin
        middle_now[i] = side_row[i];
        left_now[i] = {2{side_row[i][11:0]}};
      end else if (first_beat) begin
        middle_now[i] = seam_rows[72 * i + 24 +: 48];
        left_now[i] = seam_rows[72 * i +: 24];
      end else begin
        middle_now[i] = middle[i];
        left_now[i] = left[i];
      end
      if (right_edge) begin
        right_now[i] = {2{middle_now[i][47:36]}};
      end else begin
        right_now[i] = slot_words[48 * i +: 24];
      end
      columns[i] = {right_now[i], middle_now[i], left_now[i]};
      capture_rows[72 * i +: 72] = {slot_words[48 * i +: 48], middle_now[i][47:24]};
    end
  end

  clock_gate window_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int i = 0; i < 5; i++) begin
      left[i] <= middle_now[i][47:24];
      middle[i] <= slot_words[48 * i +: 48];
    end
  end

  // SIDE REGISTER
  // Word 0 of the rows of a first-column output row; the bottom row is the prefetch register.
  clock_gate side_gate (
    .clk         (clk),
    .enable      (side_load || (beat && first_beat && side_mode)),
    .test_enable (scan_en),
    .gated_clk   (side_clock)
  );

  always_ff @(posedge side_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (side_load) begin
        side[i] <= slot_words[48 * i +: 48];
      end else begin
        side[i] <= side_row[i + 1];
      end
    end
  end

  // LINE-STORE ROWS, tile rows 28 to 31
  assign line_first_rows = {side_row[4], side_row[3], side_row[2], side_row[1]};
  assign line_rows = {middle[4], middle[3], middle[2], middle[1]};

  // LANES
  logic [LANES-1:0] lane_valid;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    always_comb begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          lane_pixels[l][12 * (5 * i + j) +: 12] = columns[i][12 * (l + j) +: 12];
        end
      end
    end

    stencil_lane lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (beat),
      .in_pixels (lane_pixels[l]),
      .kernel    (kernel),
      .out_valid (lane_valid[l]),
      .out_pixel (out_pixels[12 * l +: 12])
    );
  end

  // BEAT FLAGS beside the lanes
  logic [LANE_LATENCY-1:0] flag_valid;
  logic [LANE_LATENCY-1:0] flag_last;
  logic [LANE_LATENCY-1:0] flag_user;
  logic [LANE_LATENCY-1:0] flag_frame_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= '0;
    end else begin
      flag_valid <= {flag_valid[LANE_LATENCY-2:0], beat};
    end
    flag_last <= {flag_last[LANE_LATENCY-2:0], beat_last};
    flag_user <= {flag_user[LANE_LATENCY-2:0], beat_user};
    flag_frame_last <= {flag_frame_last[LANE_LATENCY-2:0], beat_frame_last};
  end

  assign out_valid = flag_valid[LANE_LATENCY-1];
  assign out_last = flag_last[LANE_LATENCY-1];
  assign out_user = flag_user[LANE_LATENCY-1];
  assign out_frame_last = flag_frame_last[LANE_LATENCY-1];

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (lane_valid == {LANES{out_valid}})
        else $error("lane output out of step with the beat flags");
      assert (!(side_load && beat && first_beat && side_mode))
        else $error("side register loaded and shifted in one cycle");
    end
  end

endmodule
