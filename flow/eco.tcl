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
set_routing_layers -signal M2-M7 -clock M5-M6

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

# NETLIST BEFORE THE EDITS
# Each instance's master and place, and each net's pins, so that only what the repair changes
# moves and is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wired [$net getName] [net_pins $net]
  }
}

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
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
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
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved, loses its wires and is routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]}]
  if {!$moved} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $placed $inst_name]
          || [dict get $placed $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set moved 1
        break
      }
    }
  }
  if {$moved} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO $changed_cells new, resized or moved cells, $touched nets routed again"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $reports_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports_dir/eco_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $reports_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
file delete $reports_dir/eco_route_drc_check.rpt
detailed_route -check_only -output_drc $reports_dir/eco_route_drc_check.rpt
set violations 0
if {[file exists $reports_dir/eco_route_drc_check.rpt]} {
  set report [open $reports_dir/eco_route_drc_check.rpt r]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}
puts "ECO detailed route violations $violations"

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def
if {$violations > 0} {
  error "the ECO leaves $violations router violations, see $reports_dir/eco_route_drc_check.rpt"
}

# The DEF is written first, because extraction drops the router's patches from the database.
read_extraction $reports_dir/eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_limits_after.rpt
