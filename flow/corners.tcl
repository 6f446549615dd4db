set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1140

# slow and fast corners, or one of them alone, from the platform's dated views; the srams have a
# typical view only, read into every corner
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach view {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${corner}_nldm] $view]
    }
  }
  foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

set_thread_count $::env(NUM_CORES)
