# Rail feed check of the power grid: every m2 follow-pin segment of VDD and VSS must reach a via
# stack up to the m5 straps within one strap pitch of each of its ends, so that no row end hangs
# on the thin m1 and m2 rails alone. Fails on a rail without any via and on any longer end.
#   INPUT  database with the grid (3_pdn.odb or later)
#   LIMIT  longest end allowed, in um (default 10.8, the m5 strap pitch of flow/pdn.tcl)
read_db $::env(INPUT)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 10.8}]
set failed 0
foreach netname {VDD VSS} {
  set net [$block findNet $netname]
  if {$net eq "NULL"} {
    puts "rails: no net $netname"
    exit 1
  }
  set rails {}
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M2"} continue
        dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[llength $rails] == 0} {
    puts "rails: $netname has no m2 rail"
    exit 1
  }
  set ends {}
  foreach rail $rails {
    lassign $rail x0 x1 y
    set xs {}
    if {[dict exists $vias $y]} {
      foreach x [dict get $vias $y] {
        if {$x >= $x0 && $x <= $x1} { lappend xs $x }
      }
    }
    set xs [lsort -integer $xs]
    if {$xs eq {}} {
      lappend ends [list [expr {$x1 - $x0}] $x0 $x1 $y "whole rail"]
      continue
    }
    lappend ends [list [expr {[lindex $xs 0] - $x0}] $x0 $x1 $y "west end"]
    lappend ends [list [expr {$x1 - [lindex $xs end]}] $x0 $x1 $y "east end"]
  }
  set ends [lsort -integer -decreasing -index 0 $ends]
  set over 0
  foreach end $ends {
    lassign $end length x0 x1 y side
    if {[ord::dbu_to_microns $length] <= $limit} break
    incr over
    if {$over <= 10} {
      puts [format "rails: %s %s of rail y=%.3f x=%.3f..%.3f unfed for %.2f um" $netname $side \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $length]]
    }
  }
  puts [format "rails: %s %d rail segments, longest unfed end %.2f um, %d over %.1f um" $netname \
    [llength $rails] [ord::dbu_to_microns [lindex $ends 0 0]] $over $limit]
  if {$over > 0} { set failed 1 }
}
if {$failed} {
  puts "rails: FAIL"
  exit 1
}
puts "rails: PASS"
