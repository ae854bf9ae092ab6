# one corner's libraries, the releases that the flow reads
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_$::env(VIEWS_CORNER)_nldm_$release
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
