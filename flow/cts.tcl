source flow/corners.tcl
read_db $::env(INPUT)
source flow/parasitics.tcl
read_sdc constraints/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set block [ord::get_db_block]

# the tree routes on m5 and above, so its wires are estimated on m5
set_wire_rc -clock -layer M5

# the gates of one register share clock, enable and test enable, so their flops are dealt out
# again by location: synthesis groups them by bit, and placement scatters a group over its whole
# stage, which left leaf nets 100 um long behind a gate and broke the clock-pin slew
proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc sink_spread {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# sinks in order along the longer side of their box
proc order_along {sinks} {
  lassign [sink_spread $sinks] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc deal_sinks {sinks gates} {
  if {[llength $gates] == 1} {
    return [list [list [lindex $gates 0] $sinks]]
  }
  set ordered [order_along $sinks]
  set first_gates [expr {[llength $gates] / 2}]
  set first_sinks [expr {int(round(double([llength $sinks]) * $first_gates / [llength $gates]))}]
  return [concat \
    [deal_sinks [lrange $ordered 0 [expr {$first_sinks - 1}]] [lrange $gates 0 [expr {$first_gates - 1}]]] \
    [deal_sinks [lrange $ordered $first_sinks end] [lrange $gates $first_gates end]]]
}

# sinks move to a driver, which is placed at their centre
proc drive_cluster {driver net sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $driver setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $driver setPlacementStatus PLACED
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set key [list [[$inst findITerm CLK] getNet] [[$inst findITerm ENA] getNet] [[$inst findITerm SE] getNet]]
  dict lappend registers $key $inst
}
set spread_before 0
set spread_after 0
set regrouped 0
dict for {key gates} $registers {
  if {[llength $gates] < 2} continue
  set sinks {}
  set flops_only 1
  foreach gate $gates {
    foreach iterm [gate_sinks $gate] {
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} {
        set flops_only 0
      }
      lappend sinks $iterm
    }
    set spread_before [expr {$spread_before + [tcl::mathop::+ {*}[sink_spread [gate_sinks $gate]]]}]
  }
  if {!$flops_only} continue
  foreach group [deal_sinks $sinks $gates] {
    lassign $group gate members
    drive_cluster $gate [[$gate findITerm GCLK] getNet] $members
    set spread_after [expr {$spread_after + [tcl::mathop::+ {*}[sink_spread $members]]}]
  }
  incr regrouped [llength $gates]
}
puts [format "clock: %d gates regrouped by location, leaf spread %.0f um before and %.0f um after (sum of half perimeters)" \
  $regrouped [ord::dbu_to_microns $spread_before] [ord::dbu_to_microns $spread_after]]

# clock gates in lvt, like the flops and the tree buffers, sized by their fanout
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  set drive [expr {$fanout > 13 ? 4 : 2}]
  $inst swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_L]
}

# the tree builder would give the srams a macro tree of their own, clocked apart from the
# registers, so their clock pins leave the net here and join the register tree afterwards
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# trunk from the clk pin on the west edge to the core centre, a buffer every 50 um
set trunk_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_step [ord::microns_to_dbu 50]
set core [$block getCoreArea]
set port_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set sinks [$port_net getITerms]
set stops [list [list [$core xMin] $pin_y]]
for {set x [expr {[$core xMin] + $trunk_step}]} {$x < $centre_x - $trunk_step / 2} {incr x $trunk_step} {
  lappend stops [list $x $pin_y]
}
lappend stops [list $centre_x $centre_y]
set feed $port_net
foreach stop $stops {
  set index [lsearch $stops $stop]
  set buffer [odb::dbInst_create $block $trunk_buffer clk_trunk_buffer_$index]
  set output [odb::dbNet_create $block clk_trunk_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$stop
  $buffer setPlacementStatus PLACED
  set feed $output
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $feed
}
puts "clock: trunk of [llength $stops] buffers to [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] um"
detailed_placement

# registers and clock gates below the trunk, with small leaf clusters; the tree builder
# balances the gated branches against the ungated registers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -repair_clock_nets

# an sram joins the nearest last-level net above the clock gates, in the ungated part of the
# register tree: its clock then leads the gated flops that write it by about a gate and a
# buffer, which keeps most hold buffers off its inputs and costs only setup that its inputs have spare
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set gates 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} { incr gates }
  }
  if {$gates && $driver ne "" && [ungated $net]} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
foreach pin $sram_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "clock: %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# the sram pins lengthen their leaf nets
repair_clock_nets

# the tree builder leaves some leaf nets behind clock gates 90 um and more across, whose routed
# slew broke the 60 ps clock-pin limit at tt; such a net is split into compact clusters, each driven
# by a copy of its leaf driver on the same parent net, so no level is added to those branches; the
# tree builder also leaves leaf drivers up to 30 um beside compact clusters (53 ps at tt on one), so
# every leaf driver is moved to the centre of its sinks
proc split_spread {sinks limit} {
  lassign [sink_spread $sinks] width height
  if {[llength $sinks] < 2 || max($width, $height) <= $limit} {
    return [list $sinks]
  }
  set ordered [order_along $sinks]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_spread [lrange $ordered 0 [expr {$half - 1}]] $limit] \
    [split_spread [lrange $ordered $half end] $limit]]
}

set leaf_limit [ord::microns_to_dbu 30]
set split_nets 0
set split_drivers 0
set centred 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} { set leaf 0 }
    lappend sinks $iterm
  }
  if {!$leaf || $driver eq "" || [llength [$net getBTerms]] > 0} continue
  set clusters [split_spread $sinks $leaf_limit]
  set source [$driver getInst]
  drive_cluster $source $net [lindex $clusters 0]
  incr centred
  if {[llength $clusters] < 2} continue
  incr split_nets
  foreach cluster [lrange $clusters 1 end] {
    set copy [odb::dbInst_create $block [$source getMaster] clk_split_buffer_$split_drivers]
    set output [odb::dbNet_create $block clk_split_$split_drivers]
    $output setSigType CLOCK
    foreach pin [$source getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    drive_cluster $copy $output $cluster
    incr split_drivers
  }
}
puts "clock: $centred leaf drivers moved to the centre of their sinks, $split_nets leaf nets over 30 um split, $split_drivers leaf drivers added"

# the tree builder hangs a few ungated flops (reset synchroniser, vertex and result registers)
# straight on nets of its upper levels, which span a quarter of the die, and their clock-pin slew
# came out near 100 ps at tt; such flops get leaf buffers of their own beside them on that net
set tree_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set moved_flops 0
set tree_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set flops {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      incr branches
    } elseif {[$master isSequential]} {
      lappend flops $iterm
    }
  }
  if {!$branches || ![llength $flops]} continue
  foreach cluster [split_spread $flops $leaf_limit] {
    set buffer [odb::dbInst_create $block $tree_buffer clk_leaf_buffer_$tree_leaves]
    set output [odb::dbNet_create $block clk_leaf_$tree_leaves]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    drive_cluster $buffer $output $cluster
    incr moved_flops [llength $cluster]
    incr tree_leaves
  }
}
puts "clock: $moved_flops flops on upper tree nets moved behind $tree_leaves leaf buffers of their own"

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair, with scan enable free as in placement; setup at the slow corner, hold at both
unset_case_analysis [get_ports {scan_en scan_mode}]
# the fanout limit of placement (flow/place.tcl)
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 15
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUTPUT)
