source flow/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(INPUT)
set stem [file rootname $::env(OUTPUT)]
check_placement

write_db $::env(OUTPUT)
write_def $stem.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stem.v
report_design_area
