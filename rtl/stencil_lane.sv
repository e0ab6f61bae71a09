// One output pixel a cycle from a 5x5 window and a symmetric kernel.
module stencil_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [299:0] in_pixels,
  input  logic [107:0] kernel,
  output logic         out_valid,
  output logic [11:0]  out_pixel
);

  localparam int LATENCY = monviso_pkg::LANE_LATENCY;
  localparam int DATA_STAGES = 8;          // pre-add, two multiply, four adder tree, clamp

  logic [LATENCY-1:0] stage_valid;
  logic               gated_clk;
  logic [119:0]       sums;
  logic [233:0]       products;
  logic [20:0]        rounded;
  logic [107:0]       lane_kernel;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[LATENCY-1];

  // CLOCK GATE
  clock_gate data_clock_gate (
    .clk         (clk),
    .enable      (in_valid || (|stage_valid)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // KERNEL COPY
  // Every lane has its own copy, so the kernel registers do not fan out to all four lanes.
  // It loads with the pre-add stage, so the frame's kernel is in place when the first window
  // of the frame reaches the multiply. The kernel is static during a frame.
  always_ff @(posedge gated_clk) begin
    lane_kernel <= kernel;
  end

  // PRE-ADD
  lane_preadd preadd (
    .clk       (gated_clk),
    .in_pixels (in_pixels),
    .sums      (sums)
  );

  // MULTIPLY
  // Sums of one pixel, of a pair and of four pixels are 12, 13 and 14 bits wide.
  localparam int SAMPLE_BITS [9] = '{12, 13, 13, 13, 14, 14, 13, 14, 14};
  localparam int SAMPLE_OFFSET [9] = '{0, 12, 25, 38, 51, 65, 79, 92, 106};

  for (genvar k = 0; k < 9; k++) begin : gen_multiply
    localparam int BITS = SAMPLE_BITS[k];

    logic signed [BITS+11:0] product;

    lane_multiply #(
      .SAMPLE_BITS (BITS)
    ) multiply (
      .clk         (gated_clk),
      .sample      (sums[SAMPLE_OFFSET[k] +: BITS]),
      .coefficient (lane_kernel[12 * k +: 12]),
      .product     (product)
    );

    assign products[26 * k +: 26] = 26'(product);
  end

  // ADDER TREE
  lane_adder_tree adder_tree (
    .clk      (gated_clk),
    .products (products),
    .rounded  (rounded)
  );

  // ROUND AND CLAMP
  always_ff @(posedge gated_clk) begin
    if (rounded[20]) begin
      out_pixel <= '0;
    end else if (|rounded[19:12]) begin
      out_pixel <= '1;
    end else begin
      out_pixel <= rounded[11:0];
    end
  end

  initial begin
    assert (LATENCY == DATA_STAGES)
      else $error("LANE_LATENCY differs from the lane's pipeline stages");
  end

endmodule
