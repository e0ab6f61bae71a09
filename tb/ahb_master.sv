`timescale 1ns / 1ps
module ahb_master (
  input  logic        hclk,
  input  logic        resetn,            // the master's own reset, released a cycle before the slave's
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  import monviso_reference_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  ahb_command_t commands [$];
  ahb_result_t results [$];

  // BUS PHASES
  logic address_active = 1'b0;
  logic data_active = 1'b0;
  int wait_states = 0;
  int error_waits = 0;
  logic error_in_last_wait = 1'b0;
  logic [31:0] address_data = '0;        // write data of the transfer in its address phase

  function automatic void push(logic select, logic write, logic [2:0] size, logic [11:0] address,
                               logic [31:0] data);
    commands.push_back({NONSEQ, select, write, size, address, data});
  endfunction

  // SEQ beats of a burst, or an IDLE transfer with HSEL high
  function automatic void push_trans(logic [1:0] trans, logic write, logic [11:0] address, logic [31:0] data);
    commands.push_back({trans, 1'b1, write, 3'd2, address, data});
  endfunction

  function automatic int result_count();
    return results.size();
  endfunction

  function automatic ahb_result_t pop_result();
    return results.pop_front();
  endfunction

  // transfers cut by a reset leave no result
  function automatic void clear_results();
    results.delete();
  endfunction

  function automatic logic idle();
    return !address_active && !data_active;
  endfunction

  always @(posedge hclk) begin
    if (!resetn) begin
      hsel <= 1'b0;
      htrans <= IDLE;
      haddr <= '0;
      hwrite <= 1'b0;
      hsize <= 3'd2;
      hwdata <= '0;
      address_active = 1'b0;
      data_active = 1'b0;
      wait_states = 0;
      error_waits = 0;
      error_in_last_wait = 1'b0;
    end else if (hreadyout === 1'b1) begin
      // data phase ends, address phase moves on
      if (data_active) results.push_back({hrdata, hresp === 1'b1, error_in_last_wait, 8'(error_waits), 16'(wait_states)});
      data_active = address_active;
      wait_states = 0;
      error_waits = 0;
      error_in_last_wait = 1'b0;
      hwdata <= hwrite ? address_data : 32'h0BAD_F00D;

      if (commands.size() > 0) begin
        ahb_command_t command;
        command = commands.pop_front();
        address_active = (command.trans != IDLE);
        hsel <= command.select;
        htrans <= command.trans;
        haddr <= command.address;
        hwrite <= command.write;
        hsize <= command.size;
        address_data = command.data;
      end else begin
        address_active = 1'b0;
        hsel <= 1'b0;
        htrans <= IDLE;
        hwrite <= 1'b0;
      end
    end else begin
      wait_states++;
      error_in_last_wait = (hresp === 1'b1);
      if (hresp === 1'b1) error_waits++;
    end
  end

endmodule
