# the router's own rules over the whole block, every net a plain net; one line a marker
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_def $::env(INPUT)
set_thread_count 4
drt::check_drc -output_file $::env(REPORT)
set text [read [open $::env(REPORT)]]
set markers [open $::env(REPORT).lines w]
foreach {- rule sources low high layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([^)]*)\) - \(([^)]*)\) on Layer (\S+)} $text] {
  puts $markers "$rule | $layer | $low | $high | $sources"
}
close $markers
