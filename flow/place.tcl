source flow/libraries.tcl
read_db $::env(INPUT)
source flow/parasitics.tcl
read_sdc constraints/func.sdc
# the flow leaves scan enable free, so its net is buffered and shift paths are repaired with the rest
unset_case_analysis [get_ports {scan_en scan_mode}]
# at most 32 loads a net in the flow's repair (signoff sets no fanout limit): the scan-enable
# buffers built without one drove about 78 scan inputs each, and extraction gave those nets twice
# the estimated slew degradation at their far pins (run F6: 171 ps at global route, 329 ps
# extracted at FF), more than the slew margin of global routing allows for
set_max_fanout 32 [current_design]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
estimate_parasitics -placement

# a buffer at every port
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# electrical repair, then setup with a margin kept for the clock tree
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source flow/regions.tcl
report_regions

# cells by threshold voltage, taps and endcaps left out
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "cells %-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts "cells total $total"

write_db $::env(OUTPUT)
