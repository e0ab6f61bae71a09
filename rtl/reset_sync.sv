// Engine reset synchronizer, asserted asynchronously and released on clk.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_stages;
  logic       test_mode_n;
  logic       test_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // TEST BYPASS
  // Scan capture needs the reset under port control, so test mode passes rst_n straight
  // through. The gate is a library cell that synthesis and layout keep, so that test_mode
  // held at 0 blocks rst_n in timing and crossing analysis instead of merging into the
  // reset logic.
  assign test_mode_n = !test_mode;

  NOR2x1_ASAP7_75t_R test_reset_gate (
    .A (test_mode_n),
    .B (rst_n),
    .Y (test_reset)
  );

  assign rst = test_reset | !release_stages[1];

endmodule
