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
# of the clock port into every arc, and the integrating level gives its own drivers.
set source [open $::env(SDC_FUNC) r]
set lines {}
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    lappend lines $line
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
