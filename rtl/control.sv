// Register file, engine control and the crossings between hclk and clk.
module control (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         s_ahb_hsel,
  input  logic [11:0]  s_ahb_haddr,
  input  logic [1:0]   s_ahb_htrans,
  input  logic         s_ahb_hwrite,
  input  logic [2:0]   s_ahb_hsize,
  input  logic [31:0]  s_ahb_hwdata,
  input  logic         s_ahb_hready,
  output logic [31:0]  s_ahb_hrdata,
  output logic         s_ahb_hreadyout,
  output logic         s_ahb_hresp,
  output logic         irq,

  input  logic         clk,
  input  logic         rst,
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

  // CROSSING LEVELS
  logic         start_req;
  logic         start_ack;
  logic         engine_busy;
  logic         done_req;
  logic         done_ack;
  logic         engine_reset_flag;
  logic         engine_reset_ack;
  logic         axi_error_flag;

  // CONFIGURATION REGISTERS
  logic [39:7]  config_base;
  logic [4:0]   config_width_minus_one;
  logic [6:0]   config_height_minus_one;
  logic [107:0] config_kernel;
  logic [3:0]   config_arcache;
  logic [2:0]   config_arprot;
  logic [3:0]   config_arqos;

  ahb_regs registers (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .s_ahb_hsel              (s_ahb_hsel),
    .s_ahb_haddr             (s_ahb_haddr),
    .s_ahb_htrans            (s_ahb_htrans),
    .s_ahb_hwrite            (s_ahb_hwrite),
    .s_ahb_hsize             (s_ahb_hsize),
    .s_ahb_hwdata            (s_ahb_hwdata),
    .s_ahb_hready            (s_ahb_hready),
    .s_ahb_hrdata            (s_ahb_hrdata),
    .s_ahb_hreadyout         (s_ahb_hreadyout),
    .s_ahb_hresp             (s_ahb_hresp),
    .irq                     (irq),
    .start_req               (start_req),
    .start_ack               (start_ack),
    .engine_busy             (engine_busy),
    .done_req                (done_req),
    .done_ack                (done_ack),
    .engine_reset_flag       (engine_reset_flag),
    .engine_reset_ack        (engine_reset_ack),
    .axi_error_flag          (axi_error_flag),
    .config_base             (config_base),
    .config_width_minus_one  (config_width_minus_one),
    .config_height_minus_one (config_height_minus_one),
    .config_kernel           (config_kernel),
    .config_arcache          (config_arcache),
    .config_arprot           (config_arprot),
    .config_arqos            (config_arqos)
  );

  engine_ctrl engine (
    .clk                     (clk),
    .rst                     (rst),
    .start_req               (start_req),
    .start_ack               (start_ack),
    .engine_busy             (engine_busy),
    .done_req                (done_req),
    .done_ack                (done_ack),
    .engine_reset_flag       (engine_reset_flag),
    .engine_reset_ack        (engine_reset_ack),
    .axi_error_flag          (axi_error_flag),
    .config_base             (config_base),
    .config_width_minus_one  (config_width_minus_one),
    .config_height_minus_one (config_height_minus_one),
    .config_kernel           (config_kernel),
    .config_arcache          (config_arcache),
    .config_arprot           (config_arprot),
    .config_arqos            (config_arqos),
    .frame_start             (frame_start),
    .cfg_base                (cfg_base),
    .cfg_width_tiles         (cfg_width_tiles),
    .cfg_height_tiles        (cfg_height_tiles),
    .cfg_kernel              (cfg_kernel),
    .cfg_arcache             (cfg_arcache),
    .cfg_arprot              (cfg_arprot),
    .cfg_arqos               (cfg_arqos),
    .frame_done              (frame_done),
    .axi_error               (axi_error)
  );

endmodule
