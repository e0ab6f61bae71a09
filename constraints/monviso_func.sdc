# LEVEL
# The engine period and the engine-side port budgets come from the level's settings, which
# the flow and the sign-off configuration both pass in.
set engine_period $::env(CLK_PERIOD_PS)
set axi_budget $::env(AXI_DELAY_PS)
set stream_budget $::env(STREAM_DELAY_PS)

# CLOCKS
create_clock -name clk -period $engine_period [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their derates are doubled.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# TEST CONTROLS
# Scan shift is off in functional operation, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the engine reset comes from the reset synchronizer and not from rst_n directly.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
# The driving cell names a kit cell, so it is left out of the timing views written for integration.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# AXI4 read
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$engine -max $axi_budget $axi_inputs
set_input_delay {*}$engine -min 0 $axi_inputs
set_output_delay {*}$engine -max $axi_budget $axi_outputs
set_output_delay {*}$engine -min 0 $axi_outputs

# AXI4-Stream
set stream_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$engine -max $axi_budget [get_ports m_axis_tready]
set_input_delay {*}$engine -min 0 [get_ports m_axis_tready]
set_output_delay {*}$engine -max $stream_budget $stream_outputs
set_output_delay {*}$engine -min 0 $stream_outputs

# AHB-Lite, its reset and the interrupt
set ahb_inputs [concat [get_ports -filter "direction == input" s_ahb_*] [get_ports hresetn]]
set ahb_outputs [concat [get_ports -filter "direction == output" s_ahb_*] [get_ports irq]]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# The chains are idle in functional operation. The AXI budget keeps the ports timed without an exception.
# Chain 15 holds the hclk registers, so its ports count from hclk.
set engine_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set engine_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$engine -max $axi_budget $engine_scan_in
set_input_delay {*}$engine -min 0 $engine_scan_in
set_output_delay {*}$engine -max $axi_budget $engine_scan_out
set_output_delay {*}$engine -min 0 $engine_scan_out
set_input_delay {*}$fabric -max $axi_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $axi_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# ENGINE RESET
# rst_n asserts asynchronously and its release is synchronized by the two-flop reset
# synchronizer, so it has no fixed relation to clk. The bound of one engine period keeps the
# release at both synchronizer flops within one cycle. Hold needs a launching clock, which
# this input does not have.
set_max_delay -ignore_clock_latency $engine_period -from [get_ports rst_n]
# No hold or removal check on the asynchronous engine reset
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them ends in a two-flop synchronizer of a
# four-phase handshake level, or in a shadow register that loads configuration held static
# for several cycles under a synchronized enable. The bound of one engine period keeps the
# bits of a word within one capture cycle; hold is not defined between unrelated clocks.
set_max_delay -ignore_clock_latency $engine_period -from [get_clocks clk] -to [get_clocks hclk]
# No hold check between unrelated clocks, engine to AHB side
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Bound of one engine period, AHB side into the engine
set_max_delay -ignore_clock_latency $engine_period -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between unrelated clocks, AHB side into the engine
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
