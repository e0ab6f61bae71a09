// Compressed-frame stencil engine: AXI4 reads in, filtered pixels out on AXI4-Stream.
module monviso (
  // AXI4 READ ADDRESS
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 READ DATA
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4-STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,

  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-LITE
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

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         rst;

  logic         frame_start;
  logic [39:0]  cfg_base;
  logic [5:0]   cfg_width_tiles;
  logic [7:0]   cfg_height_tiles;
  logic [107:0] cfg_kernel;
  logic [3:0]   cfg_arcache;
  logic [2:0]   cfg_arprot;
  logic [3:0]   cfg_arqos;
  logic         frame_done;
  logic         axi_error;

  logic         fb_ce;
  logic         fb_we;
  logic [5:0]   fb_addr;
  logic [255:0] fb_wdata;
  logic [255:0] fb_rd_data;
  logic         fb_rd_en;
  logic [5:0]   fb_rd_addr;
  logic [7:0]   fb_rows_written;
  logic [7:0]   fb_rows_freed;

  logic         rw_valid;
  logic         rw_ready;
  logic [1:0]   rw_slot;
  logic [4:0]   rw_row;
  logic [3:0]   rw_word;
  logic [47:0]  rw_data;
  logic         rw_last_in_block_row;
  logic [15:0]  recon_blocks_read;
  logic [7:0]   win_tiles_released;

  // Chains are stitched in the layout, which rewires these outputs
  assign scan_out = '0;

  // RESET
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // CONTROL AND REGISTERS
  control u_control (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .s_ahb_hsel       (s_ahb_hsel),
    .s_ahb_haddr      (s_ahb_haddr),
    .s_ahb_htrans     (s_ahb_htrans),
    .s_ahb_hwrite     (s_ahb_hwrite),
    .s_ahb_hsize      (s_ahb_hsize),
    .s_ahb_hwdata     (s_ahb_hwdata),
    .s_ahb_hready     (s_ahb_hready),
    .s_ahb_hrdata     (s_ahb_hrdata),
    .s_ahb_hreadyout  (s_ahb_hreadyout),
    .s_ahb_hresp      (s_ahb_hresp),
    .irq              (irq),
    .clk              (clk),
    .rst              (rst),
    .frame_start      (frame_start),
    .cfg_base         (cfg_base),
    .cfg_width_tiles  (cfg_width_tiles),
    .cfg_height_tiles (cfg_height_tiles),
    .cfg_kernel       (cfg_kernel),
    .cfg_arcache      (cfg_arcache),
    .cfg_arprot       (cfg_arprot),
    .cfg_arqos        (cfg_arqos),
    .frame_done       (frame_done),
    .axi_error        (axi_error)
  );

  // FETCH
  fetch u_fetch (
    .clk              (clk),
    .rst              (rst),
    .frame_start      (frame_start),
    .cfg_base         (cfg_base),
    .cfg_width_tiles  (cfg_width_tiles),
    .cfg_height_tiles (cfg_height_tiles),
    .cfg_arcache      (cfg_arcache),
    .cfg_arprot       (cfg_arprot),
    .cfg_arqos        (cfg_arqos),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arlock     (m_axi_arlock),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arqos      (m_axi_arqos),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .fb_rd_en         (fb_rd_en),
    .fb_rd_addr       (fb_rd_addr),
    .fb_ce            (fb_ce),
    .fb_we            (fb_we),
    .fb_addr          (fb_addr),
    .fb_wdata         (fb_wdata),
    .fb_rows_written  (fb_rows_written),
    .fb_rows_freed    (fb_rows_freed),
    .axi_error        (axi_error)
  );

  sram_fetch_buffer u_fetch_buffer (
    .clk   (clk),
    .ce    (fb_ce),
    .we    (fb_we),
    .addr  (fb_addr),
    .wdata (fb_wdata),
    .rdata (fb_rd_data)
  );

  // RECONSTRUCTION
  recon u_recon (
    .clk                  (clk),
    .rst                  (rst),
    .frame_start          (frame_start),
    .cfg_width_tiles      (cfg_width_tiles),
    .cfg_height_tiles     (cfg_height_tiles),
    .fb_rows_written      (fb_rows_written),
    .fb_rd_en             (fb_rd_en),
    .fb_rd_addr           (fb_rd_addr),
    .fb_rd_data           (fb_rd_data),
    .fb_rows_freed        (fb_rows_freed),
    .win_tiles_released   (win_tiles_released),
    .rw_valid             (rw_valid),
    .rw_ready             (rw_ready),
    .rw_slot              (rw_slot),
    .rw_row               (rw_row),
    .rw_word              (rw_word),
    .rw_data              (rw_data),
    .rw_last_in_block_row (rw_last_in_block_row),
    .recon_blocks_read    (recon_blocks_read)
  );

  // WINDOW ACCESS, STENCIL AND STREAM
  stencil_engine u_stencil_engine (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .cfg_width_tiles      (cfg_width_tiles),
    .cfg_height_tiles     (cfg_height_tiles),
    .cfg_kernel           (cfg_kernel),
    .rw_valid             (rw_valid),
    .rw_ready             (rw_ready),
    .rw_slot              (rw_slot),
    .rw_row               (rw_row),
    .rw_word              (rw_word),
    .rw_data              (rw_data),
    .rw_last_in_block_row (rw_last_in_block_row),
    .recon_blocks_read    (recon_blocks_read),
    .win_tiles_released   (win_tiles_released),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tuser         (m_axis_tuser),
    .frame_done           (frame_done)
  );

endmodule
