source flow/eco_route.tcl

# PARASITICS
# Sign-off's extracted files, one a corner, where they are given (ECO_SPEF_SLOW, ECO_SPEF_FAST);
# else the routed database is extracted here.
proc read_extraction {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  read_extraction $reports_dir/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_limits_before.rpt

record_start_state

# REPAIR
# Sizing and buffering only: no pin swaps, rebuilt logic, removed buffers or moved cells, and the
# clock tree stays as it is.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_cell_moves -skip_last_gasp
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are LOCKED while the legalizer runs, so only new and resized cells move; they
# are set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
      && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [instance_state $inst]} {
    incr changed_cells
  }
}

# ROUTE
set touched [clear_touched_nets]
puts "ECO $changed_cells new, resized or moved cells, [llength $touched] nets routed again"
route_and_fill eco

# The DEF is written first, because extraction drops the router's patches from the database.
read_extraction $reports_dir/eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_limits_after.rpt
