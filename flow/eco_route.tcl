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

# START STATE
# Each instance's master, place and orientation, and each net's pins, so that only what the stage
# changes is placed and routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc instance_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc record_start_state {} {
  set ::start_cells {}
  foreach inst [$::block getInsts] {
    dict set ::start_cells [$inst getName] [instance_state $inst]
  }
  set ::start_nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::start_nets [$net getName] [net_pins $net]
    }
  }
}

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved, loses its wires and is routed again. Returns the
# names of those nets.
proc clear_touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $::start_cells $inst_name]
            || [dict get $::start_cells $inst_name] ne [instance_state [$iterm getInst]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  return $touched
}

# ROUTE, FILL AND WRITE
# The stage's name heads its report files and log lines. The checkpoint is written before the
# router's violations stop the stage, so that they can be looked at.
proc route_and_fill {stage} {
  set reports_dir $::reports_dir
  global_route -end_incremental

  detailed_route -output_drc $reports_dir/${stage}_route_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $reports_dir/${stage}_antenna.rpt]
  if {$antennas > 0} {
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $reports_dir/${stage}_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set check_report $reports_dir/${stage}_route_drc_check.rpt
  file delete $check_report
  detailed_route -check_only -output_drc $check_report
  set violations 0
  if {[file exists $check_report]} {
    set report [open $check_report r]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
  }
  puts "[string toupper $stage] detailed route violations $violations"

  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement

  write_db $::env(ODB_OUT)
  write_def [file rootname $::env(ODB_OUT)].def
  if {$violations > 0} {
    error "the ECO leaves $violations router violations, see $check_report"
  }
}
