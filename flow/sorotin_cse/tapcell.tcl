# Rows and taps

set block [ord::get_db_block]

# Cut the rows out of the PLL keep-out, so that no rail enters it
# The keep-out is the hard placement blockage around the PLL.
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set keepout [$blockage getBBox]
  # Keep rows a rail's clearance away, or pdngen trims the rail next to the
  # keep-out's obstructions and strands the cells below it.
  set margin [ord::microns_to_dbu 0.3]
  set area_lx [expr { [$keepout xMin] - $margin }]
  set area_ly [expr { [$keepout yMin] - $margin }]
  set area_ux [expr { [$keepout xMax] + $margin }]
  set area_uy [expr { [$keepout yMax] + $margin }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $area_uy || [$box yMax] <= $area_ly ||
         [$box xMin] >= $area_ux || [$box xMax] <= $area_lx } {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    set west_sites [expr { ($area_lx - [$box xMin]) / $site_w }]
    set east_x [expr { [$box xMin] + (($area_ux - [$box xMin] + $site_w - 1) / $site_w) * $site_w }]
    set east_sites [expr { ([$box xMax] - $east_x) / $site_w }]
    odb::dbRow_destroy $row
    # Drop slivers, which would hold only endcaps and strand their rails.
    set min_sites [expr { [ord::microns_to_dbu 2.5] / $site_w }]
    if { $west_sites >= $min_sites } {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west_sites $site_w
    }
    if { $east_sites >= $min_sites } {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_w
    }
  }
}

# Fix the root clock multiplexers at the mouth of the PLL corridor, where the
# trunk east along the spine starts
# The macro placer refuses fixed cells, so this waits until the macros are placed.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "cse_pll" } {
    set pll $inst
  }
}
set corridor_ly [[$pll getBBox] yMax]
set corridor_uy [[$pll getBBox] yMin]
foreach iterm [$pll getITerms] {
  if { [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
    set corridor_ly [expr { min($corridor_ly, [[$iterm getBBox] yMin]) }]
    set corridor_uy [expr { max($corridor_uy, [[$iterm getBBox] yMax]) }]
  }
}
set mux_y [expr { ($corridor_ly + $corridor_uy) / 2 }]
set mux_x [expr { [$keepout xMax] + [ord::microns_to_dbu 1] }]
foreach inst [$block getInsts] {
  if { ![regexp {^u_clock_reset/u_\w+_clk_mux/} [$inst getName]] } {
    continue
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $mux_y && [$box yMax] > $mux_y && [$box xMin] <= $mux_x && [$box xMax] > $mux_x } {
      set site_w [[$row getSite] getWidth]
      set site_x [expr { [$box xMin] + ($mux_x - [$box xMin] + $site_w - 1) / $site_w * $site_w }]
      $inst setOrient [$row getOrient]
      $inst setLocation $site_x [$box yMin]
      $inst setPlacementStatus FIRM
      puts [format "Placed %s at (%.3f %.3f)" [$inst getName] \
        [ord::dbu_to_microns $site_x] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  set mux_y [expr { $mux_y - [ord::microns_to_dbu 0.54] }]
}

# Insert taps, cutting the rows around the partitions
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Fix a group of cells in the free rows nearest a point, between the taps
proc fix_cells_near { block cells x y half what } {
  set near_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] <= $x - $half && [$box xMax] >= $x + $half } {
      lappend near_rows [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }] $row]
    }
  }
  set near_rows [lsort -integer -index 0 $near_rows]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box xMax] > $x - $half &&
         [$box xMin] < $x + $half } {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }
  set row_index 0
  set cursor ""
  # Take the cells in the order of their names. The list holds database
  # handles, whose text is an address that changes from one run to the next,
  # so sorting the handles themselves placed the group in another order on
  # every run.
  set named {}
  foreach inst $cells {
    lappend named [list [$inst getName] $inst]
  }
  foreach entry [lsort -dictionary -index 0 $named] {
    set inst [lindex $entry 1]
    set width [[$inst getMaster] getWidth]
    while { 1 } {
      if { $row_index >= [llength $near_rows] } {
        utl::error FLW 931 "No room for $what near ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y])"
      }
      set row [lindex $near_rows $row_index 1]
      set box [$row getBBox]
      set site_w [[$row getSite] getWidth]
      if { $cursor == "" } {
        set cursor [expr { [$box xMin] + ($x - $half - [$box xMin]) / $site_w * $site_w }]
      }
      set moved 1
      while { $moved } {
        set moved 0
        foreach cell $taken {
          lassign $cell lx ly ux
          if { $ly == [$box yMin] && $lx < $cursor + $width && $ux > $cursor } {
            set cursor [expr { [$box xMin] + ($ux - [$box xMin] + $site_w - 1) / $site_w * $site_w }]
            set moved 1
          }
        }
      }
      if { $cursor + $width <= $x + $half } {
        break
      }
      incr row_index
      set cursor ""
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $cursor [$box yMin] [expr { $cursor + $width }]]
    set cursor [expr { $cursor + ($width + $site_w - 1) / $site_w * $site_w }]
  }
  puts [format "Fixed %d cells of %s around (%.3f %.3f) in %d rows" \
    [llength $cells] $what [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr { $row_index + 1 }]]
}

proc cells_matching { block pattern } {
  set cells {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend cells $inst
    }
  }
  if { [llength $cells] == 0 } {
    utl::error FLW 930 "No cell matches $pattern"
  }
  return $cells
}

# Fix the core reset synchronizer east of the centre, in the middle of the
# spine in line with the channel between columns 2 and 3, about equally far
# from the ten distribution copies that it clears and releases.
set agents [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "cse_agent" && [regexp {(\d+)$} [$inst getName] -> number] } {
    dict set agents $number $inst
  }
}
set reset_x [expr { ([[[dict get $agents 2] getBBox] xMax] + [[[dict get $agents 3] getBBox] xMin]) / 2 }]
set reset_y [expr { ([[[dict get $agents 6] getBBox] yMax] + [[[dict get $agents 2] getBBox] yMin]) / 2 }]
fix_cells_near $block [cells_matching $block u_clock_reset/u_core_reset_sync/*] \
  $reset_x $reset_y [ord::microns_to_dbu 6] "the core reset synchronizer"

# Fix each partition's reset copy in the spine right beside the partition's
# rst_n pin. The partition's views give rst_n a combinational arc to its
# core-link valid outputs, so the copy register starts that path at the pin.
dict for {number agent} $agents {
  set pin [$agent findITerm rst_n]
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set agent_box [$agent getBBox]
  # The partition's rst_n pin is on its inner edge, which faces the spine
  if { [$box yMin] - [$agent_box yMin] < [$agent_box yMax] - [$box yMax] } {
    set pin_y [expr { [$agent_box yMin] - [ord::microns_to_dbu 3] }]
  } else {
    set pin_y [expr { [$agent_box yMax] + [ord::microns_to_dbu 3] }]
  }
  fix_cells_near $block [cells_matching $block u_clock_reset/u_reset_copy_agent$number/*] \
    $pin_x $pin_y [ord::microns_to_dbu 3] "the reset copy of u_agent$number"
}
