# SCAN CHAIN STITCH
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_dbu [$scan_block getDbUnitsPerMicron]

# Chains 0 to 14 on clk, chain 15 on hclk
set scan_domains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} hclk {15}}
set scan_enable_fanout 12
# Cost of a clock gate change in the chain order, in database units (5 um)
set scan_gate_step [expr {5 * $scan_dbu}]

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set scan_chains_file $::env(SCAN_CHAINS_FILE)
} else {
  set scan_chains_file [file normalize [file dirname [info script]]/../build/pnr/scan_chains.txt]
}

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_is_flop {inst} {
  return [regexp {^(SDFH|SDFL|DFF)} [[$inst getMaster] getName]]
}

# Input port behind a clock pin, through buffers and clock gates; empty if the clock is
# inverted or comes from logic
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [expr {$inversions % 2 ? "" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set next [$inst findITerm CLK]
    } else {
      set inputs [scan_signal_inputs $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      if {[regexp {^INV} $master_name]} {
        incr inversions
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# Flop that drives a net through buffers and inverters only, or NULL
proc scan_source_flop {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      return $inst
    }
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Flops whose D a net reaches through buffers and inverters only
proc scan_sink_flops {net} {
  set flops {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan_is_flop $inst]} {
          if {[[$iterm getMTerm] getName] == "D"} {
            lappend flops $inst
          }
          continue
        }
        set outputs {}
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend outputs [$out getNet]
          }
        }
        if {[llength [scan_signal_inputs $inst]] == 1 && [llength $outputs] == 1} {
          lappend next_nets [lindex $outputs 0]
        }
      }
    }
    set nets $next_nets
  }
  return $flops
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gate in front of a clock pin, through buffers, or empty for a free-running register
proc scan_clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inputs [scan_signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Orders {x y gate payload} items by nearest neighbour from the westmost one. A step onto a flop
# behind another clock gate counts scan_gate_step more, because such a pair splits near the clock
# root and its shift path then needs a hold cell about one time in four.
proc scan_gate_order {items} {
  set left [lsort -integer -index 0 $items]
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  set order [list [lindex $current 3]]
  while {[llength $left]} {
    lassign $current x y gate
    set best_index 0
    set best_cost ""
    set index 0
    foreach item $left {
      set cost [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {[lindex $item 2] ne $gate} {
        set cost [expr {$cost + $::scan_gate_step}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
      incr index
    }
    set current [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lappend order [lindex $current 3]
  }
  return $order
}

# Orders {x y payload} items in an even number of horizontal bands, alternately west to east
# and east to west, so that the order starts and ends on the west side
proc scan_serpentine {items} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]

  # Band count balances the east-west runs against the hops inside a band
  set band_pairs [expr {max(1, round(sqrt($count * $height / (12.0 * $width))))}]
  set bands [expr {min(2 * $band_pairs, max(1, $count))}]
  set by_y [lsort -integer -index 1 [lsort -integer -index 0 $items]]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer -index 0 $direction [lrange $by_y $first $last]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Removes a cell whose outputs no longer drive anything, and then its dead drivers
proc scan_remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set net [$iterm getNet]
      if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
        return
      }
    }
  }
  set input_nets [lmap iterm [scan_signal_inputs $inst] {$iterm getNet}]
  set output_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend output_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $output_nets {
    odb::dbNet_destroy $net
  }
  foreach net $input_nets {
    if {[$net getBTermCount] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver != "NULL" && [$net getITermCount] == 1} {
      scan_remove_dead [$driver getInst]
    }
  }
}

# FLOPS BY CLOCK DOMAIN
set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {[regexp {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed"
    }
    lappend scan_flops $inst
  }
}
array unset scan_domain_of
foreach inst $scan_flops {
  set source [scan_clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_domains $source]} {
    error "scan stitch: clock of [$inst getName] comes from '$source', not from a scan clock port"
  }
  set scan_domain_of($inst) $source
}

