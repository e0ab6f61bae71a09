set_thread_count 8

set platform_dir $::env(PLATFORM_DIR)
file mkdir [file dirname $::env(ODB_OUT)]

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set ram_masters {fakeram_256x64 fakeram7_256x256 fakeram7_64x256}
foreach ram $ram_masters {
  read_lef $platform_dir/lef/$ram.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach ram $ram_masters {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
}

# NETLIST
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design monviso

# The test-mode reset gate must stay a gate of its own, so that test_mode held at 0 blocks
# rst_n in the functional mode's timing and crossing analysis.
set test_reset_gates [get_cells -hierarchical *test_reset_gate]
if {[llength $test_reset_gates] != 1} {
  error "expected one test-mode reset gate, found [llength $test_reset_gates]"
}
set_dont_touch $test_reset_gates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# CELL AREA
# Flops are swapped to their scan twins after the floorplan, so the outline is sized for the scan netlist.
set cell_area 0.0
set scan_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
      incr flop_count
    }
  }
  set scan_area [expr {$scan_area + $area}]
}

# MACROS BY QUERY
proc find_macros {master_name path_pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] instances of $master_name at $path_pattern, expected $count"
  }
  return [lsort -dictionary $found]
}

set banks [find_macros fakeram_256x64 *bank* 8]
set line_store_count $::env(LINE_STORES)
set line_stores [find_macros fakeram7_256x256 *line_store* $line_store_count]
set fetch_buffer [find_macros fakeram7_64x256 *fetch_buffer* 1]

set bank_master [$db findMaster fakeram_256x64]
set line_master [$db findMaster fakeram7_256x256]
set fetch_master [$db findMaster fakeram7_64x256]
set bank_w [microns [$bank_master getWidth]]
set bank_h [microns [$bank_master getHeight]]
set line_w [microns [$line_master getWidth]]
set line_h [microns [$line_master getHeight]]
set fetch_w [microns [$fetch_master getWidth]]
set fetch_h [microns [$fetch_master getHeight]]

