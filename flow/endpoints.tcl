set_thread_count 8

set platform_dir $::env(PLATFORM_DIR)
read_db $::env(ODB_IN)

source [file dirname [info script]]/corners.tcl

# Port budgets count from the registers' mean clock arrival once the tree exists.
set tree_built [expr {[llength [get_nets -quiet clknet*]] > 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# WORST ENDPOINTS
# One path to each endpoint, the worst first, as start and end pins with their slack
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
set paths [find_timing_paths -path_delay max -group_path_count $::env(ENDPOINT_COUNT) -endpoint_path_count 1 -sort_by_slack]
set report [open $::env(ENDPOINT_REPORT) w]
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  puts $report [format "%.1f %s %s" [expr {[$path slack] * 1e12}] $start $end]
}
close $report
