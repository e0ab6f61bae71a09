source flow/eco_route.tcl

record_start_state
remove_fillers
global_route -start_incremental

# FUNCTIONAL PATCH
# New gates and registers, the changed registers' data pins moved to their new cones, and the
# gates that no longer drive anything removed
source $::env(ECO_PATCH)

set new_cells {}
set new_registers {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend new_registers $inst
    }
  }
}
puts "ECO1 patch: [llength $new_cells] new cells, [llength $new_registers] of them registers"

# FIRST PLACES
# Each new cell starts at the mean place of the placed cells on its nets. Cells that only meet other
# new cells are placed in later passes.
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  set centres {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {$centre eq {}} {
      lappend still $inst
    } else {
      lappend centres $inst $centre
    }
  }
  foreach {inst centre} $centres {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $still] == [llength $unplaced]} {
    error "ECO1: [llength $still] new cells have no placed neighbour"
  }
  set unplaced $still
}

# NEAREST BUFFERED COPIES
# Where a net that the patch reads drives plain buffers, each new input takes the copy whose cells
# lie nearest, rather than the root of the tree.
proc net_distance {inst net} {
  lassign [$inst getLocation] x y
  set best {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq {} || $d < $best} {
      set best $d
    }
  }
  return $best
}
set reconnected 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $buffered_copies [$net getName]]} {
      continue
    }
    set best $net
    set best_distance [net_distance $inst $net]
    foreach name [dict get $buffered_copies [$net getName]] {
      set copy [$block findNet $name]
      set d [net_distance $inst $copy]
      if {$d ne {} && ($best_distance eq {} || $d < $best_distance)} {
        set best $copy
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr reconnected
    }
  }
}
puts "ECO1 inputs moved to a nearer buffered copy: $reconnected"

# SCAN CHAINS
# A new register joins a chain of its clock right after the nearest register on an ungated leaf,
# and takes that register's scan enable net. The chains keep their scan ports.
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}
set chain_file [open $::env(SCAN_CHAINS_IN) r]
set chains {}
set chain_clock {}
set header {}
foreach line [split [read $chain_file] \n] {
  if {[string match "#*" $line]} {
    lappend header $line
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line chain order name clock parity
  set name [string map {\\ ""} $name]
  dict lappend chains $chain $name
  dict set chain_clock $name $clock
}
close $chain_file

set register_file [open $::env(ECO_REGISTERS) r]
set register_clock {}
foreach line [split [read $register_file] \n] {
  if {[lindex $line 0] eq "added"} {
    dict set register_clock [lindex $line 1] [lindex $line 2]
  }
}
close $register_file

# CLOCK LEAVES
# A new register hangs on the nearest leaf of its clock's ungated tree that has taken fewer than
# three new registers, so that no leaf's slew and latency move much. A leaf is a net of the tree
# named clknet_leaf_N_CLOCK, and its distance is that of its nearest sink.
set leaf_sinks {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(clk|hclk)$} [$net getName] -> leaf_clock]} {
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend places [[$iterm getInst] getLocation]
      }
    }
    dict set leaf_sinks [$net getName] [list $leaf_clock $places]
  }
}
set leaf_added {}
proc nearest_leaf {inst clock} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  dict for {name leaf} $::leaf_sinks {
    lassign $leaf leaf_clock places
    if {$leaf_clock ne $clock || ([dict exists $::leaf_added $name] && [dict get $::leaf_added $name] >= 3)} {
      continue
    }
    foreach place $places {
      lassign $place sink_x sink_y
      set d [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$best eq {} || $d < $best_distance} {
        set best $name
        set best_distance $d
      }
    }
  }
  if {$best eq {}} {
    error "ECO1: no clock leaf of $clock with room for [$inst getName]"
  }
  dict incr ::leaf_added $best
  return [[ord::get_db_block] findNet $best]
}

