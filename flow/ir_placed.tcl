set_thread_count 8

set platform_dir $::env(PLATFORM_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

read_db $::env(ODB_IN)

# TYPICAL CORNER
# Sign-off judges the drop at the typical corner (TT, 0.7 V), so the cells' power is taken there.
set supply 0.7
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach ram {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
}
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# POWER
# Until the workload's activity exists, every net toggles 0.2 times a clock cycle, a high
# activity for a datapath. Macros take their full-rate figures.
set_power_activity -global -activity 0.2
set block [ord::get_db_block]
set macro_power_mw $::env(MACRO_POWER_MW)
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $macro_power_mw [$master getName]]} {
    error "no full-rate power for macro [$master getName] in the level's limits"
  }
  set power [expr {[dict get $macro_power_mw [$master getName]] / 1000.0}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_total [expr {$macro_total + $power}]
}
report_power > $reports_dir/ir_placed_power.rpt

# CLOCK GATES
# Before the tree, a clock gate drives the clock pins of its registers alone, and the power of
# that net lands on the gate. The tree will spread it over those registers, so the gate's
# switching power is shared out among them here. A gate in front of a macro keeps its power.
set scene [sta::cmd_scene]
set spread 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$sinks eq ""} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$internal + $leakage}]
  set share [expr {$switching / [llength $sinks]}]
  foreach sink $sinks {
    set total [lindex [sta::instance_power [sta::find_instance [$sink getName]] $scene] 3]
    set_pdnsim_inst_power -inst [$sink getName] -power [expr {$total + $share}]
  }
  set spread [expr {$spread + $switching}]
}

# SOURCES
# Each bump feeds its net at points along the net's M9 straps under the pad, every micron.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources [open $reports_dir/ir_placed_$net_name.vsrc w]
  set bumps [open $::env(BUMPS_FILE) r]
  gets $bumps
  while {[gets $bumps line] >= 0} {
    lassign [split $line ,] bump_net x y size
    if {$bump_net ne $net_name} {
      continue
    }
    set half [expr {$size / 2.0}]
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      set strap_x [expr {($x0 + $x1) / 2.0 / $dbu}]
      if {abs($strap_x - $x) > $half} {
        continue
      }
      for {set point [expr {$y - $half + 0.5}]} {$point < $y + $half} {set point [expr {$point + 1.0}]} {
        if {$point * $dbu > $y0 && $point * $dbu < $y1} {
          puts $sources [format "%.3f,%.3f,%.3f,%.3f" $strap_x $point [expr {($x1 - $x0) / double($dbu)}] $voltage]
        }
      }
    }
  }
  close $bumps
  close $sources
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $reports_dir/ir_placed_$net_name.vsrc \
    -voltage_file $reports_dir/ir_placed_$net_name.voltage.csv
}

# WORST DROP
# The drop is linear in the current, so 1.25 times the power gives 1.25 times the drop.
set report [open $reports_dir/ir_placed.rpt w]
puts $report "Static IR drop on the placed design, an estimate: TT corner, supply $supply V,"
puts $report "cells at an activity of 0.2 on every net, macros at their full-rate figures\
  ([format %.1f [expr {$macro_total * 1000}]] mW), [format %.2f [expr {$spread * 1000}]] mW of clock gate\
  output power spread over the registers behind the gates."
foreach net_name {VDD VSS} {
  set worst 0.0
  set csv [open $reports_dir/ir_placed_$net_name.voltage.csv r]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $csv
  set line [format "IR %s worst drop %.2f mV, %.2f%% of %.2f V, %.2f%% at 1.25 times the power" $net_name \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply [expr {125 * $worst / $supply}]]
  puts $report $line
  puts $line
}
close $report
