// Shared sizes of the stencil engine.
package monviso_pkg;

  // DATA PATH
  localparam int LANES = 4;                // output pixels a cycle
  localparam int PIXEL_BITS = 12;
  localparam int WORD_PIXELS = 4;          // pixels in a bank word and a stream beat
  localparam int COEF_BITS = 12;           // kernel coefficient, 8 fraction bits
  localparam int KERNEL_BITS = 9 * COEF_BITS;

  // PIPELINE DEPTHS
  localparam int LANE_LATENCY = 8;         // stencil lane, input to output pixel

  // FRAME LIMITS
  localparam int MAX_WIDTH_TILES = 32;
  localparam int MAX_HEIGHT_TILES = 128;

endpackage
