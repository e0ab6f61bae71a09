set_thread_count 8

read_db $::env(ODB_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# PIN ORDER
set north {}
set west {}
set order_file [open $::env(PIN_ORDER) r]
while {[gets $order_file line] >= 0} {
  if {[string match "#*" $line] || $line eq "pin,edge,direction"} {
    continue
  }
  lassign [split $line ,] pin edge
  lappend $edge $pin
}
close $order_file
set listed [expr {[llength $north] + [llength $west]}]
if {$listed != [llength [$block getBTerms]]} {
  error "pin order lists $listed pins, the design has [llength [$block getBTerms]]"
}

# Pins go evenly from the first position to the last, each on the nearest track of its layer.
proc spread_pins {pins layer_name first last edge_position vertical} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$vertical} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set count [llength $pins]
  set step [expr {($last - $first) / double($count - 1)}]
  if {abs($step) < 2 * [$layer getPitch]} {
    error "$count pins on $layer_name do not fit between $first and $last"
  }
  set index 0
  for {set i 0} {$i < $count} {incr i} {
    set target [expr {$first + $i * $step}]
    while {$index < [llength $tracks] - 1 && abs([lindex $tracks $index+1] - $target) < abs([lindex $tracks $index] - $target)} {
      incr index
    }
    while {$index > 0 && abs([lindex $tracks $index-1] - $target) < abs([lindex $tracks $index] - $target)} {
      incr index -1
    }
    set track [expr {[lindex $tracks $index] / double($::dbu)}]
    if {$vertical} {
      set location [list $track $edge_position]
    } else {
      set location [list $edge_position $track]
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer_name -location $location -force_to_die_boundary
  }
}

# NORTH EDGE
# AXI and stream pins span the whole edge on M5, west to east; macros block only M1 to M4.
set die_top [expr {[$die yMax] / double($dbu)}]
spread_pins $north M5 [$core xMin] [$core xMax] $die_top 1

# WEST EDGE
# M4 is blocked where a macro meets the west edge, so the pins go below the lowest such macro.
set west_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core xMin]} {
    set halo [$inst getTransformedHalo]
    set west_top [expr {min($west_top, [[$inst getBBox] yMin] - [$halo yMin])}]
  }
}
spread_pins $west M4 $west_top [$core yMin] [expr {[$die xMin] / double($dbu)}] 0

puts [format "PINS north %d on M5 from %.2f to %.2f um, west %d on M4 from %.2f to %.2f um" \
  [llength $north] [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [llength $west] [expr {$west_top / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]

write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def
