// Block capture from the fetch buffer and field selection, one coefficient column a cycle.
module recon_unpack (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic [1:0]   phase,
  input  logic         fb_rd_en,
  input  logic [1:0]   read_lane,
  input  logic [255:0] fb_rd_data,
  output logic         column_dc,           // column 0, row 0 field is the DC term
  output logic [11:0]  field_row0,
  output logic [5:0]   field_row1,
  output logic [3:0]   field_row2,
  output logic [2:0]   field_row3,
  output logic [8:0]   step
);

  logic        data_valid;
  logic [63:0] block;
  logic [3:0]  saved_step_index;
  logic [10:0] saved_column2;
  logic [8:0]  saved_column3;

  logic [3:0]  step_index;
  logic        next_column_dc;
  logic [11:0] next_row0;
  logic [5:0]  next_row1;
  logic [3:0]  next_row2;
  logic [2:0]  next_row3;
  logic [8:0]  next_step;

  // CAPTURE
  // The read data is valid only in the cycle after the read, so it is captured
  // even while the pipeline is stalled.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= fb_rd_en;
    end
  end

  // read_lane holds until the next read, at least four cycles later
  always_ff @(posedge clk) begin
    if (data_valid) begin
      block <= fb_rd_data[64 * read_lane +: 64];
    end
  end

  // The next read may replace the captured block before columns 2 and 3 are
  // taken during a stall, so their fields are kept from phase 3 on.
  always_ff @(posedge clk) begin
    if (advance && (phase == 2'd3)) begin
      saved_step_index <= block[3:0];
      saved_column2 <= {block[61:60], block[55:54], block[45:43], block[39:36]};
      saved_column3 <= {block[63:62], block[59:58], block[57:56], block[42:40]};
    end
  end

  // COLUMN SELECT
  always_comb begin
    step_index = saved_step_index;
    next_column_dc = 1'b0;
    next_row0 = '0;
    next_row1 = '0;
    next_row2 = '0;
    next_row3 = '0;
    case (phase)
      2'd2: begin
        step_index = block[3:0];
        next_column_dc = 1'b1;
        next_row0 = block[15:4];
        next_row1 = block[27:22];
        next_row2 = block[31:28];
        next_row3 = block[51:49];
      end
      2'd3: begin
        step_index = block[3:0];
        next_row0 = {{6{block[21]}}, block[21:16]};
        next_row1 = {{2{block[35]}}, block[35:32]};
        next_row2 = {block[48], block[48:46]};
        next_row3 = {block[53], block[53:52]};
      end
      2'd0: begin
        next_row0 = {{8{saved_column2[3]}}, saved_column2[3:0]};
        next_row1 = {{3{saved_column2[6]}}, saved_column2[6:4]};
        next_row2 = {{2{saved_column2[8]}}, saved_column2[8:7]};
        next_row3 = {saved_column2[10], saved_column2[10:9]};
      end
      default: begin
        next_row0 = {{9{saved_column3[2]}}, saved_column3[2:0]};
        next_row1 = {{4{saved_column3[4]}}, saved_column3[4:3]};
        next_row2 = {{2{saved_column3[6]}}, saved_column3[6:5]};
        next_row3 = {saved_column3[8], saved_column3[8:7]};
      end
    endcase
  end

  // STEP TABLE
  always_comb begin
    case (step_index)
      4'd0:    next_step = 9'd1;
      4'd1:    next_step = 9'd2;
      4'd2:    next_step = 9'd3;
      4'd3:    next_step = 9'd4;
      4'd4:    next_step = 9'd6;
      4'd5:    next_step = 9'd8;
      4'd6:    next_step = 9'd11;
      4'd7:    next_step = 9'd16;
      4'd8:    next_step = 9'd22;
      4'd9:    next_step = 9'd32;
      4'd10:   next_step = 9'd45;
      4'd11:   next_step = 9'd64;
      4'd12:   next_step = 9'd90;
      4'd13:   next_step = 9'd128;
      4'd14:   next_step = 9'd181;
      default: next_step = 9'd256;
    endcase
  end

  // FIELD REGISTER
  always_ff @(posedge clk) begin
    if (advance) begin
      column_dc <= next_column_dc;
      field_row0 <= next_row0;
      field_row1 <= next_row1;
      field_row2 <= next_row2;
      field_row3 <= next_row3;
      step <= next_step;
    end
  end

endmodule
