include = ["signoff/melaleuca_ipt.limits.toml", "signoff/melaleuca_ipt.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes only the threshold tests of the combiner, on release 1.1's routed block; the gates of release 1.1's tests, which drive nothing once the new cones feed the three pass registers, are removed (build/eco/6_1_place.changes lists them)"
except = [
  "_112942_", "_112943_", "_112944_", "_112945_", "_112946_", "_112947_", "_112948_", "_112949_",
  "_112950_", "_112951_", "_112952_", "_112953_", "_112954_", "_112955_", "_112956_", "_112957_",
  "_112958_", "_112959_", "_112960_", "_112961_", "_112962_", "_112963_", "_112964_", "_112965_",
  "_112966_", "_112967_", "_112968_", "_112969_", "_112970_", "_112971_", "_112972_", "_112973_",
  "_112974_", "_112975_", "_112976_", "_112977_", "_112978_", "_112979_", "_112980_", "_112981_",
  "_112982_", "_112983_", "_112984_", "_112985_", "_112986_", "_112987_", "_112988_", "_112989_",
  "_112990_", "_112991_", "_112992_", "_112993_", "_112994_", "_112995_", "_112996_", "_112997_",
  "_112998_", "_112999_", "_113000_", "_113001_", "_113002_", "_113003_", "_113004_", "_113005_",
  "_113006_", "_113007_", "_113008_", "_113009_", "_113010_", "_113011_", "_113012_", "_113013_",
  "_113014_", "_113015_", "_113016_", "_113017_", "_113018_", "_113019_", "_113020_", "_113021_",
  "_113022_", "_113023_", "_113024_", "_113025_", "_113026_", "_113027_", "_113028_",
]

# bounds from the synthesized cones, set before the eco was run (runs/eco.rst, Bounds)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 181

[[goal]]
figure = "cells_removed"
max = 102

[[goal]]
figure = "nets_rerouted"
max = 748
