set_thread_count 8

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $handoff_dir

read_db $::env(ODB_IN)

# LIBRARIES
# One corner a session: with several loaded, a timing model takes the slow clock-to-output at
# the fast corner too.
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach ram {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $lib_dir/$ram.lib
}

# CONSTRAINTS FOR THE VIEWS
# The functional constraints less set_driving_cell: a timing model would count the driving cell
# of the clock port into every arc, and the integrating level gives its own drivers. The level's
# period and budgets are written in as values, so that the views time the level outside make.
set level_values {}
foreach name {CLK_PERIOD_PS AXI_DELAY_PS STREAM_DELAY_PS} {
  lappend level_values "\$::env($name)" $::env($name)
}
set source [open $::env(SDC_FUNC) r]
set lines {}
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    lappend lines [string map $level_values $line]
  }
}
close $source
set view_sdc $handoff_dir/monviso_views_$corner.sdc
set target [open $view_sdc w]
puts $target [join $lines \n]
close $target

# PARASITICS
# The routed DEF is written by the routing step before any extraction, which drops the router's
# patches from the database. The kit has one set of extraction rules, so both corners' files
# hold the same values. The timer reads the file back, as the integrating level will.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/monviso_$corner.spef
read_spef $handoff_dir/monviso_$corner.spef

# The constraints are read after the parasitics, so that the port budgets count from the
# register that sits at the mean arrival of the extracted tree.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name monviso_$corner $handoff_dir/monviso_$corner.lib
if {$corner eq "slow"} {
  write_sdc $handoff_dir/monviso.sdc
  write_verilog -remove_cells {FILLER* TAPCELL*} $handoff_dir/monviso.v
  # The clock ports are marked as clocks in the abstract too, as they are in the models
  foreach clock_port {clk hclk} {
    [[ord::get_db_block] findBTerm $clock_port] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $handoff_dir/monviso.lef
}

# RESET RELEASE ARC
# Each value of the rst_n arc is timed again as the bound set_max_delay -ignore_clock_latency
# counts it: the delay from the pin to the synchronizer flops plus their recovery time, at the
# table's transitions of rst_n and clk. write_timing_model subtracts the flops' clock insertion
# from the arc, so a top that keeps the bound would read the release optimistic by that much.
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "unbalanced Liberty group at character $start"
}

set model_file $handoff_dir/monviso_$corner.lib
set source [open $model_file r]
set model [read $source]
close $source

set pin_start [string first {pin("rst_n")} $model]
if {$pin_start < 0} {
  error "$model_file: no pin rst_n"
}
set pin_end [group_end $model $pin_start]
set arcs {}
foreach match [regexp -all -inline -indices {timing\(\) \{} [string range $model $pin_start $pin_end]] {
  set arc_start [expr {$pin_start + [lindex $match 0]}]
  set arc [string range $model $arc_start [group_end $model $arc_start]]
  if {[regexp {related_pin : "clk";} $arc] && [regexp {timing_type : setup_(rising|falling);} $arc -> clock_edge]} {
    lappend arcs $arc_start $clock_edge
  }
}
if {[llength $arcs] != 2} {
  error "$model_file: [expr {[llength $arcs] / 2}] setup arcs from rst_n to clk, not one"
}
lassign $arcs arc_start clock_edge
set clock_mark [dict get {rising ^ falling v} $clock_edge]
set arc_end [group_end $model $arc_start]

set tables {}
foreach match [regexp -all -inline -indices {(?:rise|fall)_constraint\(\w+\) \{} [string range $model $arc_start $arc_end]] {
  lappend tables [expr {$arc_start + [lindex $match 0]}]
}
if {![llength $tables]} {
  error "$model_file: the setup arc from rst_n to clk has no table"
}
foreach table_start [lreverse $tables] {
  set table_end [group_end $model $table_start]
  set table [string range $model $table_start $table_end]
  regexp {^(rise|fall)_constraint\((\w+)\)} $table -> reset_edge template
  set template_pattern [format {lu_table_template\(%s\) \{([^\}]*)\}} $template]
  if {![regexp $template_pattern $model -> axes]
      || ![regexp {variable_1 : related_pin_transition;} $axes]
      || ![regexp {variable_2 : constrained_pin_transition;} $axes]
      || ![regexp {index_1\("([^"]*)"\)} $axes -> clock_transitions]
      || ![regexp {index_2\("([^"]*)"\)} $axes -> reset_transitions]
      || [string match *index_* $table]
      || ![regexp -indices {values\([^)]*\);} $table values]} {
    error "$model_file: the rst_n $reset_edge table against clk is not indexed by the clk and rst_n transitions"
  }

  set rows {}
  foreach clock_transition [split $clock_transitions ,] {
    set_input_transition $clock_transition [get_ports clk]
    set row {}
    foreach reset_transition [split $reset_transitions ,] {
      set_input_transition $reset_transition [get_ports rst_n]
      set needs {}
      foreach end [find_timing_paths -${reset_edge}_from [get_ports rst_n] -path_delay max \
                     -group_path_count 10000 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge ne "NULL" && [get_name [$end target_clk]] eq "clk" && [$edge transition] eq $clock_mark} {
          lappend needs [expr {[sta::time_sta_ui [$end data_arrival_time]] + [sta::time_sta_ui [$end margin]]}]
        }
      }
      if {![llength $needs]} {
        error "no check against clk from rst_n $reset_edge at transitions $clock_transition and $reset_transition ps"
      }
      lappend row [format %.2f [tcl::mathfunc::max {*}$needs]]
    }
    lappend rows [join $row ,]
  }

  regexp {values\("([-0-9.eE+]+)} $table -> written
  puts "HANDOFF rst_n $reset_edge setup to clk $clock_edge at zero transitions:\
        [lindex [split [lindex $rows 0] ,] 0] ps against the flops' edge, $written ps from write_timing_model"
  set model [string replace $model [expr {$table_start + [lindex $values 0]}] [expr {$table_start + [lindex $values 1]}] \
               "values(\"[join $rows "\",\\\n \""]\");"]
}

set target [open $model_file w]
puts -nonewline $target $model
close $target