# FLOORPLAN SETTINGS
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_w [microns [$site getWidth]]
set site_h [microns [$site getHeight]]
set target_utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set die_aspect 1.4
set core_margin 2.16            ;# 8 rows, 40 sites and 45 M4 tracks
set macro_x_grid 0.432          ;# common step of sites and M5 tracks
set macro_y_grid 2.16           ;# common step of rows and M4 tracks
set halo 2.0
set bank_channel 6.0
set line_channel 5.0
set fetch_channel 5.0
set line_column 12.0

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Every macro has its pins on the left edge of its master (M4). A macro keeps the same halo on
# all sides; its pin channel, and the gaps too narrow for a useful row, are placement blockages.
proc plan_macros {core_w core_h} {
  global banks line_stores fetch_buffer core_margin macro_x_grid macro_y_grid halo
  global bank_w bank_h line_w line_h fetch_w fetch_h bank_channel line_channel fetch_channel line_column
  set x0 $core_margin
  set y0 $core_margin
  set x1 [expr {$core_margin + $core_w}]
  set y1 [expr {$core_margin + $core_h}]
  set plan {}
  set blockages {}

  # Window banks: four mirrored pairs along the south edge, pins facing the channel of each pair
  set pair_w [expr {2 * $bank_w + $bank_channel}]
  set x [expr {$x0 + [snap_down [expr {($core_w - 4 * $pair_w) / 2.0}] $macro_x_grid]}]
  set top [expr {$y0 + $bank_h}]
  foreach {left right} $banks {
    set channel_x [expr {$x + $bank_w}]
    set x_right [snap_up [expr {$channel_x + $bank_channel}] $macro_x_grid]
    lappend plan [list $left MY $x $y0]
    lappend plan [list $right R0 $x_right $y0]
    lappend blockages [list $channel_x $y0 $x_right [expr {$top + $halo}]]
    set x [snap_up [expr {$x_right + $bank_w}] $macro_x_grid]
  }

  # Line stores: west and east edges, flush with the north edge, pins facing the centre
  set y [snap_down [expr {$y1 - $line_h}] $macro_y_grid]
  set west_x1 [expr {$x0 + $line_w}]
  set east_x0 [snap_down [expr {$x1 - $line_w}] $macro_x_grid]
  lappend plan [list [lindex $line_stores 0] MY $x0 $y]
  lappend plan [list [lindex $line_stores end] R0 $east_x0 $y]
  lappend blockages [list $west_x1 [expr {$y - $halo}] [expr {$west_x1 + $line_channel}] $y1]
  lappend blockages [list [expr {$east_x0 - $line_channel}] [expr {$y - $halo}] $east_x0 $y1]
  lappend blockages [list $x0 [expr {$y + $line_h}] [expr {$west_x1 + $halo}] $y1]
  lappend blockages [list [expr {$east_x0 - $halo}] [expr {$y + $line_h}] $x1 $y1]

  # Four line stores: a second store on each side, beside the first, with a column of logic
  # between them that the outer store's pins face. Stores 1 and 2 are the inner ones.
  if {[llength $line_stores] == 4} {
    set store_y $y
    set inner_x0 [snap_up [expr {$west_x1 + $line_channel + $line_column + $halo}] $macro_x_grid]
    set west_x1 [expr {$inner_x0 + $line_w}]
    lappend plan [list [lindex $line_stores 1] MY $inner_x0 $y]
    lappend blockages [list $west_x1 [expr {$y - $halo}] [expr {$west_x1 + $line_channel}] $y1]
    lappend blockages [list [expr {$inner_x0 - $halo}] [expr {$y + $line_h}] [expr {$west_x1 + $halo}] $y1]
    set outer_x0 $east_x0
    set east_x0 [snap_down [expr {$outer_x0 - $line_channel - $line_column - $halo - $line_w}] $macro_x_grid]
    lappend plan [list [lindex $line_stores 2] R0 $east_x0 $y]
    lappend blockages [list [expr {$east_x0 - $line_channel}] [expr {$y - $halo}] $east_x0 $y1]
    lappend blockages [list [expr {$east_x0 - $halo}] [expr {$y + $line_h}] [expr {$east_x0 + $line_w + $halo}] $y1]
  }

  # Fetch buffer: north edge east of the west line store, pins facing east; a column of logic
  # stays between them, so the line store's pins face logic over their whole height.
  set x [snap_up [expr {$west_x1 + $line_channel + $line_column + $halo}] $macro_x_grid]
  if {[llength $line_stores] == 4} {
    # Between the store pairs only a narrow strip lies east of its pins, so the buffer sits
    # halfway down the stores: its pin channel then opens to the north too, where the fetch unit
    # takes the read data from the pins above, and to the south towards reconstruction, with
    # logic at both ends before the lane band.
    set y [snap_down [expr {$store_y + ($line_h - $fetch_h) / 2.0}] $macro_y_grid]
    lappend plan [list $fetch_buffer MY $x $y]
    lappend blockages [list [expr {$x + $fetch_w}] [expr {$y - $halo}] [expr {$x + $fetch_w + $fetch_channel}] [expr {$y + $fetch_h + $halo}]]
    return [list $plan $blockages]
  }
  set y [snap_down [expr {$y1 - $fetch_h}] $macro_y_grid]
  lappend plan [list $fetch_buffer MY $x $y]
  lappend blockages [list [expr {$x + $fetch_w}] [expr {$y - $halo}] [expr {$x + $fetch_w + $fetch_channel}] $y1]
  lappend blockages [list [expr {$x - $halo}] [expr {$y + $fetch_h}] [expr {$x + $fetch_w + $halo}] $y1]

  return [list $plan $blockages]
}

# Keep-out rectangles of a plan: each macro grown by its halo, and the channel blockages
proc keepouts {plan blockages} {
  global halo
  set rects $blockages
  foreach entry $plan {
    lassign $entry name orient x y
    set master [[$::block findInst $name] getMaster]
    set w [microns [$master getWidth]]
    set h [microns [$master getHeight]]
    lappend rects [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $w + $halo}] [expr {$y + $h + $halo}]]
  }
  return $rects
}

