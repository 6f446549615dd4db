source flow/libraries.tcl
read_db $::env(INPUT)
source flow/parasitics.tcl
set block [ord::get_db_block]
set failures {}

# constraints: a warning while reading is a constraint that matches nothing
set mode $::env(MODE)
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING*} $line]} { lappend failures "$mode.sdc: $line" }
}

# shift mode holds every clock gate open, which OpenSTA cannot time, so endpoints are judged in func alone
if {$mode eq "func"} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -multiple_clock
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {\S} $line]} { lappend failures "check_setup: $line" }
  }
}

# macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 6} { lappend failures "[llength $macros] macros, 6 expected" }
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % $site} {
    lappend failures "$name is off the site grid"
  }
  if {![$inst isFixed]} { lappend failures "$name is not fixed" }
  foreach other $macros {
    set rival [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$rival xMax] && [$rival xMin] < [$box xMax]
        && [$box yMin] < [$rival yMax] && [$rival yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# legal placement
utl::teeStringBegin
catch {check_placement -verbose} result
set messages "[utl::teeStringEnd]$result"
if {[regexp {(ERROR|violation)} $messages]} { lappend failures "check_placement: [string trim $messages]" }

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} { lappend failures "check_power_grid $net: $result" }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: $mode constraints, macros, placement and supplies pass"
