read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]

proc put_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "die [join [[$block getDieArea] ll] { }] [join [[$block getDieArea] ur] { }]"
put_box $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $out macro [$inst getBBox]
  } elseif {[string match TAPCELL* [$master getName]]} {
    put_box $out tap [$inst getBBox]
  } elseif {[$inst findITerm SI] ne "NULL"} {
    put_box $out flop [$inst getBBox]
  } else {
    put_box $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} { put_box $out pin $box }
    }
  }
}
close $out
