set_thread_count 8

set platform_dir $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FUNC)

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# LIBRARIES
source flow/corners.tcl

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# CLOCK WIRES
# Clock trunks are routed on M5 and M6 (19 and 12 ohm/um), far below the platform's clock
# estimate of 51 ohm/um, so the tree is planned with their values.
set_routing_layers -signal M2-M7 -clock M5-M6
set_wire_rc -clock -layers {M5 M6}

set start_count [llength [$block getInsts]]
set start_time [clock seconds]

# SRAM CLOCK PINS
# The SRAM models need 50 ps of input hold at every corner. A macro's clock pin, or the bank
# clock gate in front of it, leaves the clock net while the register tree is built, and is then
# hung on a tree net that reaches the macro ahead of the registers. Register to SRAM hold is then
# met by the clock and not by delay cells in the pin channels, and the SRAM read paths gain the
# same time. A bank's clock gate drives its macro's 25 fF clock pin alone, which takes an ICGx1
# about 80 ps at FF, so it is swapped to an ICGx3 of the tree's threshold voltage.
set bank_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_pin [$inst findITerm clk]
  set hang_pin $sram_pin
  set net [$sram_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] \
        && [llength [$net getITerms]] == 2} {
    set hang_pin [[$driver getInst] findITerm CLK]
    [$driver getInst] swapMaster $bank_gate
  }
  lappend detached [list $hang_pin [expr {$hang_pin ne $sram_pin}] "[$inst getName]/clk"]
  $hang_pin disconnect
}
puts "CTS detached [llength $detached] SRAM clock sinks"

# TREE
# LVT buffers only, so the free-running trunk keeps its polarity and SRAM pins can hang on any
# of its nets. The skew bound stays inside the sign-off window for port registers (5% of the
# period). Register clock pins stay under 80 ps of slew at SS, which holds them under 60 ps at
# the typical corner. The non-default rule is given below, on trunk nets only.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -no_inverters \
  -max_skew 35 \
  -max_sink_slew 80 \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_time [clock seconds]

# Midpoint of the early and late arrival of a rising clock edge at a pin, in one scene
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers' mean arrival at the fast corner, from every register of the engine clock
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set time [clock_arrival $pin fast]
  if {$time ne ""} {
    lappend arrivals $time
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Free-running trunk nets of the engine clock: from the port through buffers, no clock gate
set trunk {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend trunk $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}

# HANGING THE SRAM CLOCKS
# Each sink gets a buffer of its own beside it, so the trunk net it hangs on sees one small
# input and a wire, not the macro's clock pin. The aim is the registers' mean arrival at the fast
# corner, where hold binds, less a lead that covers the 50 ps SRAM hold beyond a register's
# clock-to-output. Setup into the SRAMs pays about twice the lead at SS; those paths start at
# registers next to the macros and have the time. The trunk nets nearest that aim, by arrival
# and distance, are tried in turn and the best measured arrival at the SRAM pin is kept.
set sram_lead 30
set target [expr {$register_mean - $sram_lead}]
set trials 6
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_arrival {}
foreach net $trunk {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [lrange [$iterm getAvgXY] 1 2]
  }
  dict set trunk_arrival [$net getName] [list [clock_arrival $pin fast] $points]
}
set index 0
set hung {}
foreach entry $detached {
  lassign $entry hang_pin behind_gate sram_pin_name
  lassign [$hang_pin getAvgXY] ok sink_x sink_y
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block sram_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $hang_pin connect $buffer_net
  $buffer setLocation [expr {int($sink_x)}] [expr {int($sink_y)}]
  $buffer setPlacementStatus PLACED
  incr index

  set ranked {}
  dict for {name data} $trunk_arrival {
    lassign $data time points
    if {$time eq ""} {
      continue
    }
    # The new wire joins the trunk net near its closest pin
    set distance 1e9
    foreach point $points {
      lassign $point x y
      set distance [expr {min($distance, (abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu))}]
    }
    # About 0.3 ps per micron of M5 wire, 20 ps for the buffer and 25 for a bank's clock gate.
    # Every sink already on a net costs 10 ps, because each added wire slows its registers.
    set shared [expr {[dict exists $hung $name] ? [dict get $hung $name] : 0}]
    set estimate [expr {abs($time + 20 + 25 * $behind_gate + 0.3 * $distance - $target) + 0.1 * $distance + 10 * $shared}]
    lappend ranked [list $estimate $name]
  }
  set best ""
  set input [$buffer findITerm A]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
    set net [$block findNet [lindex $candidate 1]]
    $input connect $net
    estimate_parasitics -placement
    set time [clock_arrival [get_pins $sram_pin_name] fast]
    $input disconnect
    if {$time ne "" && ($best eq "" || abs($time - $target) < abs([lindex $best 0] - $target))} {
      set best [list $time $net]
    }
  }
  if {$best eq ""} {
    error "no trunk net reaches $sram_pin_name"
  }
  $input connect [lindex $best 1]
  dict incr hung [[lindex $best 1] getName]
  puts [format "CTS hung %s on %s: %.1f ps at the fast corner, %.1f ps ahead of the registers" \
    $sram_pin_name [[lindex $best 1] getName] [lindex $best 0] [expr {$register_mean - [lindex $best 0]}]]
}
estimate_parasitics -placement

# NON-DEFAULT RULE
# Trunk nets get double spacing on M5 and M6. The kit's width table on those layers steps from
# the least width straight to five times it, so a double width is no legal width there. Nets into
# register clock pins keep the default rule, so the leaf tracks stay free.
create_ndr -name clock_double_spacing -spacing {M5:M6 *2}
set ndr_nets 0
foreach net $trunk {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_double_spacing -net [$net getName]
    incr ndr_nets
  }
}
puts "CTS non-default rule on $ndr_nets trunk nets"

# The wires to the SRAM buffers load their trunk nets, so the tree is evened out again. Sinks
# that lead on purpose keep their lead.
repair_clock_tree -max_skew 35

detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_count [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 0
set setup_count [llength [$block getInsts]]

# Hold misses before the repair, by kind of endpoint
set misses {registers 0 sram_pins 0 gates 0}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set ref [get_property [get_cells -of_objects [get_property $path_end endpoint]] ref_name]
  if {[string match fakeram* $ref]} {
    dict incr misses sram_pins
  } elseif {[string match ICG* $ref]} {
    dict incr misses gates
  } else {
    dict incr misses registers
  }
}
puts "CTS hold misses before repair: $misses"

# Only the misses are repaired here. The routing stage pads hold to its margin on global routes,
# which read several ps worse than these placement estimates, so a margin at this step adds cells
# in places that the later repair would not choose. The kit's HB delay cells fall under the *xp*
# pattern above and are freed for the hold repair alone, where one replaces a BUFx2 at four
# fifths of its area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 0
set hold_count [llength [$block getInsts]]

detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
foreach scene {slow fast} {
  report_clock_skew -setup -scene $scene -digits 1
  report_clock_skew -hold -scene $scene -digits 1
}
report_clock_latency -scene slow -clock clk -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "CTS tree cells %d, setup repair cells %d, hold cells %d" \
  [expr {$tree_count - $start_count}] [expr {$setup_count - $tree_count}] [expr {$hold_count - $setup_count}]]
puts [format "CTS time: tree %d s, repair and legalization %d s" \
  [expr {$tree_time - $start_time}] [expr {[clock seconds] - $tree_time}]]

write_db $::env(ODB_OUT)
