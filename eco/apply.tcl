read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set stem [file rootname $::env(OUTPUT)]

source eco/cells.tcl

proc has_load {net} {
  if {[$net getBTerms] ne {}} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

# cells, places and pins before the change
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_pins [$net getName] [net_pins $net] }
}

# the new cones, read from the resynthesized netlist
set targets {}
set cells [dict create]
set input [open $::env(CONES)]
while {[gets $input line] >= 0} {
  switch [lindex $line 0] {
    target { lappend targets [lrange $line 1 end] }
    cell { dict set cells [lindex $line 1] [lrange $line 2 end] }
  }
}
close $input

# fillers go for placement, and eco/fill.tcl puts back those clear of the new cells
set output [open $stem.fillers w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $output [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $output
remove_fillers

# new cells and their nets; a leaf is the net on the same register pin in the routed block
set new_insts {}
dict for {name cell} $cells {
  lassign $cell master_name -
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master eco$name]
  lappend new_insts $inst
}
proc source_net {source} {
  global block
  lassign $source kind name pin
  switch $kind {
    cell {
      set net [$block findNet eco${name}_$pin]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block eco${name}_$pin] }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: leaf register $name is not in the routed block" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[string map {\\ {} / _ [ _ ] _ $ _} $name]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
  }
}
dict for {name cell} $cells {
  lassign $cell - pins
  set inst [$block findInst eco$name]
  foreach pin $pins {
    lassign $pin pin_name direction source
    if {$direction eq "out"} {
      set net [source_net [list cell $name $pin_name]]
    } else {
      set net [source_net $source]
    }
    [$inst findITerm $pin_name] connect $net
  }
}

# the changed registers take the new cones
set old_nets {}
foreach target $targets {
  lassign $target name pin source
  set register [$block findInst [db_name $name]]
  if {$register eq "NULL"} { error "eco: register $name is not in the routed block" }
  set iterm [$register findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $source]
}

# gates that drive nothing any more go, back to the registers
set removed {}
set pending $old_nets
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[has_load $net]} continue
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_leaf $inst] || [lsearch -exact $new_insts $inst] >= 0} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[$net getITerms] eq {} && [$net getBTerms] eq {}} { odb::dbNet_destroy $net }
}

# a first place for each new cell: the centre of its placed neighbours, refined three times
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set places [dict create]
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[lsearch -exact $new_insts [$other getInst]] < 0} {
        lassign [pin_centre $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
}
foreach inst $new_insts { dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places $neighbour]} {
          lassign [dict get $places $neighbour] x y
        } else {
          lassign [pin_centre $other] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs ne {}} {
      dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# nets whose pins changed lose their wires
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# what was added, removed and moved, by name
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
    puts "eco: moved $name"
  }
}
set report [open $stem.changes w]
foreach inst $new_insts { puts $report [list added [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] }
foreach cell $removed { puts $report [list removed {*}$cell] }
foreach name $changed { puts $report [list rerouted $name] }
close $report
puts "eco: [llength $new_insts] cells added, [llength $removed] removed, $moved start cells moved"
puts "eco: [llength $changed] nets to route again, listed in $stem.changes"

write_db $::env(OUTPUT)
