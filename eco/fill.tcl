read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set stem [file rootname $::env(OUTPUT)]

# the old fill where no new cell stands, then new fill in the gaps, as the final stage does
set rows [dict create]
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fillers [split [string trim [read [open $::env(FILLERS)]]] \n]
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span low high
      if {$x < $high && $low < $x_max} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# fill that went, and fill that is new
set kept [dict create]
foreach filler $fillers { dict set kept [lindex $filler 0] $filler }
set added 0
set same 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set name [$inst getName]
  if {[dict exists $kept $name] && [dict get $kept $name] eq [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr same
  } else {
    incr added
  }
}
puts "eco: fillers [expr {[llength $fillers] - $same}] removed under the new cells, $added added in the gaps, $same kept"

write_db $::env(OUTPUT)
write_def $stem.def
