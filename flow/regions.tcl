# a macro by its hierarchical name, whether the netlist kept the hierarchy or escaped it
proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $path} {
      return $inst
    }
  }
  error "no macro $path"
}

# placement regions of the floorplan, from the macros found by name
proc region_edges {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buf_a [[find_macro u_buf_a/u_ram] getBBox]
  set buf_b [[find_macro u_buf_b/u_ram] getBBox]
  set bs0 [[find_macro u_lane0/u_bs_table/u_ram] getBBox]
  set lr0 [[find_macro u_lane0/u_lr_table/u_ram] getBBox]
  return [dict create \
    link_right [$bs0 xMin] link_bottom [$buf_b yMax] link_top [$buf_a yMin] \
    lane_boundary [expr {[$core yMin] + [ord::microns_to_dbu 60]}] back_left [$lr0 xMax]]
}

proc region_of {edges x y} {
  if {$x < [dict get $edges link_right] && $y > [dict get $edges link_bottom] && $y < [dict get $edges link_top]} {
    return link
  }
  if {$y < [dict get $edges lane_boundary]} {
    return lane1
  }
  if {$x >= [dict get $edges back_left]} {
    return back_end
  }
  return lane0
}

proc report_regions {} {
  set block [ord::get_db_block]
  set edges [region_edges]
  set free [dict create link 0.0 lane0 0.0 lane1 0.0 back_end 0.0]
  set used $free
  set cuts [list [dict get $edges link_right] [dict get $edges back_left]]

  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set height [ord::dbu_to_microns [$box dy]]
    set points [list [$box xMin]]
    foreach cut $cuts {
      if {$cut > [$box xMin] && $cut < [$box xMax]} { lappend points $cut }
    }
    lappend points [$box xMax]
    foreach left [lrange $points 0 end-1] right [lrange $points 1 end] {
      set region [region_of $edges [expr {($left + $right) / 2}] $y]
      dict set free $region [expr {[dict get $free $region] + [ord::dbu_to_microns [expr {$right - $left}]] * $height}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set region [region_of $edges [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    dict set free $region [expr {max(0.0, [dict get $free $region] - $area)}]
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set region [region_of $edges [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set used $region [expr {[dict get $used $region] + $area}]
  }

  puts "region    free_um2  cells_um2  density_pct"
  dict for {region area} $free {
    set cells [dict get $used $region]
    puts [format "%-8s %9.1f %10.1f %12.1f" $region $area $cells [expr {$area > 0 ? 100.0 * $cells / $area : 0.0}]]
  }
}

# width of the channel in front of each macro's pin edge, up to the next macro or the core edge
proc report_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  puts "macro                       pin_edge  channel_um"
  foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} break
    }
    set pin [$iterm getBBox]
    set east [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2}]
    set reach [expr {$east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    foreach other $macros {
      if {$other eq $inst} continue
      set obstacle [$other getBBox]
      if {[$obstacle yMax] <= [$box yMin] || [$obstacle yMin] >= [$box yMax]} continue
      if {$east && [$obstacle xMin] >= [$box xMax]} {
        set reach [expr {min($reach, [$obstacle xMin] - [$box xMax])}]
      }
      if {!$east && [$obstacle xMax] <= [$box xMin]} {
        set reach [expr {min($reach, [$box xMin] - [$obstacle xMax])}]
      }
    }
    puts [format "%-27s %-9s %10.2f" [$inst getName] [expr {$east ? "east" : "west"}] [ord::dbu_to_microns $reach]]
  }
}
