source flow/corners.tcl
read_db $::env(INPUT)
source flow/parasitics.tcl
set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "report: one corner a session, CORNERS gave '$corners'" }

# extracted parasitics reach the timer only through a spef; it is read again after the sdc, whose
# loads are timed wrongly until then
set spef [file rootname $::env(INPUT)]_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

puts "timing at $corner from $::env(INPUT)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
