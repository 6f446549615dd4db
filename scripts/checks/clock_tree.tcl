source flow/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# parasitics from the routed wires, else from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  puts "clock_tree: parasitics extracted from the routed wires"
} else {
  source flow/parasitics.tcl
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement, no routing in the database"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# the clock network from each port, through buffers, inverters and clock gates
foreach port {clk hclk} {
  set root [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
  }
  set nets [list $root]
  set largest 0
  set largest_net ""
  set cells 0
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      incr sinks
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    if {$sinks > $largest} {
      set largest $sinks
      set largest_net [$net getName]
    }
  }
  puts "network $port cells $cells on_port $direct largest_fanout $largest net $largest_net"
}

# arrival of the rising edge at every register clock pin at SS, midway between early and late
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values [expr {($late + $early) / 2.0}]
  }
  return $values
}

proc summary {label values} {
  if {![llength $values]} { error "no pins for $label" }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  puts [format "arrival %s count %d min %.1f mean %.1f max %.1f" $label [llength $values] \
    [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# registers whose d comes from a port or whose q goes to one; scan_en and scan_mode are constant in each mode
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] ni {clk hclk scan_en scan_mode}} { lappend inputs $port }
}
set outputs [get_ports -filter "direction == output"]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

foreach clock {clk hclk} {
  set flops {}
  set macros {}
  set ports {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [get_full_name $cell]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
    if {[dict exists $port_registers $inst]} { lappend ports $pin }
  }
  summary "$clock registers" [arrivals $flops]
  if {[llength $macros]} { summary "$clock macros" [arrivals $macros] }
  summary "$clock port_registers" [arrivals $ports]
}
