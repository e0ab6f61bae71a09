// Engine reset synchronizer, asserted asynchronously and released on clk.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Scan capture needs the reset under port control, so test mode bypasses the flops
  assign rst = test_mode ? !rst_n : !release_stages[1];

endmodule
