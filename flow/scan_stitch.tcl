set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# registers within a few gates of the d pin, so a synchronizer's first stage shows its source in the other domain
proc source_flops {flop depth} {
  set found {}
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[$inst findITerm SI] ne "NULL"} {
        lappend found $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend next [$input getNet] }
      }
    }
    set nets $next
  }
  return $found
}

set domain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  dict set domain $inst [clock_port [$inst findITerm CLK]]
}
set crossing {}
dict for {flop clock} $domain {
  foreach source [source_flops $flop 4] {
    if {[dict get $domain $source] ne $clock} {
      dict set crossing $flop 1
    }
  }
}
set core_flops {}
set ahb_flops {}
dict for {flop clock} $domain {
  switch $clock {
    clk { lappend core_flops $flop }
    hclk { lappend ahb_flops $flop }
    default { error "scan: [$flop getName] is clocked from '$clock'" }
  }
}
if {![llength $ahb_flops]} { error "scan: no hclk register for chain 15" }

# up the left half of a slice and down the right half, so both ends lie at the south edge
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# a chain must not end on a register that samples the other clock
proc tail_safe {chain crossing} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $crossing [lindex $chain $index]]} {
      set safe [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $safe]]
    }
  }
  error "scan: every register of a chain samples the other clock"
}

# chains 0 to 14 take the clk registers and chain 15 the hclk ones, as the constraints assume
set core_chains 15
set by_x [lsort -integer -index 1 [lmap flop $core_flops { list $flop {*}[centre $flop] }]]
set slices {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
  lappend slices [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
}

# slices west to east take the scan ports in the same order
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pin [[$block findBTerm scan_in\[$chain\]] getBBox]
  lappend ports [list $chain [$pin xMin]]
}
set chains {}
foreach port [lsort -integer -index 1 $ports] slice $slices {
  dict set chains [lindex $port 0] [tail_safe [serpentine $slice] $crossing]
}
dict set chains 15 [tail_safe [serpentine $ahb_flops] $crossing]

# stitch
dict for {chain flops} $chains {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set driver [driver_of $tied]
    if {[llength [$tied getITerms]] == 1 && $driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tied
    }
  }
  puts [format "scan: chain %2d %-4s %5d registers" $chain [dict get $domain [lindex $flops 0]] [llength $flops]]
}
