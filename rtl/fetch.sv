// AXI4 read master that fetches one block row per burst into the fetch buffer.
module fetch (
  input  logic         clk,
  input  logic         rst,

  input  logic         frame_start,
  input  logic [39:0]  cfg_base,
  input  logic [5:0]   cfg_width_tiles,
  input  logic [7:0]   cfg_height_tiles,
  input  logic [3:0]   cfg_arcache,
  input  logic [2:0]   cfg_arprot,
  input  logic [3:0]   cfg_arqos,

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
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         fb_rd_en,
  input  logic [5:0]   fb_rd_addr,
  output logic         fb_ce,
  output logic         fb_we,
  output logic [5:0]   fb_addr,
  output logic [255:0] fb_wdata,

  output logic [7:0]   fb_rows_written,
  input  logic [7:0]   fb_rows_freed,
  output logic         axi_error
);

  // Bursts are 8 beats of 16 bytes, so addresses are kept in 128-byte units (bits 39:7)
  localparam int MAX_OUTSTANDING = 8;
  localparam int BUFFER_ROWS = 16;

  // FIXED BURST FIELDS
  logic [32:0] request_address;

  assign m_axi_arid = 4'd0;
  assign m_axi_arlen = 8'd7;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_araddr = {request_address, 7'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arcache <= '0;
      m_axi_arprot <= '0;
      m_axi_arqos <= '0;
    end else begin
      m_axi_arcache <= cfg_arcache;
      m_axi_arprot <= cfg_arprot;
      m_axi_arqos <= cfg_arqos;
    end
  end

  // FRAME LIMITS
  logic [4:0] last_tile_column;
  logic [6:0] last_tile_row;
  logic [32:0] row_stride;
  logic [32:0] tile_row_stride;

  always_ff @(posedge clk) begin
    last_tile_column <= 5'(cfg_width_tiles - 6'd1);
    last_tile_row <= 7'(cfg_height_tiles - 8'd1);
  end

  assign row_stride = {27'd0, cfg_width_tiles};
  assign tile_row_stride = {24'd0, cfg_width_tiles, 3'd0};

  // ISSUE CONDITIONS
  // Space and outstanding counts are registered. A new request waits for the previous
  // ARVALID to drop, so the one-cycle lag never lets a request through early.
  logic        issuing;
  logic [2:0]  issue_block_row;
  logic [4:0]  issue_tile_column;
  logic [6:0]  issue_tile_row;
  logic [7:0]  issued_rows;
  logic [3:0]  outstanding;
  logic        space_free;
  logic        issue;
  logic        last_block_row;
  logic        last_tile_in_row;
  logic        final_row;
  logic        burst_end;

  assign issue = issuing & ~m_axi_arvalid & (outstanding < 4'(MAX_OUTSTANDING)) & space_free;
  assign last_block_row = issue_block_row == 3'd7;
  assign last_tile_in_row = issue_tile_column == last_tile_column;
  assign final_row = last_block_row & last_tile_in_row & (issue_tile_row == last_tile_row);

  // ADDRESS STEPS
  // Next block row of a tile adds W/4 blocks, next tile adds 16 blocks, next tile row
  // adds eight block rows; each is one adder on registered operands
  logic [32:0] row_address;
  logic [32:0] tile_address;
  logic [32:0] tile_row_address;
  logic [32:0] next_row_in_tile;
  logic [32:0] next_tile;
  logic [32:0] next_tile_row;

  assign next_row_in_tile = row_address + row_stride;
  assign next_tile = tile_address + 33'd1;
  assign next_tile_row = tile_row_address + tile_row_stride;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_block_row <= '0;
      issue_tile_column <= '0;
      issue_tile_row <= '0;
      issued_rows <= '0;
      m_axi_arvalid <= 1'b0;
      request_address <= '0;
      row_address <= '0;
      tile_address <= '0;
      tile_row_address <= '0;
      space_free <= 1'b0;
    end else begin
      space_free <= 8'(issued_rows - fb_rows_freed) < 8'(BUFFER_ROWS);
      if (m_axi_arvalid && m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
      if (frame_start) begin
        issuing <= 1'b1;
        issue_block_row <= '0;
        issue_tile_column <= '0;
        issue_tile_row <= '0;
        issued_rows <= '0;
        row_address <= cfg_base[39:7];
        tile_address <= cfg_base[39:7];
        tile_row_address <= cfg_base[39:7];
        space_free <= 1'b0;
      end else if (issue) begin
        m_axi_arvalid <= 1'b1;
        request_address <= row_address;
        issued_rows <= issued_rows + 8'd1;
        issue_block_row <= issue_block_row + 3'd1;
        if (final_row) begin
          issuing <= 1'b0;
        end
        if (!last_block_row) begin
          row_address <= next_row_in_tile;
        end else if (!last_tile_in_row) begin
          issue_tile_column <= issue_tile_column + 5'd1;
          row_address <= next_tile;
          tile_address <= next_tile;
        end else begin
          issue_tile_column <= '0;
          issue_tile_row <= issue_tile_row + 7'd1;
          row_address <= next_tile_row;
          tile_address <= next_tile_row;
          tile_row_address <= next_tile_row;
        end
      end
    end
  end

  // READ DATA STAGE
  // R is registered before it reaches the staging. RREADY is high only while this stage is
  // empty or drains into the staging in the same cycle, so a beat accepted just before
  // RREADY falls is held here and never lost.
  logic         read_valid;
  logic         read_valid_next;
  logic [127:0] read_data;
  logic [1:0]   read_response;
  logic         read_last;

  always_ff @(posedge clk) begin
    if (m_axi_rready) begin
      read_data <= m_axi_rdata;
      read_response <= m_axi_rresp;
      read_last <= m_axi_rlast;
    end
  end

  // BEAT STAGING
  // Two beats form one buffer word. A word waits for the buffer port, which reconstruction
  // reads take first, and the next beat waits in the read data stage meanwhile.
  logic         take;
  logic [2:0]   beat_index;
  logic [3:0]   receive_row;
  logic         word_full;
  logic         word_full_next;
  logic [5:0]   word_address;
  logic         write_fire;

  assign write_fire = word_full & ~fb_rd_en;
  assign take = read_valid & (~word_full | write_fire);
  assign burst_end = take & (beat_index == 3'd7);
  assign read_valid_next = m_axi_rready ? m_axi_rvalid : (read_valid & ~take);

  always_comb begin
    word_full_next = word_full;
    if (write_fire) begin
      word_full_next = 1'b0;
    end
    if (take && beat_index[0]) begin
      word_full_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !beat_index[0]) begin
      fb_wdata[127:0] <= read_data;
    end
    if (take && beat_index[0]) begin
      fb_wdata[255:128] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      m_axi_rready <= 1'b0;
      read_valid <= 1'b0;
      beat_index <= '0;
      receive_row <= '0;
      word_full <= 1'b0;
      word_address <= '0;
      outstanding <= '0;
      fb_rows_written <= '0;
    end else begin
      read_valid <= read_valid_next;
      m_axi_rready <= ~read_valid_next | ~word_full_next;
      word_full <= word_full_next;
      if (take) begin
        beat_index <= beat_index + 3'd1;
      end
      if (take && beat_index[0]) begin
        word_address <= {receive_row, beat_index[2:1]};
      end
      if (burst_end) begin
        receive_row <= receive_row + 4'd1;
      end
      if (issue && !burst_end) begin
        outstanding <= outstanding + 4'd1;
      end else if (!issue && burst_end) begin
        outstanding <= outstanding - 4'd1;
      end
      if (write_fire && word_address[1:0] == 2'd3) begin
        fb_rows_written <= fb_rows_written + 8'd1;
      end
    end
  end

  // AXI ERROR
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= take & (read_response != 2'b00);
    end
  end

  // FETCH-BUFFER PORT
  assign fb_ce = fb_rd_en | write_fire;
  assign fb_we = write_fire;
  assign fb_addr = fb_rd_en ? fb_rd_addr : word_address;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst)
    m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr))
    else $error("ARVALID dropped or ARADDR changed before ARREADY");

  assert property (@(posedge clk) disable iff (rst)
    take |-> read_last == (beat_index == 3'd7))
    else $error("RLAST not on beat 8 of a burst");

  assert property (@(posedge clk) disable iff (rst)
    take |-> outstanding != 4'd0)
    else $error("read beat without an outstanding burst");

  assert property (@(posedge clk) disable iff (rst)
    outstanding <= 4'(MAX_OUTSTANDING))
    else $error("more than eight bursts outstanding");

  assert property (@(posedge clk) disable iff (rst)
    !(fb_we && fb_rd_en))
    else $error("fetch-buffer write in a cycle with a read");

  assert property (@(posedge clk) disable iff (rst)
    8'(issued_rows - fb_rows_freed) <= 8'(BUFFER_ROWS))
    else $error("block rows issued beyond the fetch-buffer space");

  assert property (@(posedge clk) disable iff (rst)
    frame_start |-> cfg_base[6:0] == 7'd0)
    else $error("frame base not 128-byte aligned");

  assert property (@(posedge clk) disable iff (rst)
    frame_start |-> !issuing && outstanding == 4'd0 && !word_full && !read_valid)
    else $error("frame start while the previous frame is still fetched");

endmodule
