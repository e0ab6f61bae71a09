`timescale 1ns / 1ps
module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import monviso_reference_pkg::*;

  localparam int BLOCKS = 131072;         // 1 MB window
  localparam int MAX_OUTSTANDING = 8;
  localparam int QUEUE_DEPTH = 16;

  // STORAGE
  logic [63:0] blocks [BLOCKS];
  logic [39:0] window_base = '0;

  // SETTINGS
  int latency_min = 2;                   // AR handshake to first R beat, in cycles
  int latency_max = 2;
  int long_latency_percent = 0;          // bursts that take long_latency instead
  int long_latency = 400;
  int arready_low_percent = 0;
  int rvalid_gap_percent = 0;
  int error_per_thousand = 0;            // beats answered SLVERR or DECERR
  int burst_interval = 0;                // minimum cycles between first beats of bursts
  logic [63:0] random_state = 64'h1;
  logic [39:0] slow_address [$];         // bursts held back by slow_cycles once
  int slow_cycles [$];

  // FRAME EXPECTATIONS
  logic [39:0] frame_low = '0;
  logic [39:0] frame_high = '0;
  logic [11:0] expected_attributes = 12'h003;
  bit burst_seen [int];
  int burst_count = 0;
  int failures = 0;
  int injected_errors = 0;
  int outstanding = 0;
  int max_outstanding = 0;
  int slow_bursts_applied = 0;

  // R CHANNEL STATE
  logic [39:0] queue_address [$];
  longint queue_ready_cycle [$];
  longint cycle = 0;
  longint last_first_beat = -1000;
  int beat = 0;
  logic address_pending = 1'b0;
  logic [39:0] pending_address;

  function automatic int draw_percent();
    random_state = random_advance(random_state);
    return int'(random_value(random_state) % 64'd100);
  endfunction

  function automatic int draw_range(int low, int high);
    random_state = random_advance(random_state);
    if (high <= low) return low;
    return low + int'(random_value(random_state) % 64'(high - low + 1));
  endfunction

  function automatic void report(string message);
    failures++;
    $display("ERROR axi_memory at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void begin_frame(logic [39:0] low, logic [39:0] high, logic [11:0] attributes);
    frame_low = low;
    frame_high = high;
    expected_attributes = attributes;
    burst_seen.delete();
    burst_count = 0;
  endfunction

  function automatic void clear_settings();
    latency_min = 2;
    latency_max = 2;
    long_latency_percent = 0;
    arready_low_percent = 0;
    rvalid_gap_percent = 0;
    error_per_thousand = 0;
    burst_interval = 0;
    slow_address.delete();
    slow_cycles.delete();
  endfunction

  function automatic logic [63:0] block_at(logic [39:0] address);
    longint index;
    index = longint'(address - window_base) / 8;
    if (address < window_base || index >= BLOCKS) return '0;
    return blocks[index];
  endfunction

  // AR CHECKS
  function automatic void accept_burst(logic [39:0] address);
    int latency;
    int index;

    if (arid !== 4'd0) report($sformatf("ARID %h, expected 0", arid));
    if (arlen !== 8'd7) report($sformatf("ARLEN %0d, expected 7", arlen));
    if (arsize !== 3'd4) report($sformatf("ARSIZE %0d, expected 4", arsize));
    if (arburst !== 2'd1) report($sformatf("ARBURST %0d, expected INCR", arburst));
    if (arlock !== 1'b0) report("ARLOCK set");
    if ({arqos, 1'b0, arprot, arcache} !== {expected_attributes[11:8], 1'b0, expected_attributes[6:0]}) begin
      report($sformatf("ARCACHE %h ARPROT %h ARQOS %h, expected %h %h %h", arcache, arprot, arqos,
                       expected_attributes[3:0], expected_attributes[6:4], expected_attributes[11:8]));
    end
    if (address[6:0] != 7'd0) report($sformatf("ARADDR %h not 128-byte aligned", address));
    if (address < frame_low || address >= frame_high) begin
      report($sformatf("ARADDR %h outside the frame %h..%h", address, frame_low, frame_high));
    end else begin
      index = int'((address - frame_low) >> 7);
      if (burst_seen.exists(index)) report($sformatf("block row at ARADDR %h read twice", address));
      burst_seen[index] = 1'b1;
    end
    burst_count++;

    outstanding++;
    if (outstanding > max_outstanding) max_outstanding = outstanding;
    if (outstanding > MAX_OUTSTANDING) report($sformatf("%0d bursts outstanding", outstanding));

    latency = draw_range(latency_min, latency_max);
    if (long_latency_percent > 0 && draw_percent() < long_latency_percent) latency = long_latency;
    for (int i = 0; i < slow_address.size(); i++) begin
      if (slow_address[i] == address) begin
        latency = latency + slow_cycles[i];
        slow_address.delete(i);
        slow_cycles.delete(i);
        slow_bursts_applied++;
        break;
      end
    end
    queue_address.push_back(address);
    queue_ready_cycle.push_back(cycle + longint'(latency));
  endfunction

  // CHANNELS
  // The memory is reset with the engine, as the network interface is, so outstanding reads are dropped.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rid <= '0;
      rresp <= '0;
      rdata <= '0;
      queue_address.delete();
      queue_ready_cycle.delete();
      beat = 0;
      outstanding = 0;
      address_pending = 1'b0;
    end else begin
      cycle++;

      // ARVALID must hold with a stable address until accepted
      if (address_pending && (arvalid !== 1'b1 || araddr !== pending_address)) begin
        report($sformatf("ARVALID or ARADDR changed before ARREADY (address %h)", pending_address));
      end
      address_pending = (arvalid === 1'b1) && !arready;
      pending_address = araddr;

      if (arvalid === 1'b1 && arready) accept_burst(araddr);

      // R handshake
      if (rvalid && rready === 1'b1) begin
        if (rlast) begin
          void'(queue_address.pop_front());
          void'(queue_ready_cycle.pop_front());
          outstanding--;
          beat = 0;
        end else begin
          beat++;
        end
      end

      // next R beat
      if (!rvalid || rready === 1'b1) begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
        if (queue_address.size() > 0 && queue_ready_cycle[0] <= cycle
            && (beat > 0 || cycle >= last_first_beat + longint'(burst_interval))) begin
          if (rvalid_gap_percent == 0 || draw_percent() >= rvalid_gap_percent) begin
            rvalid <= 1'b1;
            rid <= 4'd0;
            rlast <= (beat == 7);
            rdata <= {block_at(queue_address[0] + 40'(16 * beat + 8)), block_at(queue_address[0] + 40'(16 * beat))};
            rresp <= 2'b00;
            if (error_per_thousand > 0 && draw_range(0, 999) < error_per_thousand) begin
              rresp <= injected_errors[0] ? 2'b11 : 2'b10;
              injected_errors++;
            end
            if (beat == 0) last_first_beat = cycle;
          end
        end
      end

      arready <= (queue_address.size() < QUEUE_DEPTH - 1)
                 && (arready_low_percent == 0 || draw_percent() >= arready_low_percent);
    end
  end

endmodule
