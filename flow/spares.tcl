# SPARE CELLS
# Islands of tied-off gates and one scan flop each, on a grid over the standard-cell area. A later
# metal-only ECO cuts a gate's inputs from its island's tie cell and wires them to the nets it
# needs; the cells, their sites and the layers below the new wires stay as they are. The flop
# joins a scan chain in the stitch that follows, so a flop that an ECO takes into use is already
# scanned. The gates are dont_touch, so that repair neither sizes nor removes them. The flop is
# left free, because the tree builder stops on a dont_touch sink.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

set spare_columns 17
set spare_rows 12
set spare_halo [expr {round(6.0 * $spare_dbu)}]
set spare_gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx2 AND2x2 OR2x2 AOI22x1 OAI22x1 AO21x1}
# Islands in the lane array are smaller and on every other point, because its routing is the
# tightest of the block: full islands there made hot spots in global routing.
set spare_lane_gates {NAND2x1 NOR2x1 INVx2 AOI22x1}
set spare_flop SDFHx1

proc spare_master {name} {
  set master [$::spare_db findMaster ${name}_ASAP7_75t_R]
  if {$master == "NULL"} {
    error "spares: no cell ${name}_ASAP7_75t_R"
  }
  return $master
}

# Macros with a halo, and the lane array's region of capped density
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_keepouts [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
      [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
  }
}
set spare_lane_boxes {}
foreach blockage [$spare_block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend spare_lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# GRID
# Points at the centres of an even grid over the core. Those on a macro or its halo are
# skipped, and in the lane array every other point takes a small island.
set core [$spare_block getCoreArea]
set clock_net [[$spare_block findBTerm clk] getNet]
set scan_enable_net [[$spare_block findBTerm scan_en] getNet]
set islands 0
set cells 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(([$core dx]) * ($column + 0.5) / $spare_columns)}]
    set y [expr {[$core yMin] + round(([$core dy]) * ($row + 0.5) / $spare_rows)}]
    if {[spare_inside $spare_keepouts $x $y]} {
      continue
    }
    set gates $spare_gates
    if {[spare_inside $spare_lane_boxes $x $y]} {
      if {($row + $column) % 2} {
        continue
      }
      set gates $spare_lane_gates
    }

    # ISLAND
    set prefix spare_${islands}
    set tie [odb::dbInst_create $spare_block [spare_master TIELOx1] ${prefix}_tie]
    set tie_net [odb::dbNet_create $spare_block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set index 0
    foreach gate $gates {
      lappend members [odb::dbInst_create $spare_block [spare_master $gate] ${prefix}_gate${index}]
      incr index
    }
    set flop [odb::dbInst_create $spare_block [spare_master $spare_flop] ${prefix}_flop]
    lappend members $flop
    foreach inst [lrange $members 1 end-1] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }

    # The flop is wired as the scan swap leaves every flop, with SI open for the stitch.
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable_net
    [$flop findITerm CLK] connect $clock_net

    # Stacked on the grid point; detailed placement spreads them into the nearest free sites.
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$inst ne $flop} {
        $inst setDoNotTouch 1
      }
    }
    incr islands
    incr cells [llength $members]
  }
}
puts "SPARES $islands islands, $cells cells"

global_connect