# Area of the union of rectangles, clipped to a box
proc union_area {rects clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach r $rects {
    lassign $r rx0 ry0 rx1 ry1
    set rx0 [expr {max($rx0, $cx0)}]
    set ry0 [expr {max($ry0, $cy0)}]
    set rx1 [expr {min($rx1, $cx1)}]
    set ry1 [expr {min($ry1, $cy1)}]
    if {$rx1 <= $rx0 || $ry1 <= $ry0} {
      continue
    }
    lappend clipped [list $rx0 $ry0 $rx1 $ry1]
    lappend xs $rx0 $rx1
    lappend ys $ry0 $ry1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    set xm [expr {($xa + $xb) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      set ym [expr {($ya + $yb) / 2.0}]
      foreach r $clipped {
        lassign $r rx0 ry0 rx1 ry1
        if {$xm > $rx0 && $xm < $rx1 && $ym > $ry0 && $ym < $ry1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# OUTLINE
# Solve for the core that holds the scan netlist at the target utilization over the placeable area
# (core less macros, halos and pin channels), with the die at the set aspect ratio.
set keepout_area [expr {2.0 * ($bank_w * $bank_h * 8 + $line_w * $line_h * $line_store_count + $fetch_w * $fetch_h)}]
for {set iteration 0} {$iteration < 6} {incr iteration} {
  set core_area_needed [expr {$scan_area / $target_utilization + $keepout_area}]
  set linear [expr {2.0 * $core_margin * ($die_aspect - 1.0)}]
  set core_h [expr {(-$linear + sqrt($linear ** 2 + 4.0 * $die_aspect * $core_area_needed)) / (2.0 * $die_aspect)}]
  set core_w [expr {$die_aspect * ($core_h + 2.0 * $core_margin) - 2.0 * $core_margin}]
  set core_w [snap_up $core_w $site_w]
  set core_h [snap_up $core_h $site_h]
  lassign [plan_macros $core_w $core_h] plan blockages
  set core_box [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
  set keepout_area [union_area [keepouts $plan $blockages] $core_box]
}

# FROZEN OUTLINE
# The outline was fixed at RTL freeze. The solve above still runs, so the log shows the
# utilization that the frozen core gives this netlist.
if {[info exists ::env(CORE_WIDTH_UM)] && [info exists ::env(CORE_HEIGHT_UM)] && $::env(CORE_WIDTH_UM) ne ""} {
  puts [format "FLOORPLAN solved core %.3f x %.3f um, frozen core %.3f x %.3f um" \
    $core_w $core_h $::env(CORE_WIDTH_UM) $::env(CORE_HEIGHT_UM)]
  set core_w $::env(CORE_WIDTH_UM)
  set core_h $::env(CORE_HEIGHT_UM)
  lassign [plan_macros $core_w $core_h] plan blockages
  set core_box [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
  set keepout_area [union_area [keepouts $plan $blockages] $core_box]
}
set die_w [expr {$core_w + 2.0 * $core_margin}]
set die_h [expr {$core_h + 2.0 * $core_margin}]
set placeable_area [expr {$core_w * $core_h - $keepout_area}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
foreach entry $plan {
  lassign $entry name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
foreach rect $blockages {
  create_blockage -region $rect
}

# LANE ARRAY
# The lanes draw the peak current under the tracks that the grid needs, so their region gets a
# denser grid and a density cap: a partial blockage of 80%, with which the global placer fills
# the region to at most 80% of the density that it allows elsewhere. The region is the centre
# between the line stores' pin channels, above the band for the slot registers and below the
# band for the stream logic.
set lane_density_cap 80
set slot_band 12.0
set north_band 12.0
set west_line [$block findInst [lindex $line_stores [expr {$line_store_count / 2 - 1}]]]
set east_line [$block findInst [lindex $line_stores [expr {$line_store_count / 2}]]]
set fetch_inst [$block findInst $fetch_buffer]
set lane_x0 [expr {[microns [[$west_line getBBox] xMax]] + $line_channel + $halo}]
set lane_x1 [expr {[microns [[$east_line getBBox] xMin]] - $line_channel - $halo}]
set lane_y0 [expr {$core_margin + $bank_h + $slot_band}]
set lane_y1 [expr {$core_margin + $core_h - $north_band}]
set fetch_x1 [expr {[microns [[$fetch_inst getBBox] xMax]] + $fetch_channel + $halo}]
set fetch_y0 [expr {[microns [[$fetch_inst getBBox] yMin]] - $halo}]
if {$line_store_count == 4} {
  # The lanes spread over the whole band below the store pairs, so the cap covers that band and
  # the centre column around the fetch buffer. The four stores' read data meet in the line-store
  # select in the centre below the stores, where global routing found M2 one track short at 80%,
  # so the centre column below the fetch buffer takes a cap of 70%.
  set select_density_cap 70
  set store_y0 [expr {[microns [[$west_line getBBox] yMin]] - $halo}]
  set fetch_y1 [expr {[microns [[$fetch_inst getBBox] yMax]] + $halo}]
  create_blockage -region [list $core_margin $lane_y0 $lane_x0 $store_y0] -max_density $lane_density_cap
  create_blockage -region [list $lane_x0 $lane_y0 $lane_x1 $fetch_y0] -max_density $select_density_cap
  create_blockage -region [list $lane_x1 $lane_y0 [expr {$core_margin + $core_w}] $store_y0] -max_density $lane_density_cap
  create_blockage -region [list $fetch_x1 $fetch_y0 $lane_x1 $fetch_y1] -max_density $lane_density_cap
  create_blockage -region [list $lane_x0 $fetch_y1 $lane_x1 $lane_y1] -max_density $lane_density_cap
} else {
  create_blockage -region [list $lane_x0 $lane_y0 $lane_x1 $fetch_y0] -max_density $lane_density_cap
  create_blockage -region [list $fetch_x1 $fetch_y0 $lane_x1 $lane_y1] -max_density $lane_density_cap
}

# ROWS AND TAPS
# Rows are cut at the halos and at the channel blockages, and pieces too short for a tap are
# dropped, so no tap lies in a channel and no cell beyond the 30 um reach of a tap.
set row_min_width 8.0
cut_rows -row_min_width $row_min_width
foreach rect $blockages {
  lassign $rect bx0 by0 bx1 by1
  set bx0 [dbu $bx0]
  set by0 [dbu $by0]
  set bx1 [dbu $bx1]
  set by1 [dbu $by1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} {
      continue
    }
    set row_site [$row getSite]
    set step [$row_site getWidth]
    set origin [$box xMin]
    set pieces {}
    if {[$box xMin] < $bx0} {
      lappend pieces [list $origin [expr {$origin + ($bx0 - $origin) / $step * $step}]]
    }
    if {[$box xMax] > $bx1} {
      lappend pieces [list [expr {$origin + ($bx1 - $origin + $step - 1) / $step * $step}] [$box xMax]]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    foreach piece $pieces {
      lassign $piece x0 x1
      set sites [expr {($x1 - $x0) / $step}]
      if {$sites * $step >= [dbu $row_min_width]} {
        odb::dbRow_create $block ${name}_$x0 $row_site $x0 $y $orient HORIZONTAL $sites $step
      }
    }
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -row_min_width $row_min_width

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# FIGURES
set macro_area 0.0
foreach entry $plan {
  set master [[$block findInst [lindex $entry 0]] getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "FLOORPLAN cells %d, flops %d to scan" $cell_count $flop_count]
puts [format "FLOORPLAN cell area %.1f um2, scan netlist %.1f um2" $cell_area $scan_area]
puts [format "FLOORPLAN die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um" \
  $die_w $die_h [expr {$die_w / $die_h}] $core_w $core_h]
puts [format "FLOORPLAN core %.1f um2, macros %.1f um2, keep-outs with macros %.1f um2, placeable %.1f um2" \
  [expr {$core_w * $core_h}] $macro_area $keepout_area $placeable_area]
puts [format "FLOORPLAN starting utilization %.1f%% of the placeable area (target %.1f%%)" \
  [expr {100.0 * $scan_area / $placeable_area}] [expr {100.0 * $target_utilization}]]
puts [format "FLOORPLAN lane region %.1f %.1f %.1f %.1f um, density cap %d%%" \
  $lane_x0 $lane_y0 $lane_x1 $lane_y1 $lane_density_cap]

write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def
