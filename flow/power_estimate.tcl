set_thread_count 4

set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# LIBRARIES
# The typical corner, at which the sign-off's power check judges
foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_TT_nldm_*]] {
  read_liberty $lib
}
foreach ram {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
}

read_db $::env(ODB_IN)
read_sdc $::env(SDC_FUNC)
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M6
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# Toggle density in transitions a second and duty of each pin, from the workload's run on this
# checkpoint's netlist. The library time unit is ps.
set activity {}
set source [open $::env(ACTIVITY_FILE) r]
while {[gets $source line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $source
if {[dict size $activity] == 0} {
  error "no activity lines in $::env(ACTIVITY_FILE)"
}

set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    incr annotated
  } elseif {[get_property $pin direction] ne "internal"} {
    incr missing
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
  }
}
puts "POWER pins with workload activity $annotated, without $missing"

# INSTANCES
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $values 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
close $table
puts [format "POWER estimate %.3f mW without the fixed macro figures" [expr {$total * 1e3}]]