# Registers of the chains on an ungated leaf of the tree, which a new register may follow
set ungated {}
dict for {chain members} $chains {
  foreach member $members {
    set other [$block findInst $member]
    if {$other eq "NULL"} {
      error "ECO1: chain register $member is not in the database"
    }
    set clock_net [[$other findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [regexp {^clknet_leaf_\d+_(clk|hclk)$} [$clock_net getName]]} {
      dict set ungated $member $other
    }
  }
}

# A new synchronizer's second stage follows its first stage, and no register is put behind a first
# stage, so every first stage keeps its own second stage as its successor
proc second_stage_of {name} {
  return [string map {.first_stage$ .q$} $name]
}
foreach inst $new_registers {
  set name [string map {\\ ""} [$inst getName]]
  set clock [dict get $register_clock $name]
  if {[string match *.q\$* $name] && [$block findInst [string map {.q$ .first_stage$} $name]] in $new_registers} {
    continue
  }
  # The chains of a clock stay within two flops of each other, so a register may only join one
  # that is still short enough for it (a synchronizer's two stages count together)
  set second [$block findInst [second_stage_of $name]]
  set joining [expr {[string match *.first_stage\$* $name] && $second in $new_registers ? 2 : 1}]
  set shortest {}
  dict for {chain members} $chains {
    if {[dict get $chain_clock [lindex $members 0]] eq $clock
        && ($shortest eq {} || [llength $members] < $shortest)} {
      set shortest [llength $members]
    }
  }
  set best {}
  set best_distance {}
  dict for {chain members} $chains {
    if {[dict get $chain_clock [lindex $members 0]] ne $clock || [llength $members] + $joining > $shortest + 2} {
      continue
    }
    # The last register of a chain drives its scan port, so it is never a predecessor
    foreach member [lrange $members 0 end-1] {
      if {![dict exists $ungated $member] || [string match *.first_stage\$* $member]} {
        continue
      }
      set d [distance $inst [dict get $ungated $member]]
      if {$best eq {} || $d < $best_distance} {
        set best [list $chain $member]
        set best_distance $d
      }
    }
  }
  if {$best eq {}} {
    error "ECO1: no chain of $clock with room for $name"
  }
  lassign $best chain predecessor_name
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $predecessor_name]
  set successor [$block findInst [lindex $members [expr {$position + 1}]]]
  set predecessor [$block findInst $predecessor_name]

  set successor_input [$successor findITerm SI]
  set shift_net [$successor_input getNet]
  $successor_input disconnect
  [$inst findITerm SI] connect $shift_net
  $successor_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$predecessor findITerm SE] getNet]
  [$inst findITerm CLK] connect [nearest_leaf $inst $clock]
  dict set chains $chain [linsert $members [expr {$position + 1}] $name]
  dict set chain_clock $name $clock
  puts "ECO1 scan: $name after $predecessor_name in chain $chain, clock net [[[$inst findITerm CLK] getNet] getName]"

  if {$joining == 2} {
    set successor_input [$successor findITerm SI]
    set shift_net [$successor_input getNet]
    $successor_input disconnect
    [$second findITerm SI] connect $shift_net
    $successor_input connect [[$second findITerm QN] getNet]
    [$second findITerm SE] connect [[$inst findITerm SE] getNet]
    [$second findITerm CLK] connect [nearest_leaf $second $clock]
    set members [dict get $chains $chain]
    set second_name [string map {\\ ""} [$second getName]]
    dict set chains $chain [linsert $members [expr {[lsearch -exact $members $name] + 1}] $second_name]
    dict set chain_clock $second_name $clock
    puts "ECO1 scan: $second_name after $name in chain $chain"
  }
}

set chain_file [open $::env(SCAN_CHAINS_OUT) w]
puts $chain_file [join $header \n]
dict for {chain members} $chains {
  set order 0
  foreach member $members {
    set escaped [string map {[ \\[ ] \\]} $member]
    puts $chain_file "$chain $order $escaped [dict get $chain_clock $member] [expr {($order + 1) % 2}]"
    incr order
  }
}
close $chain_file

# LEGAL PLACES
# Every start cell is LOCKED while the legalizer runs, so only the new cells move; the start cells
# are set back to their own status after it.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new_cells

proc count_moved {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] ne [instance_state $inst]} {
      incr moved
    }
  }
  return $moved
}
puts "ECO1 start cells moved or resized after the first placement: [count_moved]"

# REPAIR OF THE PATCH
# Synthesis leaves the new gates at their smallest drive, and their nets are longer than the
# synthesis estimate. Every start cell and every start net is dont_touch, so sizing and buffering
# act on the patch alone and never on the lanes or the clock tree.
set new_names {}
foreach inst $new_cells {
  lappend new_names [$inst getName]
}
set start_net_names {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $start_nets [$net getName]]} {
    lappend start_net_names [$net getName]
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
set_dont_touch [get_nets $start_net_names]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
puts "ECO1 start cells moved or resized after the design repair: [count_moved]"
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -hold_missed_only -skip_cell_moves
# The timing repair can shift a start cell by a site, although it may not size it. Such a cell
# goes back to its start place, which nothing else has taken since.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [instance_state $inst]} {
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      error "ECO1: the repair changed the start cell $name from $master to [[$inst getMaster] getName]"
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
}
puts "ECO1 start cells put back after the timing repair: $restored"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets $start_net_names]

legalize_new_cells
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "ECO1 cells after repair: [llength $new_cells] new, [count_moved] start cells moved or resized"
set patch_pins {}
foreach inst $new_cells {
  lappend patch_pins [get_pins -of_objects [get_cells [$inst getName]]]
}
report_checks -path_delay max -through [concat {*}$patch_pins] -group_path_count 5 -format end \
  > $reports_dir/eco1_placed_patch_paths.rpt

# ROUTE
set rerouted [clear_touched_nets]
set rerouted_file [open $reports_dir/eco1_rerouted_nets.txt w]
puts $rerouted_file [join [lsort $rerouted] \n]
close $rerouted_file
puts "ECO1 nets routed again: [llength $rerouted]"
route_and_fill eco1

# TIMING ON EXTRACTED WIRES
# After the DEF, because extraction drops the router's patches from the database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports_dir/eco1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports_dir/eco1.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [concat {*}$patch_pins] -group_path_count 5 -format end \
  > $reports_dir/eco1_patch_setup.rpt
report_checks -path_delay min -through [concat {*}$patch_pins] -group_path_count 5 -format end \
  > $reports_dir/eco1_patch_hold.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco1_limits.rpt
