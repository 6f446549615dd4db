set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

set_thread_count $::env(NUM_CORES)

