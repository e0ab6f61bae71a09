# Scratch session on the patched DEF. Every net but the touched ones is held as special wiring, so
# that the router can neither move nor reroute it; the touched nets are then routed on the layers
# that the fix may change.
set_thread_count 8

set platform_dir $::env(PLATFORM_DIR)
set reports_dir $::env(REPORTS_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  read_lef $platform_dir/lef/$ram.lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

set touched_file [open $::env(ECO_TOUCHED) r]
set touched [split [string trim [read $touched_file]] \n]
close $touched_file

# HELD WIRES
# Each shape of a held net's wire becomes a box of a special wire at exactly its place
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "net [$net getName] has a via that is not a technology via"
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "METAL held nets $held, shapes $shapes"

# ROUTE THE FIX
# The touched nets lie on M2 to M4 in the start, so their new wires stay there too
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc $reports_dir/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $reports_dir/metal_route_drc.rpt]} {
  set report [open $reports_dir/metal_route_drc.rpt r]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}
puts "METAL detailed route violations $violations"
write_def $::env(DEF_OUT)
if {$violations > 0} {
  error "the fix leaves $violations router violations, see $reports_dir/metal_route_drc.rpt"
}
