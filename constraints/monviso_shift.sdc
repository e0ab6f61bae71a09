# CLOCKS
# Both clocks come from the tester at the shift rate and in phase, so paths between them are
# timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Scan shift is on, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so rst_n drives the engine reset directly and the tester controls it.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
# The driving cell names a kit cell, so it is left out of the timing views written for integration.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan ports and the resets, driven by the tester
set tester_inputs [get_ports {scan_in rst_n}]
set_input_delay {*}$engine -max 2500 $tester_inputs
set_input_delay {*}$engine -min 0 $tester_inputs
set_output_delay {*}$engine -max 2500 [get_ports scan_out]
set_output_delay {*}$engine -min 0 [get_ports scan_out]
set_input_delay {*}$fabric -max 2500 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# AXI4 read and AXI4-Stream, at their functional budgets
set axi_inputs [get_ports -filter "direction == input" m_axi*]
set_input_delay {*}$engine -max 360 $axi_inputs
set_input_delay {*}$engine -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$engine -max 360 $axi_outputs
set_output_delay {*}$engine -min 0 $axi_outputs
set stream_outputs [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$engine -max 410 $stream_outputs
set_output_delay {*}$engine -min 0 $stream_outputs

# AHB-Lite and the interrupt, at their functional budgets
set ahb_inputs [get_ports -filter "direction == input" s_ahb_*]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [concat [get_ports -filter "direction == output" s_ahb_*] [get_ports irq]]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
