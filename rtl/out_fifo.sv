// Output FIFO deep enough for every beat the stencil has in flight.
module out_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_start,

  input  logic        issue,               // a beat enters the stencil pipeline
  output logic        credit_available,

  input  logic        write,
  input  logic [50:0] write_data,
  output logic        read_valid,
  input  logic        read,
  output logic [50:0] read_data
);

  localparam int DEPTH = 16;

  logic [50:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic [4:0]       reserved;               // beats in the FIFO or on their way to it
  logic [4:0]       reserved_next;

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    clock_gate entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    logic [50:0] entry_bits;

    always_ff @(posedge entry_clock[e]) begin
      entry_bits <= write_data;
    end

    assign entry[e] = entry_bits;
  end

  assign read_data = entry[read_pointer];
  assign read_valid = (count != 5'd0);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(write) - 5'(read);
    end
  end

  // CREDITS
  // The stencil issues a beat only while the FIFO has room for it and every beat ahead.
  assign reserved_next = reserved + 5'(issue) - 5'(read);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      reserved <= '0;
      credit_available <= 1'b0;
    end else begin
      reserved <= reserved_next;
      credit_available <= (reserved_next < 5'(DEPTH));
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write && count == 5'(DEPTH) && !read))
        else $error("output FIFO overflow");
      assert (!(read && count == 5'd0))
        else $error("output FIFO read while empty");
      assert (reserved <= 5'(DEPTH))
        else $error("more beats reserved than the output FIFO holds");
    end
  end

endmodule
