set_thread_count 8

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die_w [microns [$die dx]]
set die_h [microns [$die dy]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

# BUMPS
# Bumps on a 50 um pitch, centred on the die, VDD and VSS alternating in both directions.
set bump_pitch 50.0
set pad_size 16.0
set columns [expr {int(floor($die_w / $bump_pitch))}]
set rows [expr {int(floor($die_h / $bump_pitch))}]
set bump_x0 [expr {($die_w - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_h - ($rows - 1) * $bump_pitch) / 2.0}]
set bump_file [open $::env(BUMPS_FILE) w]
puts $bump_file "net,x,y,size"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    puts $bump_file [format "%s,%.3f,%.3f,%.1f" $net \
      [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}] $pad_size]
  }
}
close $bump_file

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
set m5_pitch 5.4
set m5_offset 0.3
set m6_pitch 5.4
set m6_offset 0.513
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.2

# Upper straps run under every bump row (M8) and column (M9), and at the thirds between them:
# two straps of each net in a group, so each bump lands on two straps of its own net whichever
# net it carries. Groups under the bumps alone leave most of the spreading to M7 and below,
# which are far more resistive; the groups between them carry it on M8 and M9. A level with
# more power may close the straps up and add a group between bumps. The straps are at the
# deck's widest (2 um), so spacing and groups are what can change.
set upper_width 2.0
set upper_spacing 2.0
set upper_groups 3
if {[info exists ::env(UPPER_STRAP_SPACING)]} {
  set upper_spacing $::env(UPPER_STRAP_SPACING)
}
if {[info exists ::env(UPPER_GROUPS_PER_BUMP)]} {
  set upper_groups $::env(UPPER_GROUPS_PER_BUMP)
}
set upper_pitch [expr {$bump_pitch / double($upper_groups)}]
foreach {layer origin first} [list M8 $core_y0 $bump_y0 M9 $core_x0 $bump_x0] {
  set offset [expr {fmod($first - 1.5 * ($upper_width + $upper_spacing) - $origin, $upper_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $upper_width -spacing $upper_spacing \
    -pitch $upper_pitch -offset $offset -nets {VDD VSS VDD VSS}
}

# LANE ARRAY GRID
# The lane array's region, set in the floorplan with its density cap, gets M5 and M6 straps
# midway between the regular ones, which halves their pitch there.
set lane_box {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    if {$lane_box eq ""} {
      set lane_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $lane_box x0 y0 x1 y1
      set lane_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
if {$lane_box eq ""} {
  error "no lane array region (a partial placement blockage) in the floorplan"
}
lassign $lane_box lane_x0 lane_y0 lane_x1 lane_y1
set start [expr {$m5_offset + $m5_pitch / 2.0}]
set offset [expr {$start + ceil(([microns $lane_x0] - $core_x0 - $start) / $m5_pitch) * $m5_pitch}]
set count [expr {int(([microns $lane_x1] - $core_x0 - $offset) / $m5_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
  -offset $offset -number_of_straps $count
set start [expr {$m6_offset + $m6_pitch / 2.0}]
set offset [expr {$start + ceil(([microns $lane_y0] - $core_y0 - $start) / $m6_pitch) * $m6_pitch}]
set count [expr {int(([microns $lane_y1] - $core_y0 - $offset) / $m6_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset $offset -number_of_straps $count

# VIAS
# Vias between M6 and M7 get a wider cut pitch, and between M8 and M9 too, because the default
# arrays break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# SRAM supply pins are M4 stripes across the whole macro: M5 straps over each macro reach them.
define_pdn_grid -name sram -macro -cells {fakeram.*} -halo 0.1 -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def
