// AHB-Lite register file and the hclk side of the engine handshakes.
module ahb_regs (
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

  output logic         start_req,
  input  logic         start_ack,
  input  logic         engine_busy,
  input  logic         done_req,
  output logic         done_ack,
  input  logic         engine_reset_flag,
  output logic         engine_reset_ack,
  input  logic         axi_error_flag,

  output logic [39:7]  config_base,
  output logic [4:0]   config_width_minus_one,
  output logic [6:0]   config_height_minus_one,
  output logic [107:0] config_kernel,
  output logic [3:0]   config_arcache,
  output logic [2:0]   config_arprot,
  output logic [3:0]   config_arqos
);

  // WORD OFFSETS
  localparam logic [9:0] CONTROL = 10'd0;
  localparam logic [9:0] STATUS = 10'd1;
  localparam logic [9:0] IRQ_STATUS = 10'd2;
  localparam logic [9:0] IRQ_ENABLE = 10'd3;
  localparam logic [9:0] BASE_LOW = 10'd4;
  localparam logic [9:0] BASE_HIGH = 10'd5;
  localparam logic [9:0] GEOMETRY = 10'd6;
  localparam logic [9:0] AXI_ATTR = 10'd7;
  localparam logic [9:0] KERNEL0 = 10'd8;
  localparam logic [9:0] KERNEL1 = 10'd9;
  localparam logic [9:0] KERNEL2 = 10'd10;
  localparam logic [9:0] KERNEL3 = 10'd11;
  localparam logic [9:0] KERNEL4 = 10'd12;

  // TRANSFER TYPES
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // RESET VALUES
  localparam logic [107:0] KERNEL_IDENTITY = 108'h100;
  localparam logic [3:0] ARCACHE_DEFAULT = 4'b0011;

  // SYNCHRONIZERS FROM THE ENGINE
  logic start_ack_sync;
  logic engine_busy_sync;
  logic done_sync;
  logic engine_reset_sync;
  logic axi_error_sync;

  sync_bit start_ack_synchronizer (
    .clk (hclk),
    .d   (start_ack),
    .q   (start_ack_sync)
  );

  sync_bit engine_busy_synchronizer (
    .clk (hclk),
    .d   (engine_busy),
    .q   (engine_busy_sync)
  );

  sync_bit done_synchronizer (
    .clk (hclk),
    .d   (done_req),
    .q   (done_sync)
  );

  sync_bit engine_reset_synchronizer (
    .clk (hclk),
    .d   (engine_reset_flag),
    .q   (engine_reset_sync)
  );

  sync_bit axi_error_synchronizer (
    .clk (hclk),
    .d   (axi_error_flag),
    .q   (axi_error_sync)
  );

  // EDGE DETECTORS
  // These flops follow their input also during hresetn, so a reset of either domain
  // never creates an event
  logic axi_error_previous;
  logic done_rise;
  logic axi_error_rise;

  always_ff @(posedge hclk) begin
    done_ack <= done_sync;
    engine_reset_ack <= engine_reset_sync;
    axi_error_previous <= axi_error_sync;
  end

  assign done_rise = done_sync & ~done_ack;
  assign axi_error_rise = axi_error_sync & ~axi_error_previous;

  // ADDRESS PHASE
  logic       transfer;
  logic       access_legal;
  logic [9:0] address_word;
  logic       address_config;

  assign transfer = s_ahb_hsel & s_ahb_hready & ((s_ahb_htrans == NONSEQ) | (s_ahb_htrans == SEQ));
  assign access_legal = (s_ahb_hsize == 3'd2) & (s_ahb_haddr[1:0] == 2'd0);
  assign address_word = s_ahb_haddr[11:2];
  assign address_config = (address_word >= BASE_LOW) & (address_word <= KERNEL4);

  // DATA PHASE
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_word;
  logic       data_config;
  logic       write_complete;
  logic       control_decision;
  logic       config_hold;

  // The address phase is sampled also during hresetn, when the master drives IDLE. A
  // transfer whose address phase ends at the edge that releases hresetn is then taken on
  // either side of that edge, so a simulator that applies the release before or after the
  // clocked processes gives one result.
  always_ff @(posedge hclk) begin
    if (s_ahb_hready || !hresetn) begin
      data_valid <= transfer & access_legal;
      data_write <= s_ahb_hwrite;
      data_word <= address_word;
    end
  end

  assign data_config = (data_word >= BASE_LOW) & (data_word <= KERNEL4);
  assign write_complete = data_valid & data_write & s_ahb_hreadyout & ~s_ahb_hresp;
  assign control_decision = data_valid & data_write & ~s_ahb_hreadyout & ~s_ahb_hresp & (data_word == CONTROL);
  assign config_hold = data_valid & data_write & ~s_ahb_hreadyout & ~s_ahb_hresp & data_config;

  // START HANDLING
  // A CONTROL write always takes one wait state, because an ERROR response for a start
  // during engine reset depends on HWDATA and must begin with HREADYOUT low
  logic pending;
  logic pending_next;
  logic busy;
  logic start_request;
  logic start_refused;
  logic start_accepted;
  logic start_while_busy;

  assign busy = pending | engine_busy_sync | start_ack_sync;
  assign start_request = control_decision & s_ahb_hwdata[0];
  assign start_refused = start_request & engine_reset_sync;
  assign start_accepted = start_request & ~engine_reset_sync & ~busy;
  assign start_while_busy = start_request & ~engine_reset_sync & busy;
  assign pending_next = start_accepted | (pending & ~start_ack_sync & ~engine_reset_sync);

  // The start request level is the pending flag, so an engine reset also withdraws it
  assign start_req = pending;

  // RESPONSE
  logic hreadyout_next;
  logic hresp_next;

  always_comb begin
    hreadyout_next = 1'b1;
    hresp_next = 1'b0;
    if (s_ahb_hresp && !s_ahb_hreadyout) begin
      hresp_next = 1'b1;
    end else if (control_decision) begin
      if (start_refused) begin
        hreadyout_next = 1'b0;
        hresp_next = 1'b1;
      end
    end else if (config_hold) begin
      hreadyout_next = ~pending_next;
    end else if (transfer) begin
      if (!access_legal) begin
        hreadyout_next = 1'b0;
        hresp_next = 1'b1;
      end else if (s_ahb_hwrite && address_word == CONTROL) begin
        hreadyout_next = 1'b0;
      end else if (s_ahb_hwrite && address_config && pending_next) begin
        hreadyout_next = 1'b0;
      end
    end
  end

  // REGISTER WRITES
  logic         write_status;
  logic         write_irq_status;
  logic         status_done;
  logic         status_start_error;
  logic         status_axi_error;
  logic [1:0]   irq_status;
  logic [1:0]   irq_enable;
  logic         status_done_next;
  logic         status_start_error_next;
  logic         status_axi_error_next;
  logic [1:0]   irq_status_next;
  logic [1:0]   irq_enable_next;
  logic [39:7]  base_next;
  logic [4:0]   width_next;
  logic [6:0]   height_next;
  logic [107:0] kernel_next;
  logic [3:0]   arcache_next;
  logic [2:0]   arprot_next;
  logic [3:0]   arqos_next;

  assign write_status = write_complete & (data_word == STATUS);
  assign write_irq_status = write_complete & (data_word == IRQ_STATUS);

  assign status_done_next = (status_done & ~(write_status & s_ahb_hwdata[1])) | done_rise;
  assign status_start_error_next = (status_start_error & ~(write_status & s_ahb_hwdata[2])) | start_while_busy;
  assign status_axi_error_next = (status_axi_error & ~(write_status & s_ahb_hwdata[3])) | axi_error_rise;
  assign irq_status_next[0] = (irq_status[0] & ~(write_irq_status & s_ahb_hwdata[0])) | done_rise;
  assign irq_status_next[1] = (irq_status[1] & ~(write_irq_status & s_ahb_hwdata[1])) | start_while_busy | axi_error_rise;

  always_comb begin
    irq_enable_next = irq_enable;
    base_next = config_base;
    width_next = config_width_minus_one;
    height_next = config_height_minus_one;
    kernel_next = config_kernel;
    arcache_next = config_arcache;
    arprot_next = config_arprot;
    arqos_next = config_arqos;
    if (write_complete) begin
      case (data_word)
        IRQ_ENABLE: begin
          irq_enable_next = s_ahb_hwdata[1:0];
        end
        BASE_LOW: begin
          base_next[31:7] = s_ahb_hwdata[31:7];
        end
        BASE_HIGH: begin
          base_next[39:32] = s_ahb_hwdata[7:0];
        end
        GEOMETRY: begin
          width_next = s_ahb_hwdata[4:0];
          height_next = s_ahb_hwdata[22:16];
        end
        AXI_ATTR: begin
          arcache_next = s_ahb_hwdata[3:0];
          arprot_next = s_ahb_hwdata[6:4];
          arqos_next = s_ahb_hwdata[11:8];
        end
        KERNEL0: begin
          kernel_next[23:0] = {s_ahb_hwdata[27:16], s_ahb_hwdata[11:0]};
        end
        KERNEL1: begin
          kernel_next[47:24] = {s_ahb_hwdata[27:16], s_ahb_hwdata[11:0]};
        end
        KERNEL2: begin
          kernel_next[71:48] = {s_ahb_hwdata[27:16], s_ahb_hwdata[11:0]};
        end
        KERNEL3: begin
          kernel_next[95:72] = {s_ahb_hwdata[27:16], s_ahb_hwdata[11:0]};
        end
        KERNEL4: begin
          kernel_next[107:96] = s_ahb_hwdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // READ DATA
  // Read data is taken from the next register values, so a read right behind a write
  // returns the written value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address_word)
      STATUS: begin
        read_value[0] = pending_next | engine_busy_sync | start_ack_sync;
        read_value[1] = status_done_next;
        read_value[2] = status_start_error_next;
        read_value[3] = status_axi_error_next;
        read_value[4] = engine_reset_sync;
      end
      IRQ_STATUS: begin
        read_value[1:0] = irq_status_next;
      end
      IRQ_ENABLE: begin
        read_value[1:0] = irq_enable_next;
      end
      BASE_LOW: begin
        read_value[31:7] = base_next[31:7];
      end
      BASE_HIGH: begin
        read_value[7:0] = base_next[39:32];
      end
      GEOMETRY: begin
        read_value[4:0] = width_next;
        read_value[22:16] = height_next;
      end
      AXI_ATTR: begin
        read_value[3:0] = arcache_next;
        read_value[6:4] = arprot_next;
        read_value[11:8] = arqos_next;
      end
      KERNEL0: begin
        read_value[11:0] = kernel_next[11:0];
        read_value[27:16] = kernel_next[23:12];
      end
      KERNEL1: begin
        read_value[11:0] = kernel_next[35:24];
        read_value[27:16] = kernel_next[47:36];
      end
      KERNEL2: begin
        read_value[11:0] = kernel_next[59:48];
        read_value[27:16] = kernel_next[71:60];
      end
      KERNEL3: begin
        read_value[11:0] = kernel_next[83:72];
        read_value[27:16] = kernel_next[95:84];
      end
      KERNEL4: begin
        read_value[11:0] = kernel_next[107:96];
      end
      default: begin
      end
    endcase
  end

  // STATE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      s_ahb_hreadyout <= 1'b1;
      s_ahb_hresp <= 1'b0;
      s_ahb_hrdata <= '0;
      irq <= 1'b0;
      pending <= 1'b0;
      status_done <= 1'b0;
      status_start_error <= 1'b0;
      status_axi_error <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      config_base <= '0;
      config_width_minus_one <= '0;
      config_height_minus_one <= '0;
      config_kernel <= KERNEL_IDENTITY;
      config_arcache <= ARCACHE_DEFAULT;
      config_arprot <= '0;
      config_arqos <= '0;
    end else begin
      s_ahb_hreadyout <= hreadyout_next;
      s_ahb_hresp <= hresp_next;
      if (transfer && access_legal && !s_ahb_hwrite) begin
        s_ahb_hrdata <= read_value;
      end
      irq <= |(irq_status & irq_enable);
      pending <= pending_next;
      status_done <= status_done_next;
      status_start_error <= status_start_error_next;
      status_axi_error <= status_axi_error_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      config_base <= base_next;
      config_width_minus_one <= width_next;
      config_height_minus_one <= height_next;
      config_kernel <= kernel_next;
      config_arcache <= arcache_next;
      config_arprot <= arprot_next;
      config_arqos <= arqos_next;
    end
  end

  // ASSERTIONS
  assert property (@(posedge hclk) disable iff (!hresetn)
    pending |=> $stable({config_base, config_width_minus_one, config_height_minus_one,
                         config_kernel, config_arcache, config_arprot, config_arqos}))
    else $error("configuration changed while a start was pending");

  assert property (@(posedge hclk) disable iff (!hresetn)
    (s_ahb_hresp && !s_ahb_hreadyout) |=> (s_ahb_hresp && s_ahb_hreadyout))
    else $error("ERROR response not two cycles");

endmodule
