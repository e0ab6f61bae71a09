set_thread_count 4

read_db $::env(ODB_IN)

# LIBRARIES AND CONSTRAINTS
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# PARASITICS OF THE SIGN-OFF RUN
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# PATHS THROUGH THE PATCH CELLS
set source [open $::env(NEW_CELLS) r]
set names [split [string trim [read $source]] \n]
close $source
set pins [get_pins -of_objects [get_cells $names]]
puts "PATCH paths through [llength $names] patch cells"
foreach {corner delay} {slow max fast max slow min fast min} {
  set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay path through the patch cells at the $corner corner"
  }
  set worst [lindex $paths 0]
  puts [format "PATCH worst %s slack through the patch cells, %s corner: %.1f ps to %s" \
    [dict get {max setup min hold} $delay] $corner [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
  report_checks -through $pins -path_delay $delay -corner $corner -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/$::env(ECO_NAME)_paths_${corner}_$delay.rpt
}

# PATHS THROUGH THE REROUTED NETS
# Every load of a net that was routed again sees new wire, not only the patch's own path
if {[info exists ::env(REROUTED_NETS)]} {
  set source [open $::env(REROUTED_NETS) r]
  set net_names [split [string trim [read $source]] \n]
  close $source
  set nets [get_nets $net_names]
  if {[llength $nets] != [llength $net_names]} {
    error "[llength $net_names] rerouted nets listed, [llength $nets] found"
  }
  set net_pins [get_pins -of_objects $nets]
  puts "PATCH paths through [llength $nets] rerouted nets"
  foreach {corner delay} {slow max fast max slow min fast min} {
    set paths [find_timing_paths -through $net_pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no $delay path through the rerouted nets at the $corner corner"
    }
    set worst [lindex $paths 0]
    puts [format "PATCH worst %s slack through the rerouted nets, %s corner: %.1f ps to %s" \
      [dict get {max setup min hold} $delay] $corner [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
  }
}
