`timescale 1ns / 1ps
package monviso_reference_pkg;

  // REGISTER OFFSETS
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] BASE_LOW = 12'h010;
  localparam logic [11:0] BASE_HIGH = 12'h014;
  localparam logic [11:0] GEOMETRY = 12'h018;
  localparam logic [11:0] AXI_ATTR = 12'h01C;
  localparam logic [11:0] KERNEL0 = 12'h020;
  localparam logic [11:0] KERNEL4 = 12'h030;

  // STATUS BITS
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_START_ERROR = 2;
  localparam int STATUS_AXI_ERROR = 3;
  localparam int STATUS_ENGINE_RESET = 4;

  // FRAME SETTINGS
  typedef struct packed {
    logic [5:0] width_tiles;     // 1..32
    logic [7:0] height_tiles;    // 1..128
    logic [39:0] base;
    logic [107:0] kernel;        // c(0,0) in 11:0 up to c(2,2) in 107:96
    logic [11:0] attributes;     // AXI_ATTR bits 11:0
  } frame_config_t;

  // EXPECTED STREAM BEAT
  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic user;
    logic tile_row_first;        // first beat of a tile row
    logic [7:0] tile_y;
    logic [5:0] tile_x;
    logic [12:0] row;
    logic [11:0] column;
  } beat_t;

  // AHB TRANSFERS
  typedef struct packed {
    logic [1:0] trans;
    logic select;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_command_t;

  typedef struct packed {
    logic [31:0] data;
    logic error;                 // HRESP at the end of the data phase
    logic error_in_last_wait;    // HRESP in the last cycle with HREADYOUT low
    logic [7:0] error_waits;     // cycles with HREADYOUT low and HRESP high
    logic [15:0] wait_states;
  } ahb_result_t;

  // RANDOM NUMBERS
  // Splitmix64, so that every simulator draws the same frames from a seed.
  function automatic logic [63:0] random_advance(logic [63:0] state);
    return state + 64'h9E37_79B9_7F4A_7C15;
  endfunction

  function automatic logic [63:0] random_value(logic [63:0] state);
    logic [63:0] z;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // BLOCK DECODER
  function automatic int step_size(int index);
    case (index)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 4;
      4: return 6;
      5: return 8;
      6: return 11;
      7: return 16;
      8: return 22;
      9: return 32;
      10: return 45;
      11: return 64;
      12: return 90;
      13: return 128;
      14: return 181;
      default: return 256;
    endcase
  endfunction

  // zigzag position k as 4*u + v
  function automatic int zigzag_position(int k);
    case (k)
      0: return 0;
      1: return 1;
      2: return 4;
      3: return 8;
      4: return 5;
      5: return 2;
      6: return 3;
      7: return 6;
      8: return 9;
      9: return 12;
      10: return 13;
      11: return 10;
      12: return 7;
      13: return 11;
      14: return 14;
      default: return 15;
    endcase
  endfunction

  function automatic int field_low(int k);
    case (k)
      1: return 16;
      2: return 22;
      3: return 28;
      4: return 32;
      5: return 36;
      6: return 40;
      7: return 43;
      8: return 46;
      9: return 49;
      10: return 52;
      11: return 54;
      12: return 56;
      13: return 58;
      14: return 60;
      default: return 62;
    endcase
  endfunction

  function automatic int field_width(int k);
    if (k <= 2) return 6;
    if (k <= 5) return 4;
    if (k <= 9) return 3;
    return 2;
  endfunction

  function automatic int signed_field(logic [63:0] block, int low, int width);
    int value;
    value = 0;
    for (int i = 0; i < width; i++) begin
      if (block[low + i]) value = value + (1 << i);
    end
    if (block[low + width - 1]) value = value - (1 << width);
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // 16 pixels, pixel (u, v) in bits 12*(4u+v) +: 12
  function automatic logic [191:0] decode_block(logic [63:0] block);
    int coefficient [16];
    int vertical [16];
    int step;
    int e0, e1, e2, e3;
    int d0, d1, d2, d3;
    logic [191:0] pixels;

    step = step_size(int'(block[3:0]));
    for (int i = 0; i < 16; i++) coefficient[i] = 0;
    coefficient[0] = int'(block[15:4]) * 16;
    for (int k = 1; k < 16; k++) begin
      coefficient[zigzag_position(k)] = signed_field(block, field_low(k), field_width(k)) * step;
    end

    // vertical pass
    for (int v = 0; v < 4; v++) begin
      d0 = coefficient[v];
      d1 = coefficient[4 + v];
      d2 = coefficient[8 + v];
      d3 = coefficient[12 + v];
      e0 = d0 + d2;
      e1 = d0 - d2;
      e2 = (d1 >>> 1) - d3;
      e3 = d1 + (d3 >>> 1);
      vertical[v] = e0 + e3;
      vertical[4 + v] = e1 + e2;
      vertical[8 + v] = e1 - e2;
      vertical[12 + v] = e0 - e3;
    end

    // horizontal pass, rounding and clamp
    for (int u = 0; u < 4; u++) begin
      d0 = vertical[4 * u];
      d1 = vertical[4 * u + 1];
      d2 = vertical[4 * u + 2];
      d3 = vertical[4 * u + 3];
      e0 = d0 + d2;
      e1 = d0 - d2;
      e2 = (d1 >>> 1) - d3;
      e3 = d1 + (d3 >>> 1);
      pixels[12 * (4 * u) +: 12] = 12'(clamp((e0 + e3 + 8) >>> 4, 0, 4095));
      pixels[12 * (4 * u + 1) +: 12] = 12'(clamp((e1 + e2 + 8) >>> 4, 0, 4095));
      pixels[12 * (4 * u + 2) +: 12] = 12'(clamp((e1 - e2 + 8) >>> 4, 0, 4095));
      pixels[12 * (4 * u + 3) +: 12] = 12'(clamp((e0 - e3 + 8) >>> 4, 0, 4095));
    end
    return pixels;
  endfunction

  // STENCIL
  // c(a, b) as a signed number, a = |dy|, b = |dx|
  function automatic int coefficient(logic [107:0] kernel, int a, int b);
    logic [11:0] field;
    field = kernel[12 * (3 * a + b) +: 12];
    return field[11] ? int'(field) - 4096 : int'(field);
  endfunction

  function automatic logic [107:0] make_kernel(int c00, int c01, int c02, int c10, int c11, int c12,
                                               int c20, int c21, int c22);
    logic [107:0] kernel;
    kernel[11:0] = 12'(c00);
    kernel[23:12] = 12'(c01);
    kernel[35:24] = 12'(c02);
    kernel[47:36] = 12'(c10);
    kernel[59:48] = 12'(c11);
    kernel[71:60] = 12'(c12);
    kernel[83:72] = 12'(c20);
    kernel[95:84] = 12'(c21);
    kernel[107:96] = 12'(c22);
    return kernel;
  endfunction

  // register value of KERNEL0..KERNEL4
  function automatic logic [31:0] kernel_word(logic [107:0] kernel, int index);
    logic [31:0] word;
    word = '0;
    word[11:0] = kernel[24 * index +: 12];
    if (index < 4) word[27:16] = kernel[24 * index + 12 +: 12];
    return word;
  endfunction

  // OUTPUT TILES
  function automatic int tile_first_row(int ty);
    return (ty == 0) ? 0 : 32 * ty - 2;
  endfunction

  function automatic int tile_last_row(int ty, int height_tiles);
    return (ty == height_tiles - 1) ? 32 * height_tiles - 1 : 32 * ty + 29;
  endfunction

  function automatic int tile_first_column(int tx);
    return (tx == 0) ? 0 : 64 * tx - 4;
  endfunction

  function automatic int tile_last_column(int tx, int width_tiles);
    return (tx == width_tiles - 1) ? 64 * width_tiles - 1 : 64 * tx + 59;
  endfunction

endpackage
