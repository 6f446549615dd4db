source flow/libraries.tcl
read_db $::env(INPUT)
source flow/parasitics.tcl

# timing is left to repair after stitching, which closed with more margin than a timing-driven placement
global_placement -density 0.55

source flow/regions.tcl
report_regions

write_db $::env(OUTPUT)
