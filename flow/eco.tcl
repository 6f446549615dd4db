source flow/corners.tcl
read_db $::env(INPUT)
source flow/parasitics.tcl
set block [ord::get_db_block]

# extracted parasitics, one set of rules for both corners; the port budgets of the sdc need the tree's
# arrivals, and the spef is read again after the sdc, whose loads are timed wrongly until then
set spef [file rootname $::env(OUTPUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner $corners { read_spef -corner $corner $spef }
unset_case_analysis [get_ports {scan_en scan_mode}]

proc report_corners {stage} {
  foreach corner $::corners {
    puts [format "eco %s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_corners before

# the last repairs swap threshold flavours only: a swap keeps the cell's layout, so every wire stays
# valid and nothing is routed again; the detailed router of this OpenROAD re-routes the whole block
# even when a few nets lost their wires, and on such a block it went from 0 to a million violations
# in its first pass (runs/closure.rst)
set flavours {R L SL}
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
proc swap_flavour {instance step} {
  set master [get_property $instance ref_name]
  if {![regexp {^(.*)_(R|L|SL)$} $master -> base flavour]} { return 0 }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return 0 }
  set other ${base}_[lindex $::flavours $index]
  if {[[ord::get_db] findMaster $other] eq "NULL"} { return 0 }
  replace_cell $instance [lindex [get_lib_cells */$other] 0]
  return 1
}

# flip-flops, clock gates and the tree keep their flavour
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

set swaps {}
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr total
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  return [expr {double($slvt) / $total}]
}

# slew at SS, to 20 ps inside the 320 ps limit of the cells
set slew_target 300.0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $slew_target} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  while {$slew > $slew_target && [swappable $inst] && [swap_flavour [$pin instance] 1]} {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  lappend swaps [format "slew %s %s %.1f ps" [get_full_name $pin] [[$inst getMaster] getName] $slew]
}

set hold_margin 2.0
set setup_margin 2.0

# registers on port paths at SS against their clock's mean arrival: the specification allows 5% of
# the period (47.15 ps), and the tree builder does not balance them, so in run F4 the head of one scan
# chain came out 49.7 ps early. The stage works to 40 ps, since its own arrivals differ from the
# sign-off run's by a few picoseconds. The ss arrival is the late one, the only one in a session of
# two corners, scaled to midway between early and late by the uniform 5% derates of the sdc.
set skew_target 40.0
set midway [expr {(0.95 / 1.05 + 1.0) / 2.0}]
set clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[sta::sta_to_db_inst [$pin instance]] eq "NULL"} continue
  if {[[sta::sta_to_db_inst [$pin instance]] findITerm SI] eq "NULL"} continue
  dict set clock_pins [get_full_name $pin] $pin
}
set port_registers [dict create]
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {clk hclk scan_en scan_mode}} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set name [regsub {/[^/]+$} [get_full_name $pin] /CLK]
    if {[dict exists $clock_pins $name]} { dict set port_registers $name [dict get $clock_pins $name] }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} { dict set port_registers $name [dict get $clock_pins $name] }
  }
}
if {![dict size $port_registers]} { error "eco: no register on a port path" }

# offsets from the mean of each clock, largest first: {|offset| offset name pin}
proc port_offsets {} {
  set times [dict create]
  dict for {name pin} $::port_registers {
    set clock [get_full_name [get_property $pin clocks]]
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} { error "eco: no clock arrival at $name" }
    dict lappend times $clock [list $name $pin [expr {$late * $::midway}]]
  }
  set offsets {}
  dict for {clock entries} $times {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]] / [llength $entries]}]
    foreach entry $entries {
      lassign $entry name pin time
      lappend offsets [list [expr {abs($time - $mean)}] [expr {$time - $mean}] $name $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $offsets]
}

# the buffers and clock gates that drive a clock pin, nearest first, up to five levels
proc clock_path_cells {pin} {
  set cells {}
  for {set level 0} {$level < 5} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set inst [$driver instance]
    if {![regexp {^(BUF|ICG)} [get_property $inst ref_name]]} break
    lappend cells $inst
    set pin ""
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} { set pin $input }
    }
    if {$pin eq ""} break
  }
  return $cells
}

# excess over the target, summed over the registers
proc skew_excess {offsets} {
  set excess 0.0
  foreach entry $offsets {
    if {[lindex $entry 0] <= $::skew_target} break
    set excess [expr {$excess + [lindex $entry 0] - $::skew_target}]
  }
  return $excess
}

# a clock cell on the branch of a register beyond the target, worst register first, goes one flavour
# slower for an early register and faster for a late one, where that lowers the summed excess by 0.5 ps
# or more without raising the largest offset, and setup and hold stay above what they are or their
# 2 ps margins, less 0.5 ps
set offsets [port_offsets]
puts [format "eco: port registers at SS: %d, largest offset %+.1f ps at %s, excess %.1f ps" [llength $offsets] \
  [lindex $offsets 0 1] [lindex $offsets 0 2] [skew_excess $offsets]]
