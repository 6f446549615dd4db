# registers, macros and clock gates end a cone
proc is_leaf {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# a plain instance name as the database escapes it
proc db_name {name} { string map {/ \\/ [ \\[ ] \\]} $name }