# SYNCHRONIZERS
# A first stage is a flop named like the synchronizer's first register, or one fed through
# buffers or inverters by a flop of another clock. It goes into its chain just ahead of its
# second stage, so that no chain ends on it and it drives no other flop.
set scan_first_stage_pattern {*.first_stage*}
array unset scan_second_of
array unset scan_is_second
array unset scan_not_last
set scan_first_stages 0
foreach inst $scan_flops {
  set named [string match $scan_first_stage_pattern [$inst getName]]
  set source [scan_source_flop [[$inst findITerm D] getNet]]
  set foreign [expr {$source != "NULL" && [scan_clock_source [$source findITerm CLK]] != $scan_domain_of($inst)}]
  if {!$foreign && !$named} {
    continue
  }
  set sinks [scan_sink_flops [[$inst findITerm QN] getNet]]
  set second [lindex $sinks 0]
  if {[llength $sinks] == 1 && [info exists scan_domain_of($second)]
      && $scan_domain_of($second) == $scan_domain_of($inst) && ![info exists scan_is_second($second)]} {
    set scan_second_of($inst) $second
    set scan_is_second($second) 1
    incr scan_first_stages
  } elseif {$named} {
    error "scan stitch: no second stage found for [$inst getName]"
  } else {
    # Another crossing end that is no synchronizer: it only keeps away from the chain's tail
    set scan_not_last($inst) 1
  }
}
puts "scan stitch: $scan_first_stages synchronizer first stages kept ahead of their second stage,\
  [array size scan_not_last] other crossing ends kept off the chain tails"

# CHAIN ORDER
# Each clock's flops are cut by y into bands of equal count, one band a chain. Each band is
# ordered by nearest neighbour, so that most shift paths join flops of one gated branch, whose
# clock paths part late and need no hold cell. A synchronizer pair moves as one unit.
set scan_chains [dict create]
dict for {clock chains} $scan_domains {
  set units {}
  set total 0
  foreach inst $scan_flops {
    if {$scan_domain_of($inst) != $clock || [info exists scan_is_second($inst)]} {
      continue
    }
    set members [list $inst]
    if {[info exists scan_second_of($inst)]} {
      lappend members $scan_second_of($inst)
    }
    lappend units [list {*}[scan_location $inst] $members [scan_clock_gate [$inst findITerm CLK]]]
    incr total [llength $members]
  }
  set chain_count [llength $chains]
  if {$total < $chain_count} {
    error "scan stitch: $total flops on $clock for $chain_count chains"
  }

  set units [lsort -integer -index 1 [lsort -integer -index 0 $units]]
  set position 0
  set taken 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set target [expr {round(double($total) * ($index + 1) / $chain_count)}]
    set band {}
    while {$position < [llength $units] && ($taken < $target || [llength $band] == 0)} {
      set unit [lindex $units $position]
      lappend band $unit
      incr taken [llength [lindex $unit 2]]
      incr position
    }
    set order {}
    foreach members [scan_gate_order [lmap unit $band {list {*}[lrange $unit 0 1] [lindex $unit 3] [lindex $unit 2]}]] {
      lappend order {*}$members
    }
    for {set moves 0} {$moves < [llength $order] && [info exists scan_not_last([lindex $order end])]} {incr moves} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    dict set scan_chains [lindex $chains $index] [list $clock $order]
  }
}

dict for {chain description} $scan_chains {
  set tail [lindex $description 1 end]
  if {[info exists scan_second_of($tail)] || [info exists scan_not_last($tail)]} {
    error "scan stitch: chain $chain ends on first stage [$tail getName]"
  }
}

