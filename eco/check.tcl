read_db $::env(INPUT)
set block [ord::get_db_block]
source eco/cells.tcl
set_thread_count $::env(NUM_CORES)

# the nets routed in the scratch session, and the box around their pins
set routed [dict create]
foreach line [split [string trim [read [open $::env(NETS)]]] \n] {
  lassign $line kind name
  if {$kind in {changed new}} { dict set routed $name 1 }
}
set box {}
dict for {name -} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set edges [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
}
set margin [$block micronsToDbu 2]
lassign $box x1 y1 x2 y2
set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts "eco check: [dict size $routed] routed nets within ([join [lmap edge $box { $block dbuToMicrons $edge }] {, }]) um"

# the router's own rules over that box, on the block with every net as a plain net
drt::check_drc -box $box -output_file $::env(REPORT) -marker_name eco

# a marker that touches a routed net is the eco's; the rest were there in release 1.1's block
set new 0
set beside_held 0
set text [read [open $::env(REPORT)]]
foreach {- rule sources low high layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([^)]*)\) - \(([^)]*)\) on Layer (\S+)} $text] {
  # the report prints names as plain paths, the database keeps them escaped
  set nets {}
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { error "eco check: no net $name" }
    lappend nets $net
  }
  set touched 0
  set held 0
  foreach net $nets {
    if {[dict exists $routed [$net getName]]} { set touched 1 } else { set held 1 }
  }
  if {!$touched} continue
  incr new
  if {$held} { incr beside_held }
  puts "eco check: $rule on $layer at ($low) between [join [lmap net $nets { $net getName }] { and }]"
}
puts "eco check: $new markers touch the routed nets, $beside_held of them beside a held net"
