source flow/libraries.tcl
read_db $::env(INPUT)

source flow/scan_stitch.tcl

# the enable registers sit at the trk_valid pin, since the port leaves them about 300 ps
set pin [[$block findBTerm trk_valid] getBBox]
set x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 1.0]}]
set y [$pin yMin]
set copies 0
foreach inst [$block getInsts] {
  if {[regexp {u_link.*en(able)?_(link|lane0|lane1|sort)} [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    $inst setLocation $x $y
    puts "scan: [$inst getName] placed at the trk_valid pin"
    incr copies
  }
}
if {$copies != 4} { error "scan: $copies copies of the enable register, 4 expected" }

# legal from here on, so the placement can be checked before repair
detailed_placement
check_placement

write_db $::env(OUTPUT)
