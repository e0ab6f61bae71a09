set_thread_count 8

set platform_dir $::env(PLATFORM_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

read_db $::env(ODB_IN)
set block [ord::get_db_block]

# LIBRARIES
source flow/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# ROUTING LAYERS
# M1 holds the rails and the cells' pins and M8 and M9 the power straps, so signals route on
# M2 to M7 and clock trunks on M5 and M6.
set_routing_layers -signal M2-M7 -clock M5-M6

# Pin access to the cells takes much of M2 and M3, and M2 also carries the rails, so those two
# keep the largest reserve for the detailed router. M4 keeps a small one, because it carries
# every SRAM pin out of the narrow pin channels.
# M5 to M7 lose capacity to the grid's straps already, which global routing counts itself.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10

# GLOBAL ROUTE
set start_time [clock seconds]
file delete $reports_dir/congestion.rpt
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $reports_dir/congestion.rpt \
  -allow_congestion \
  -verbose

# The congestion report lists each gcell whose use passes its adjusted capacity, and is written
# only if there is one. An entry stops the flow before the detailed router spends its time on a
# route that can't close, unless the level lets a few through (ROUTE_OVERFLOW_LIMIT), whose
# wires the detailed router and its check then judge.
proc count_markers {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set report [open $file_name r]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}
set overflow [count_markers $reports_dir/congestion.rpt]
puts "ROUTE global route overflow markers $overflow"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "global route ends with $overflow congested places, see $reports_dir/congestion.rpt"
}

# TIMING ON GLOBAL ROUTES
# Hold is padded to a margin that covers the difference between global routes and extracted
# wires. The tree step repaired only its misses.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set repair_count [llength [$block getInsts]]
global_route -start_incremental

# Case analysis holds scan_en and test_mode, so the nets behind them carry no slew in this timing.
# They are freed while the design is repaired, because sign-off judges their slew at SS.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
# HB delay cells for hold, as in the tree step
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "ROUTE repair on global routes added [expr {[llength [$block getInsts]] - $repair_count}] cells"
report_worst_slack -max
report_worst_slack -min
set global_time [clock seconds]

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this finds nothing on ASAP7.
set antennas [check_antennas -report_file $reports_dir/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 20
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# DETAILED ROUTE
detailed_route \
  -output_drc $reports_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set route_time [clock seconds]

file delete $reports_dir/route_drc_check.rpt
detailed_route -check_only -output_drc $reports_dir/route_drc_check.rpt
set violations [count_markers $reports_dir/route_drc_check.rpt]
puts "ROUTE detailed route violations $violations"
set antennas [check_antennas -report_file $reports_dir/antenna.rpt]
puts "ROUTE antenna violations $antennas"
write_db $::env(ROUTE_ODB)
if {$violations > 0 || $antennas > 0} {
  error "the routed design has $violations router violations and $antennas antenna violations, see $reports_dir"
}

# FILL
# Every gap of every row gets a filler cell, so each n-well reaches a tap. Decaps stay out after
# routing, because their M1 can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

puts [format "ROUTE time: global route and repair %d s, detailed route %d s" \
  [expr {$global_time - $start_time}] [expr {$route_time - $global_time}]]

write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def

# TIMING ON EXTRACTED WIRES
# After the DEF, because extraction drops the router's patches from the database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports_dir/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_limits.rpt
