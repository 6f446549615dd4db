source flow/corners.tcl
read_db $::env(INPUT)
source flow/parasitics.tcl
set block [ord::get_db_block]
set stem [file rootname $::env(OUTPUT)]

# every gap in the rows gets a plain filler of its neighbours' flavour; decap cells placed after
# routing can break spacing to wires
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# database, def and netlist before extraction, which drops the router's patches
write_db $::env(OUTPUT)
write_def $stem.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stem.v

# timing on extracted wires, one corner at a time as sign-off does
set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# cells by threshold voltage, taps and fillers left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "cells %-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts "cells total $total"
