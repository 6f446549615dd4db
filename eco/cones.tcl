source flow/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128} { read_lef $platform/lef/$macro.lef }
read_verilog $::env(NETLIST)
link_design melaleuca_ipt
set block [ord::get_db_block]

source eco/cells.tcl

# each cone net is named by its driver: a cone cell's output or a leaf pin
proc source_of {net} {
  if {[$net getBTerms] ne {}} { return [list port [[lindex [$net getBTerms] 0] getName]] }
  set driver [net_driver $net]
  if {$driver eq "NULL"} { error "eco: net [$net getName] has no driver" }
  set inst [$driver getInst]
  if {[is_leaf $inst]} { return [list pin [$inst getName] [[$driver getMTerm] getName]] }
  return [list cell [$inst getName] [[$driver getMTerm] getName]]
}

# fan-in of each changed register's data pin, back to registers, macros and ports
set cells [dict create]
set targets {}
set pending {}
foreach name [split $::env(REGISTERS) ","] {
  set register [$block findInst [db_name $name]]
  if {$register eq "NULL"} { error "eco: register $name is not in the new netlist" }
  set net [[$register findITerm D] getNet]
  lappend targets [list $name D [source_of $net]]
  lappend pending $net
}
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lassign [source_of $net] kind inst_name
  if {$kind ne "cell" || [dict exists $cells $inst_name]} continue
  set inst [$block findInst $inst_name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend pins [list $pin out]
    } else {
      lappend pins [list $pin in [source_of [$iterm getNet]]]
      lappend pending [$iterm getNet]
    }
  }
  dict set cells $inst_name [list [[$inst getMaster] getName] $pins]
}

set out [open $::env(OUTPUT) w]
foreach target $targets { puts $out [list target {*}$target] }
dict for {name cell} $cells { puts $out [list cell $name {*}$cell] }
close $out

# the leaves, and the cells of each cone by master
set leaves [dict create]
dict for {name cell} $cells {
  foreach pin [lindex $cell 1] {
    lassign $pin - direction source
    if {$direction eq "in" && [lindex $source 0] ne "cell"} { dict set leaves $source 1 }
  }
}
set masters [dict create]
dict for {name cell} $cells { dict incr masters [lindex $cell 0] }
puts "eco cones: [dict size $cells] cells, [dict size $leaves] leaf pins, [llength $targets] registers"
dict for {master count} $masters { puts "eco cones: $count $master" }
