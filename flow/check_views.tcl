set_thread_count 4

set corner $::env(VIEWS_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# One corner a session, as the hand-off views are written. The top reads the cell libraries only
# for the driving cells of its ports.
if {$::env(VIEWS_ROLE) eq "flat"} {
  read_db $::env(VIEWS_ODB)
}
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}

if {$::env(VIEWS_ROLE) eq "flat"} {
  # FLAT BLOCK
  foreach ram {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
    read_liberty $lib_dir/$ram.lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(VIEWS_SPEF)
  # The constraints follow the parasitics, as in sign-off, so that at_mean_arrival picks its
  # reference register on extracted wires. Read before them, it picks one 10 ps off the mean at SS.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEWS_FLAT_SDC)
  # The timer credits an output path with the clock path that its register shares with the
  # reference register. A top cannot give that credit, since its own registers share no part of
  # the block's tree, and the model has no place for it, so it is left out on this side.
  set sta_crpr_enabled 0

  # REFERENCE REGISTERS
  set written [open $::env(VIEWS_FLAT_SDC) r]
  set text [read $written]
  close $written
  set references {}
  foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $name 1
  }
  foreach name [dict keys $references] {
    with_output_to_variable report [list report_arrival -digits 3 [get_pins $name]]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
      puts "VIEWS_REFERENCE $clock $early $late $name"
    } else {
      puts "VIEWS_REFERENCE - - - $name"
    }
  }
  if {[info commands mean_clock_arrival] ne ""} {
    foreach clock [all_clocks] {
      puts [format "VIEWS_MEAN %s %.3f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
  }
} else {
  # TOP WITH THE MODEL
  read_liberty $::env(VIEWS_LIB)
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
  read_sdc $::env(VIEWS_TOP_SDC)
}

# PORT SLACKS
foreach port [get_ports *] {
  puts "VIEWS_PORT [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "VIEWS_END"
