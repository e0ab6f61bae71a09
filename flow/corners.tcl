# Setup is closed at SS and hold at FF. The macros have a single view, which both corners share.
set corner_lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $corner_lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach ram {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
    read_liberty -corner $corner $corner_lib_dir/$ram.lib
  }
}
