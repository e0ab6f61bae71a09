set_thread_count 8

set platform_dir $::env(PLATFORM_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

read_db $::env(ODB_IN)

# SLOW CORNER
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach ram {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
}
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The lane array's density cap is a partial blockage made in the floorplan. The detailed placer
# takes a partial blockage as a full one, so the cap holds in global placement, and the blockage
# is removed before legalization; its boxes are kept to report the density.
set lane_regions {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend lane_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
  }
}

proc report_lane_density {} {
  foreach region $::lane_regions {
    lassign $region x0 y0 x1 y1 cap
    set cell_area 0.0
    foreach inst [$::block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      set dx [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
      set dy [expr {min([$cell yMax], $y1) - max([$cell yMin], $y0)}]
      if {$dx > 0 && $dy > 0} {
        set cell_area [expr {$cell_area + double($dx) * $dy}]
      }
    }
    puts [format "PLACE lane region %.1f %.1f %.1f %.1f um: cell density %.1f%%, cap %.0f%%" \
      [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] \
      [expr {$y1 / double($::dbu)}] [expr {100.0 * $cell_area / (double($x1 - $x0) * ($y1 - $y0))}] $cap]
  }
}

# Scan stitching runs between the two steps, as a stage of its own, once scan is in the flow.
if {$::env(PLACE_STEP) eq "global"} {

  # GLOBAL PLACEMENT
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
  report_lane_density

} else {

  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }

  # PORT BUFFERS
  # Every input port drives one buffer. buffer_ports leaves out the inputs that case analysis
  # holds and rst_n, which reaches the kept test-mode reset gate, so scan_en, test_mode and
  # rst_n get theirs by hand, kept from removal.
  buffer_ports -inputs
  foreach port_name {scan_en test_mode rst_n} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $port_name \
      -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
  }
  set_dont_touch [get_cells {scan_en_port_buffer* test_mode_port_buffer* rst_n_port_buffer*}]

  # REPAIR
  estimate_parasitics -placement
  repair_design

  # A level may repair setup here as well, so that the placed slack counts the drive strengths
  # and fan-out buffers that synthesis leaves to layout.
  if {$::env(PLACE_REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 0
  }

  # At 2, an input port that the repair left on several gates gets a buffer again, because
  # sign-off fails a port without one. The clock ports are left to the tree.
  if {$::env(PLACE_REPAIR_SETUP) == 2} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"
          || [lsearch -exact {clk hclk} [$bterm getName]] >= 0 || [llength [$net getITerms]] < 2} {
        continue
      }
      set name [string map {[ _ ] _} [$bterm getName]]
      insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
      puts "PLACE input $name buffered again after the repair"
    }
  }

  # DETAILED PLACEMENT
  detailed_placement
  improve_placement
  check_placement
  report_lane_density

  # REPORTS
  estimate_parasitics -placement
  set report [open $reports_dir/2_place_timing.rpt w]
  puts $report "setup at SS (0.63 V, 100 C), ideal clocks, placement parasitics, times in ps"
  close $report
  report_worst_slack -max >> $reports_dir/2_place_timing.rpt
  report_tns >> $reports_dir/2_place_timing.rpt
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -sort_by_slack > $reports_dir/2_place_paths.rpt
  report_design_area
}

# Cells added since the grid was built (repair buffers, the scan enable tree) join the supply nets.
global_connect

write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def

# CONGESTION
# A global route after the checkpoint estimates the overflow; its routes are not kept.
if {$::env(PLACE_STEP) ne "global"} {
  global_route -allow_congestion -verbose -congestion_report_file $reports_dir/2_place_congestion.rpt
}
