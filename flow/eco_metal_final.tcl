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
write_db $::env(ODB_OUT)

# LIBRARIES AND CONSTRAINTS
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_OUT)
}
report_worst_slack -max
report_worst_slack -min
report_tns
