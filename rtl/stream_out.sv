// AXI4-Stream master: a two-entry skid buffer and the output register.
module stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,

  input  logic        fifo_valid,
  output logic        fifo_read,
  input  logic [50:0] fifo_data,           // frame last, user, last, four pixels

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [0:0]  m_axis_tuser,
  output logic        frame_done
);

  logic [50:0] skid [2];
  logic [1:0]  skid_count;
  logic        take;
  logic [50:0] output_beat;
  logic        output_frame_last;

  // SKID BUFFER
  // The FIFO is read on registered state only; TREADY acts on the skid buffer and the
  // output register, so one beat a cycle still flows.
  assign fifo_read = fifo_valid && (skid_count <= 2'd1);
  assign take = (skid_count != 2'd0) && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count + 2'(fifo_read) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid[0] <= (skid_count == 2'd2) ? skid[1] : fifo_data;
    end else if (skid_count == 2'd0) begin
      skid[0] <= fifo_data;
    end
    if (fifo_read && skid_count == 2'd1 && !take) begin
      skid[1] <= fifo_data;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= (skid_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_beat[50:48] <= '0;
    end else if (take) begin
      output_beat[50:48] <= skid[0][50:48];
    end
    if (take) begin
      output_beat[47:0] <= skid[0][47:0];
    end
  end

  assign output_frame_last = output_beat[50];
  assign m_axis_tuser = output_beat[49];
  assign m_axis_tlast = output_beat[48];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      m_axis_tdata[16 * i +: 16] = {4'd0, output_beat[12 * i +: 12]};
    end
  end

  // FRAME DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= m_axis_tvalid && m_axis_tready && output_frame_last;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fifo_read && skid_count == 2'd2))
        else $error("skid buffer overflow");
    end
  end

endmodule
