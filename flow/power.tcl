set_thread_count 8

set platform_dir $::env(PLATFORM_DIR)

read_db $::env(ODB_IN)
set block [ord::get_db_block]

# The tree's checkpoint as a DEF too, so that the power script can judge the stage against it
write_def [file rootname $::env(ODB_IN)].def

# LIBRARIES
source flow/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M5-M6
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
set start_area [rsz::design_area]
set start_time [clock seconds]

# DOWNSIZING
# Cells off the critical paths are made smaller, or moved to a higher threshold voltage, with
# the slack they have. The margin is slack kept back for the routed wires, which read worse than
# these placement estimates. The clock tree buffers stay as built, and the spare cells are
# dont_touch already.
set_dont_touch [get_cells -quiet {clkbuf_* sram_clock_buffer_*}]
repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(POWER_SETUP_MARGIN_PS)
unset_dont_touch [get_cells -quiet {clkbuf_* sram_clock_buffer_*}]

detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "POWER cell area %.1f um2 before, %.1f um2 after, %d s" \
  [expr {$start_area * 1e12}] [expr {[rsz::design_area] * 1e12}] [expr {[clock seconds] - $start_time}]]

write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def
