source flow/corners.tcl
read_db $::env(INPUT)
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
# the fanout limit of placement (flow/place.tcl)
set_max_fanout 32 [current_design]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# m2 also carries the cell rails and most pin access, so it keeps more of its tracks free
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file [file dirname $::env(OUTPUT)]/logs/5_2_congestion.rpt -congestion_iterations 100 -verbose

# repair on global route parasitics, then route what moved
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
# one round of repair on the estimate, then route what moved
# extraction after detailed routing took 5 ps of hold from the first routed block against these
# estimates; the write-data nets shared by both event buffers, over 100 um long, came out with up to
# 1.43 times their estimated slew, so slew is repaired to 65% of the limit
proc repair_round {report} {
  global_route -start_incremental
  repair_design -slew_margin 35 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 12 -max_buffer_percent 5
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file [file dirname $::env(OUTPUT)]/logs/$report
}
repair_round 5_2_congestion_repair.rpt

# the re-route of the moved cells took half of the hold margin (run F5: 12.0 ps at the end of
# repair, 6.1 ps on the re-routed estimate), so a second round repairs on the new estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_round 5_2_congestion_repair2.rpt

# the platform's lef gives no antenna rules, so this only confirms that nothing is found
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUTPUT)
