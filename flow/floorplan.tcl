source flow/libraries.tcl
source flow/regions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design melaleuca_ipt

source flow/scan_swap.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName] without a scan twin"
  }
}

# the outline is fixed from RTL freeze on (doc/specification.rst, Floorplan): 585 rows by 3676 sites
# of core inside a 2.160 um pin margin make a die of 202.824 x 162.270 um = 32,912.3 um2, 1.2499:1
# wide to tall; the netlist's utilization of that core is reported here and judged by the floorplan check
set row_height 0.270
set site_width 0.054
set core_rows 585
set core_sites 3676
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# pins sit in the margin between die and core
set margin 2.160
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# macros
proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# move a macro up or down until its signal pins are centred on m4 tracks
proc snap_to_m4 {name direction} {
  set block [ord::get_db_block]
  set inst [find_macro $name]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set offset [expr {($centre - $origin) % $step}]
  if {$offset == 0} return
  set shift [expr {$direction eq "up" ? $step - $offset : -$offset}]
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
}

set placement {
  u_buf_a/u_ram             west  0   top    MY
  u_buf_b/u_ram             west  0   bottom R180
  u_lane0/u_bs_table/u_ram  at    58  top    MY
  u_lane1/u_bs_table/u_ram  at    58  bottom R180
  u_lane0/u_lr_table/u_ram  at    122 top    R0
  u_lane1/u_lr_table/u_ram  east  0   bottom R0
}
foreach {name side x row orientation} $placement {
  lassign [macro_size $name] width height
  switch $side {
    west { set left $core_left }
    east { set left [expr {$core_right - $width}] }
    at { set left [expr {$core_left + $x}] }
  }
  set left [expr {round($left / $site_width) * $site_width}]
  if {$row eq "top"} {
    place_macro -macro_name [[find_macro $name] getName] -location [list $left [expr {$core_top - $height}]] -orientation $orientation -exact
    snap_to_m4 $name down
  } else {
    place_macro -macro_name [[find_macro $name] getName] -location [list $left $core_bottom] -orientation $orientation -exact
    snap_to_m4 $name up
  }
  [find_macro $name] setPlacementStatus FIRM
}

# rows, halos and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# slots under 14 um between macro halos or a halo and the core edge get no tap, so they are blocked
set halo [ord::microns_to_dbu 2]
set slot_limit [ord::microns_to_dbu 14]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set edges [list \
  [list [expr {[$core xMin] - 1}] [$core yMin] [$core xMin] [$core yMax]] \
  [list [$core xMax] [$core yMin] [expr {[$core xMax] + 1}] [$core yMax]] \
  [list [$core xMin] [expr {[$core yMin] - 1}] [$core xMax] [$core yMin]] \
  [list [$core xMin] [$core yMax] [$core xMax] [expr {[$core yMax] + 1}]]]
set slots {}
foreach first $boxes {
  lassign $first ax0 ay0 ax1 ay1
  foreach second [concat $boxes $edges] {
    lassign $second bx0 by0 bx1 by1
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$high > $low && $bx0 > $ax1 && $bx0 - $ax1 < $slot_limit} {
      dict set slots [list $ax1 $low $bx0 $high] 1
    }
    if {$high > $low && $ax0 > $bx1 && $ax0 - $bx1 < $slot_limit} {
      dict set slots [list $bx1 $low $ax0 $high] 1
    }
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    if {$high > $low && $by0 > $ay1 && $by0 - $ay1 < $slot_limit} {
      dict set slots [list $low $ay1 $high $by0] 1
    }
    if {$high > $low && $ay0 > $by1 && $ay0 - $by1 < $slot_limit} {
      dict set slots [list $low $by1 $high $ay0] 1
    }
  }
}
foreach slot [dict keys $slots] {
  odb::dbBlockage_create $block {*}$slot
}
puts "floorplan: [dict size $slots] narrow slots blocked"

# pins, in the order of the data flow along each edge
proc box_of {name} {
  set box [[find_macro $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    # Sort the names, not the port objects: the objects are address handles,
    # so sorting them gives an order that changes from one session to the next.
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}
set gap 3.0
lassign [box_of u_buf_a/u_ram] - buf_a_bottom buf_a_right -
lassign [box_of u_buf_b/u_ram] - - buf_b_right buf_b_top
lassign [box_of u_lane0/u_bs_table/u_ram] - - bs0_right -
lassign [box_of u_lane0/u_lr_table/u_ram] lr0_left - - -
lassign [box_of u_lane1/u_bs_table/u_ram] bs1_left - bs1_right -
lassign [box_of u_lane1/u_lr_table/u_ram] lr1_left - - lr1_top

set_io_pin_constraint -group -order -region left:[expr {$buf_b_top + $gap}]-[expr {$buf_a_bottom - $gap}] \
  -pin_names [ports {clk rst_n trk_valid trk_header trk_last trk_data[*] trk_ovf_event trk_ovf_cone}]
set_io_pin_constraint -group -order -region top:[expr {$bs0_right + $gap}]-[expr {$lr0_left - $gap}] \
  -pin_names [ports {vtx_valid vtx_tag[*] vtx_z[*] vtx_zvar[*]}]
set_io_pin_constraint -group -order -region right:[expr {$lr1_top + $gap}]-[expr {$core_top - $gap}] \
  -pin_names [ports {res_valid res_empty res_cone[*] res_pass[*] res_sum[*] res_order[*]}]
set_io_pin_constraint -group -order -region bottom:[expr {$bs1_right + $gap}]-[expr {$lr1_left - $gap}] \
  -pin_names [ports {hclk hresetn ahb_sel ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_ready ahb_addr[*] ahb_wdata[*] ahb_readyout ahb_resp ahb_rdata[*]}]
set_io_pin_constraint -group -order -region bottom:[expr {$buf_b_right + $gap}]-[expr {$bs1_left - $gap}] \
  -pin_names [ports {scan_en scan_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_regions
report_channels

write_db $::env(OUTPUT)