for {set attempt 0} {$attempt < 50} {incr attempt} {
  set excess [skew_excess $offsets]
  if {$excess == 0.0} break
  set largest [lindex $offsets 0 0]
  set setup_floor [expr {min([sta::worst_slack -max], $setup_margin) - 0.5}]
  set hold_floor [expr {min([sta::worst_slack -min], $hold_margin) - 0.5}]
  set fixed 0
  foreach entry [lrange $offsets 0 19] {
    lassign $entry worst offset name pin
    if {$worst <= $skew_target} break
    set step [expr {$offset < 0 ? -1 : 1}]
    foreach cell [clock_path_cells $pin] {
      if {![swap_flavour $cell $step]} continue
      set trial [port_offsets]
      if {[skew_excess $trial] <= $excess - 0.5 && [lindex $trial 0 0] <= $largest \
          && [sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor} {
        lappend swaps [format "skew %s %s, excess %.1f ps to %.1f ps" [get_full_name $cell] \
          [get_property $cell ref_name] $excess [skew_excess $trial]]
        set offsets $trial
        set fixed 1
        break
      }
      swap_flavour $cell [expr {-$step}]
    }
    if {$fixed} break
  }
  if {!$fixed} break
}
puts [format "eco: port registers at SS: largest offset %+.1f ps at %s, excess %.1f ps over %.1f ps" \
  [lindex $offsets 0 1] [lindex $offsets 0 2] [skew_excess $offsets] $skew_target]
foreach entry [lrange $offsets 0 4] { puts [format "eco:   %+7.1f ps  %s" [lindex $entry 1] [lindex $entry 2]] }

# setup to its 2 ps margin: a cell of the worst path goes one flavour faster while hold stays above
# what it is or 0, less 0.5 ps for the ripple of the cell's new pin load, and SLVT stays within 25%
for {set attempt 0} {$attempt < 100} {incr attempt} {
  # a path object lasts only until the next timing query or swap, so its slack and pins are read
  # before anything else asks the timer
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} break
  set slack [get_property $path slack]
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  if {$slack >= $setup_margin || [slvt_share] > 0.25} break
  set hold_floor [expr {min([sta::worst_slack -min], 0.0) - 0.5}]
  set fixed 0
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [$pin instance] eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![swappable $inst] || ![swap_flavour [$pin instance] 1]} continue
    if {[sta::worst_slack -min] >= $hold_floor} {
      lappend swaps [format "setup %s %s" [$inst getName] [[$inst getMaster] getName]]
      set fixed 1
      break
    }
    swap_flavour [$pin instance] -1
  }
  if {!$fixed} break
}

# hold at both corners: a cell of the worst path goes one flavour slower while setup stays above what
# it is or its 2 ps margin, less 0.5 ps
for {set attempt 0} {$attempt < 100} {incr attempt} {
  # as in the setup loop, the path's slack, endpoint and pins are read before any other timing query
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} break
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  if {$slack >= $hold_margin} break
  set setup_floor [expr {min([sta::worst_slack -max], $setup_margin) - 0.5}]
  set fixed 0
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [$pin instance] eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![swappable $inst] || ![swap_flavour [$pin instance] -1]} continue
    if {[sta::worst_slack -max] >= $setup_floor} {
      lappend swaps [format "hold %s %s" [$inst getName] [[$inst getMaster] getName]]
      set fixed 1
      break
    }
    swap_flavour [$pin instance] 1
  }
  # with every data cell at its slowest flavour, a clock cell on the capturing register's branch goes
  # one flavour faster, where hold gains 0.1 ps or more, setup keeps its floor and the registers on
  # port paths keep their excess and largest offset
  if {!$fixed} {
    set before [sta::worst_slack -min]
    set clock_pin ""
    foreach input [get_pins -of_objects [$endpoint instance] -filter "direction == input"] {
      if {[get_property $input lib_pin_name] eq "CLK"} { set clock_pin $input }
    }
    if {$clock_pin ne ""} {
      set excess [skew_excess $offsets]
      set largest [expr {max([lindex $offsets 0 0], $skew_target)}]
      foreach cell [clock_path_cells $clock_pin] {
        if {![swap_flavour $cell 1]} continue
        set trial [port_offsets]
        if {[sta::worst_slack -min] >= $before + 0.1 && [sta::worst_slack -max] >= $setup_floor \
            && [skew_excess $trial] <= $excess && [lindex $trial 0 0] <= $largest} {
          lappend swaps [format "hold %s %s, on the clock of %s" [get_full_name $cell] \
            [get_property $cell ref_name] [get_full_name $clock_pin]]
          set offsets $trial
          set fixed 1
          break
        }
        swap_flavour $cell -1
      }
    }
  }
  if {!$fixed} break
}

foreach swap $swaps { puts "eco: $swap" }
puts [format "eco: 0 cells added, %d swapped to another flavour, 0 nets routed again, SLVT share %.1f%%" \
  [llength $swaps] [expr {100.0 * [slvt_share]}]]
report_corners after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

# extraction reorders the routed wires in this session, and a database written from it streamed
# with vias short of their M2 enclosure, so only the swaps are written, for a clean session to apply
set out [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} { puts $out [list [$inst getName] $master] }
}
close $out
