read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set stem [file rootname $::env(OUTPUT)]

# every gap in the rows gets a plain filler of its neighbours' flavour; decap cells placed after
# routing can break spacing to wires
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# database, def and netlist
write_db $::env(OUTPUT)
write_def $stem.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stem.v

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