# WIRING
set scan_buffer_master [$scan_db findMaster BUFx2_ASAP7_75t_R]
foreach chain [lsort -integer [dict keys $scan_chains]] {
  lassign [dict get $scan_chains $chain] clock order

  set port [$scan_block findBTerm [format {scan_in[%d]} $chain]]
  if {$port == "NULL"} {
    error "scan stitch: no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $scan_block [format {scan_in[%d]} $chain]]
    $port connect $net
  }
  foreach inst $order {
    scan_connect [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $scan_block "[$inst getName]__scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }

  # The tie that synthesis left on scan_out gives way to a buffer from the chain's tail
  set port [$scan_block findBTerm [format {scan_out[%d]} $chain]]
  if {$port == "NULL"} {
    error "scan stitch: no port scan_out\[$chain\]"
  }
  set out_net [$port getNet]
  if {$out_net == "NULL"} {
    set out_net [odb::dbNet_create $scan_block [format {scan_out[%d]} $chain]]
    $port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan stitch: scan_out\[$chain\] also feeds [[$iterm getInst] getName]"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    scan_remove_dead $driver
  }
  set buffer [odb::dbInst_create $scan_block $scan_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
}

# SCAN ENABLE TREE
# Groups of at most scan_enable_fanout pins near each other get a buffer, level by level,
# until the driver has few enough loads. The buffers are dont_touch because the functional
# constraints hold scan_en by case analysis: timing-driven placement would drop them, and
# repair does not buffer a port net under case analysis.
set scan_leaf_master [$scan_db findMaster BUFx4f_ASAP7_75t_R]
set scan_trunk_master [$scan_db findMaster BUFx12f_ASAP7_75t_R]
set scan_enable_nets [lsort -unique [lmap inst $scan_flops {[$inst findITerm SE] getNet}]]
set scan_tree_buffers {}
set scan_tree_levels 0
set tree 0
foreach scan_enable_net $scan_enable_nets {
  for {set level 0} {1} {incr level} {
    set loads {}
    foreach iterm [$scan_enable_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[scan_location [$iterm getInst]] $iterm]
      }
    }
    if {[llength $loads] <= $scan_enable_fanout} {
      break
    }
    set ordered [scan_serpentine $loads]
    set groups [expr {([llength $ordered] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * [llength $ordered] / $groups}]
      set last [expr {($group + 1) * [llength $ordered] / $groups - 1}]
      set name scan_enable_${tree}_${level}_$group
      set net [odb::dbNet_create $scan_block ${name}_net]
      set x 0
      set y 0
      foreach iterm [lrange $ordered $first $last] {
        scan_connect $iterm $net
        lassign [scan_location [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set size [expr {$last - $first + 1}]
      set master [expr {$level == 0 ? $scan_leaf_master : $scan_trunk_master}]
      set buffer [odb::dbInst_create $scan_block $master $name]
      [$buffer findITerm A] connect $scan_enable_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x / $size}] [expr {$y / $size}]
      $buffer setPlacementStatus PLACED
      lappend scan_tree_buffers $buffer
    }
  }
  set scan_tree_levels [expr {max($scan_tree_levels, $level)}]
  incr tree
}
foreach buffer $scan_tree_buffers {
  $buffer setDoNotTouch 1
}
puts "scan stitch: scan enable tree of [llength $scan_tree_buffers] buffers in $scan_tree_levels levels\
  on [llength $scan_enable_nets] nets"

# CHAIN FILE
file mkdir [file dirname $scan_chains_file]
set stream [open $scan_chains_file w]
puts $stream "# chain order instance clock parity"
puts $stream "# parity: inversions from scan_in to the flop's QN, modulo 2"
foreach chain [lsort -integer [dict keys $scan_chains]] {
  lassign [dict get $scan_chains $chain] clock order
  set length 0.0
  set previous ""
  set position 0
  foreach inst $order {
    puts $stream "$chain $position [$inst getName] $clock [expr {($position + 1) % 2}]"
    lassign [scan_location $inst] x y
    if {$previous != ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    incr position
  }
  puts [format "scan stitch: chain %2d %-4s %5d flops, %8.1f um between flops" \
    $chain $clock [llength $order] [expr {$length / $scan_dbu}]]
}
close $stream
puts "scan stitch: [llength $scan_flops] flops in [dict size $scan_chains] chains, written to $scan_chains_file"
