source flow/eco_route.tcl

record_start_state

# FUNCTIONAL PATCH
# Spare gates leave their tie nets and take the nets of the fix; no cell is added or moved
source $::env(ECO_PATCH)

# TOUCHED NETS
# The nets whose pins changed lose their wires here and are routed again in the next session. They
# must be exactly the nets that the patch lists.
set touched [lsort [clear_touched_nets]]
set listed_file [open $::env(ECO_TOUCHED) r]
set listed [lsort [split [string trim [read $listed_file]] \n]]
close $listed_file
if {$touched ne $listed} {
  error "the patch touches the nets {$touched}, not the listed {$listed}"
}
puts "METAL nets touched: [llength $touched]"

write_def $::env(DEF_OUT)
