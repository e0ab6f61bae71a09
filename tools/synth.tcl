lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 8

# LIBRARIES
# The first library sets the units (ps, fF); the macros' views are in ns, so they come last.
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x256} {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

# The equivalence check reads the same libraries.
set list [open $out_dir/liberty.txt w]
puts $list [join $libraries \n]
close $list

# Cells without a scan twin, the scan flops themselves (swapped in at layout), latches, and
# the fractional drive strengths that the platform keeps away from the router.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SOURCES
read_rtl -top monviso {*}$rtl_files

# REGISTERS AND HIERARCHY
# Registers stay as written, under their own names and polarity, so that the RTL comparison
# can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical *test_reset_gate]

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/monviso.v
write_netlist $out_dir/monviso_hier.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
