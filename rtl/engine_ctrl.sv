// Engine side of the start, done and reset handshakes, with the shadow configuration.
module engine_ctrl (
  input  logic         clk,
  input  logic         rst,

  input  logic         start_req,
  output logic         start_ack,
  output logic         engine_busy,
  output logic         done_req,
  input  logic         done_ack,
  output logic         engine_reset_flag,
  input  logic         engine_reset_ack,
  output logic         axi_error_flag,

  input  logic [39:7]  config_base,
  input  logic [4:0]   config_width_minus_one,
  input  logic [6:0]   config_height_minus_one,
  input  logic [107:0] config_kernel,
  input  logic [3:0]   config_arcache,
  input  logic [2:0]   config_arprot,
  input  logic [3:0]   config_arqos,

  output logic         frame_start,
  output logic [39:0]  cfg_base,
  output logic [5:0]   cfg_width_tiles,
  output logic [7:0]   cfg_height_tiles,
  output logic [107:0] cfg_kernel,
  output logic [3:0]   cfg_arcache,
  output logic [2:0]   cfg_arprot,
  output logic [3:0]   cfg_arqos,
  input  logic         frame_done,
  input  logic         axi_error
);

  // Cycles between the shadow capture and the frame start. A start request that
  // falls in this window was withdrawn by an AHB reset during the capture.
  localparam int VALIDATE = 4;

  // The reset flag stays up this long after rst, so the hclk side sees even a short
  // reset while an acknowledge of an earlier one is still high
  localparam int RESET_HOLD = 8;

  // SYNCHRONIZERS FROM THE AHB DOMAIN
  logic start_req_sync;
  logic done_ack_sync;
  logic engine_reset_ack_sync;

  sync_bit start_req_synchronizer (
    .clk (clk),
    .d   (start_req),
    .q   (start_req_sync)
  );

  sync_bit done_ack_synchronizer (
    .clk (clk),
    .d   (done_ack),
    .q   (done_ack_sync)
  );

  sync_bit engine_reset_ack_synchronizer (
    .clk (clk),
    .d   (engine_reset_ack),
    .q   (engine_reset_ack_sync)
  );

  // START DETECTION
  // The previous flop also loads during rst, so an engine reset never creates a start
  logic start_previous;
  logic start_rise;
  logic capture;

  always_ff @(posedge clk) begin
    start_previous <= start_req_sync;
  end

  assign start_rise = start_req_sync & ~start_previous;

  // VALIDATION
  logic       validating;
  logic [1:0] validate_count;

  assign capture = start_rise & ~validating & ~start_ack & ~engine_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      validating <= 1'b0;
      validate_count <= '0;
      frame_start <= 1'b0;
      start_ack <= 1'b0;
      engine_busy <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      if (capture) begin
        validating <= 1'b1;
        validate_count <= '0;
      end else if (validating) begin
        validate_count <= validate_count + 2'd1;
        if (!start_req_sync) begin
          validating <= 1'b0;
        end else if (validate_count == 2'(VALIDATE - 1)) begin
          validating <= 1'b0;
          frame_start <= 1'b1;
          start_ack <= 1'b1;
          engine_busy <= 1'b1;
        end
      end
      if (start_ack && !start_req_sync) begin
        start_ack <= 1'b0;
      end
      if (frame_done) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // SHADOW CONFIGURATION
  // The AHB registers are static while the start is pending, so one enabled capture
  // crosses them
  logic [39:7] shadow_base;
  logic [4:0]  shadow_width_minus_one;
  logic [6:0]  shadow_height_minus_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_base <= '0;
      shadow_width_minus_one <= '0;
      shadow_height_minus_one <= '0;
      cfg_kernel <= '0;
      cfg_arcache <= '0;
      cfg_arprot <= '0;
      cfg_arqos <= '0;
    end else if (capture) begin
      shadow_base <= config_base;
      shadow_width_minus_one <= config_width_minus_one;
      shadow_height_minus_one <= config_height_minus_one;
      cfg_kernel <= config_kernel;
      cfg_arcache <= config_arcache;
      cfg_arprot <= config_arprot;
      cfg_arqos <= config_arqos;
    end
  end

  always_ff @(posedge clk) begin
    cfg_width_tiles <= {1'b0, shadow_width_minus_one} + 6'd1;
    cfg_height_tiles <= {1'b0, shadow_height_minus_one} + 8'd1;
  end

  assign cfg_base = {shadow_base, 7'd0};

  // DONE AND AXI ERROR LEVELS
  always_ff @(posedge clk) begin
    if (rst) begin
      done_req <= 1'b0;
      axi_error_flag <= 1'b0;
    end else begin
      if (frame_done) begin
        done_req <= 1'b1;
      end else if (done_ack_sync) begin
        done_req <= 1'b0;
      end
      if (axi_error) begin
        axi_error_flag <= 1'b1;
      end else if (frame_start) begin
        axi_error_flag <= 1'b0;
      end
    end
  end

  // ENGINE RESET FLAG
  logic [2:0] reset_hold_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_reset_flag <= 1'b1;
      reset_hold_count <= 3'(RESET_HOLD - 1);
    end else if (reset_hold_count != '0) begin
      reset_hold_count <= reset_hold_count - 3'd1;
    end else if (engine_reset_ack_sync) begin
      engine_reset_flag <= 1'b0;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst)
    frame_done |-> engine_busy)
    else $error("frame done while the engine is idle");

  assert property (@(posedge clk) disable iff (rst)
    frame_done |-> !done_req && !done_ack_sync)
    else $error("frame done before the previous done handshake ended");

  assert property (@(posedge clk) disable iff (rst)
    start_rise |-> !engine_busy && !start_ack && !validating)
    else $error("start request while the engine is busy");

endmodule
