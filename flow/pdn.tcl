source flow/libraries.tcl
read_db $::env(INPUT)
source flow/parasitics.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# cell rails, m5 to m7 straps, m8 and m9 mesh with the block pins on m9
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.912 -pitch 10.0 -offset 4.656
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# each via lands on a strap of both its layers, since stacked landing pads as wide as an m8 strap
# break the m6 width and v7 enclosure rules; the default arrays above m6 break the deck's cut spacing,
# and the m6 to m7 bars span the 0.288 m7 strap
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# every sram gets its own m5 straps across its m4 supply pins, joined to the core's m6 straps;
# the core grid stops 1.5 um above and below each sram, inside the 2 um row halo of the floorplan:
# at 2 um pdngen put no via stack on the last rail below u_buf_a and above u_buf_b, which left
# 45 um of each rail unfed (scripts/check_rails.tcl, runs/closure.rst)
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64 fakeram_256x128} \
  -voltage_domains Core -halo {2.0 1.5 2.0 1.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
