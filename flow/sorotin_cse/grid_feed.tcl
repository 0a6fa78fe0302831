# Partition and bump feed of the top grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Collect the supply wires of one net on one layer, as {x1 y1 x2 y2}
proc supply_boxes { net layer } {
  set boxes {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

# Find or make a via array that fills one crossing
# The cut sizes and pitches are those of the arrays the grid already uses, which
# pass the deck: V6 0.34 by 0.08 um, V7 0.078 um, V8 0.114 um.
proc via_array { cut_layer width height } {
  set rules {
    V6 {M6 M7 32 308 48 11 11}
    V7 {M7 M8 32 46 46 22 4}
    V8 {M8 M9 40 74 74 39 39}
  }
  lassign [dict get $rules $cut_layer] bottom top cut space_x space_y edge_x edge_y
  set columns [expr { ($width - 2 * $edge_x - $cut) / ($cut + $space_x) + 1 }]
  set rows [expr { ($height - 2 * $edge_y - $cut) / ($cut + $space_y) + 1 }]
  if { $columns < 1 || $rows < 1 } {
    return ""
  }
  set name [format "feed_%s_%d_%d_%dx%d" $cut_layer $width $height $columns $rows]
  set via [[ord::get_db_block] findVia $name]
  if { $via != "NULL" } {
    return $via
  }
  set tech [ord::get_db_tech]
  set array_x [expr { $columns * $cut + ($columns - 1) * $space_x }]
  set array_y [expr { $rows * $cut + ($rows - 1) * $space_y }]
  set via [odb::dbVia_create [ord::get_db_block] $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut_layer]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space_x
  $params setYCutSpacing $space_y
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  foreach side {Bottom Top} {
    $params setX${side}Enclosure [expr { ($width - $array_x) / 2 }]
    $params setY${side}Enclosure [expr { ($height - $array_y) / 2 }]
  }
  $via setViaParams $params
  return $via
}

# Place a via array over the crossing of two boxes
proc add_via { net cut_layer a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr { max($ax1, $bx1) }]
  set y1 [expr { max($ay1, $by1) }]
  set x2 [expr { min($ax2, $bx2) }]
  set y2 [expr { min($ay2, $by2) }]
  set via [via_array $cut_layer [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]]
  if { $via == "" } {
    return 0
  }
  set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  odb::dbSBox_create $wire $via [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }] STRIPE
  return 1
}

proc add_box { net layer box } {
  set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] {*}$box STRIPE
}

# Land supply straps on the centre of every partition's strap pins
# Sign-off ties a hardened block's current to the centres of its supply pins,
# so the top lands VDD and VSS straps right beside that centre line, two of
# each net side by side. They are 0.544 um wide, the widest in M7's width
# table, span the partition's pin straps and meet every M6 pin and M8 strap
# they cross.
set pair_width [to_dbu 0.544]
set strap_end [to_dbu 0.5]
set pair_gap [to_dbu 0.1]
set pair_count 2
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "cse_agent" || [$inst getOrient] ni {R0 MX MY R180} } {
    continue
  }
  set bound [$inst getBBox]
  set mirror_x [expr { [$inst getOrient] in {MY R180} }]
  set mirror_y [expr { [$inst getOrient] in {MX R180} }]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geom [$mpin getGeometry] {
        if { [[$geom getTechLayer] getName] != "M6" } {
          continue
        }
        if { $mirror_x } {
          set x1 [expr { [$bound xMax] - [$geom xMax] }]
          set x2 [expr { [$bound xMax] - [$geom xMin] }]
        } else {
          set x1 [expr { [$bound xMin] + [$geom xMin] }]
          set x2 [expr { [$bound xMin] + [$geom xMax] }]
        }
        if { $mirror_y } {
          set y1 [expr { [$bound yMax] - [$geom yMax] }]
          set y2 [expr { [$bound yMax] - [$geom yMin] }]
        } else {
          set y1 [expr { [$bound yMin] + [$geom yMin] }]
          set y2 [expr { [$bound yMin] + [$geom yMax] }]
        }
        dict lappend pins [$net getName] [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set centre [expr { ([lindex [dict get $pins VDD] 0 0] + [lindex [dict get $pins VDD] 0 2]) / 2 }]
  foreach net {VDD VSS} {
    foreach pin [dict get $pins $net] {
      if { [lindex $pin 0] + [lindex $pin 2] != 2 * $centre } {
        utl::error FLW 997 "[$inst getName]: the $net pins do not share one centre line"
      }
    }
  }

  # Put each net on the side where its own nearest M7 strap already runs
  set west_net VDD
  set nearest ""
  foreach net {VDD VSS} {
    foreach strap [supply_boxes $net M7] {
      lassign $strap x1 y1 x2 y2
      if { $y2 < [$bound yMin] || $y1 > [$bound yMax] } {
        continue
      }
      set distance [expr { min(abs($x1 - $centre), abs($x2 - $centre)) }]
      if { $distance < [to_dbu 4] && ($nearest == "" || $distance < $nearest) } {
        set nearest $distance
        set west_net [expr { ($x1 + $x2) / 2 < $centre ? $net : ($net == "VDD" ? "VSS" : "VDD") }]
      }
    }
  }
  set east_net [expr { $west_net == "VDD" ? "VSS" : "VDD" }]
  # Span the pin straps only: top-level wires reach the partition's edge pins
  # on M7 (top-r7: spine_up_valid[4] at u_agent4's inner edge).
  set pin_ys {}
  foreach net {VDD VSS} {
    foreach pin [dict get $pins $net] {
      lappend pin_ys [lindex $pin 1] [lindex $pin 3]
    }
  }
  set y1 [expr { [tcl::mathfunc::min {*}$pin_ys] - $strap_end }]
  set y2 [expr { [tcl::mathfunc::max {*}$pin_ys] + $strap_end }]
  set straps {}
  for { set index 0 } { $index < $pair_count } { incr index } {
    set inner [expr { $pair_gap / 2 + $index * ($pair_width + $pair_gap) }]
    lappend straps [list $west_net $index [expr { $centre - $inner - $pair_width }] $y1 [expr { $centre - $inner }] $y2]
    lappend straps [list $east_net $index [expr { $centre + $inner }] $y1 [expr { $centre + $inner + $pair_width }] $y2]
  }

  # Draw the straps and their vias
  # A strap keeps the width table's spacing from every other supply strap on
  # M7, so it never merges into a wider shape. Only an outer one may be left out.
  set existing [concat [supply_boxes VDD M7] [supply_boxes VSS M7]]
  foreach entry $straps {
    lassign $entry net index x1 y1 x2 y2
    set strap [list $x1 $y1 $x2 $y2]
    set clear 1
    foreach shape $existing {
      if { [overlap [list [expr { $x1 - $pair_gap }] $y1 [expr { $x2 + $pair_gap }] $y2] $shape] } {
        set clear 0
      }
    }
    if { !$clear && $index == 0 } {
      utl::error FLW 990 "[$inst getName]: no room for the $net centre strap on M7"
    }
    if { !$clear } {
      puts [format "Feed: %s %s strap at x %.3f um left out, too near another strap" \
        [$inst getName] $net [to_um $x1]]
      continue
    }
    add_box $net M7 $strap
    set landings 0
    foreach pin [dict get $pins $net] {
      incr landings [add_via $net V6 $pin $strap]
    }
    set crossings 0
    foreach strap8 [supply_boxes $net M8] {
      if { [overlap $strap $strap8] } {
        incr crossings [add_via $net V7 $strap $strap8]
      }
    }
    puts [format "Feed: %s %s strap at x %.3f to %.3f um, %d pin landings, %d M8 crossings" \
      [$inst getName] $net [to_um $x1] [to_um $x2] $landings $crossings]
  }
  incr partitions
}
if { $partitions == 0 } {
  utl::error FLW 991 "No partition found"
}

# Keep the PLL's region for its own supplies
# The PLL's pins and the straps over it and 13 um around it belong to the PLL,
# as in pdn.tcl. Its pin shapes are no special wires, so the region stands in
# for them (top-r7: a widened strap met VDD_PLL).
set pll_reach [to_dbu 13]
set pll_region {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "cse_pll" } {
    set box [$inst getBBox]
    set pll_region [list [expr { [$box xMin] - $pll_reach }] [expr { [$box yMin] - $pll_reach }] \
      [expr { [$box xMax] + $pll_reach }] [expr { [$box yMax] + $pll_reach }]]
  }
}
if { $pll_region == {} } {
  utl::error FLW 995 "No PLL found"
}

# Widen the M8 and M9 straps
# These layers carry only supplies. Each 1.6 um strap grows evenly to 2.0 um
# on M8 (its widest wire) and to 3.2 um on M9, and stays 1.0 um from any other
# supply's shape, the spacing of wires over 1 um wide.
set strap_width [to_dbu 1.6]
set wide_clearance [to_dbu 1.0]
set core [$block getCoreArea]
set widened 0
foreach {layer wide_width} [list M8 [to_dbu 2.0] M9 [to_dbu 3.2]] {
  set boxes [dict create]
  foreach net {VDD VSS VDD_PLL} {
    dict set boxes $net [supply_boxes $net $layer]
  }
  foreach net {VDD VSS} {
    set foreign [concat {*}[lmap name {VDD VSS VDD_PLL} { expr { $name == $net ? {} : [dict get $boxes $name] } }]]
    lappend foreign $pll_region
    foreach strap [dict get $boxes $net] {
      lassign $strap x1 y1 x2 y2
      set vertical [expr { $layer == "M9" }]
      set across [expr { $vertical ? $x2 - $x1 : $y2 - $y1 }]
      if { $across != $strap_width || [overlap $strap $pll_region] } {
        continue
      }
      set grow [expr { ($wide_width - $strap_width) / 2 }]
      if { $vertical } {
        set low [expr { max($x1 - $grow, [$core xMin]) }]
        set high [expr { min($x2 + $grow, [$core xMax]) }]
      } else {
        set low [expr { max($y1 - $grow, [$core yMin]) }]
        set high [expr { min($y2 + $grow, [$core yMax]) }]
      }
      foreach shape $foreign {
        lassign $shape fx1 fy1 fx2 fy2
        if { $vertical } {
          if { $fy2 + $wide_clearance <= $y1 || $fy1 - $wide_clearance >= $y2 } {
            continue
          }
          set from $fx1
          set to $fx2
          set own_from $x1
          set own_to $x2
        } else {
          if { $fx2 + $wide_clearance <= $x1 || $fx1 - $wide_clearance >= $x2 } {
            continue
          }
          set from $fy1
          set to $fy2
          set own_from $y1
          set own_to $y2
        }
        if { $to <= $own_from } {
          set low [expr { max($low, $to + $wide_clearance) }]
        } elseif { $from >= $own_to } {
          set high [expr { min($high, $from - $wide_clearance) }]
        }
      }
      set low [expr { min($low, $vertical ? $x1 : $y1) }]
      set high [expr { max($high, $vertical ? $x2 : $y2) }]
      if { $high - $low > $strap_width } {
        set wide [expr { $vertical ? [list $low $y1 $high $y2] : [list $x1 $low $x2 $high] }]
        add_box $net $layer $wide
        dict lappend boxes $net $wide
        incr widened
      }
    }
  }
}
puts "Feed: $widened M8 and M9 straps widened"

# Double the M8 straps
# Each 1.6 um M8 strap gets a twin of its net 3 um above it, in the middle of
# the gap to the next strap, cut back 1.0 um from other supplies' shapes. The
# twins meet the M7 and M9 straps of their net with via arrays.
set twin_shift [to_dbu 3]
set twins 0
foreach net {VDD VSS} {
  set foreign [concat {*}[lmap name {VDD VSS VDD_PLL} { expr { $name == $net ? {} : [supply_boxes $name M8] } }]]
  lappend foreign $pll_region
  set own_m7 [supply_boxes $net M7]
  set own_m9 [supply_boxes $net M9]
  foreach strap [supply_boxes $net M8] {
    lassign $strap x1 y1 x2 y2
    if { $y2 - $y1 != $strap_width } {
      continue
    }
    set low [expr { $y1 + $twin_shift }]
    set high [expr { $y2 + $twin_shift }]
    if { $high > [$core yMax] } {
      continue
    }

    # Cut the twin around other supplies' shapes
    set spans [list [list $x1 $x2]]
    foreach shape $foreign {
      lassign $shape fx1 fy1 fx2 fy2
      if { $fy2 + $wide_clearance <= $low || $fy1 - $wide_clearance >= $high } {
        continue
      }
      set cut_from [expr { $fx1 - $wide_clearance }]
      set cut_to [expr { $fx2 + $wide_clearance }]
      set kept {}
      foreach span $spans {
        lassign $span from to
        if { $cut_to <= $from || $cut_from >= $to } {
          lappend kept $span
          continue
        }
        if { $cut_from > $from } {
          lappend kept [list $from $cut_from]
        }
        if { $cut_to < $to } {
          lappend kept [list $cut_to $to]
        }
      }
      set spans $kept
    }

    # Draw the pieces and their vias
    foreach span $spans {
      lassign $span from to
      if { $to - $from < [to_dbu 4] } {
        continue
      }
      set twin [list $from $low $to $high]
      add_box $net M8 $twin
      foreach strap7 $own_m7 {
        if { [overlap $twin $strap7] } {
          add_via $net V7 $strap7 $twin
        }
      }
      # A widened M9 strap holds its 1.6 um core, so only the widest shape of
      # each column gets the array.
      foreach strap9 $own_m9 {
        if { ![overlap $twin $strap9] } {
          continue
        }
        set widest 1
        foreach other $own_m9 {
          if { $other != $strap9 && [overlap $twin $other]
               && [lindex $other 0] <= [lindex $strap9 0] && [lindex $other 2] >= [lindex $strap9 2]
               && [lindex $other 2] - [lindex $other 0] > [lindex $strap9 2] - [lindex $strap9 0] } {
            set widest 0
          }
        }
        if { $widest } {
          add_via $net V8 $twin $strap9
        }
      }
      incr twins
    }
  }
}
puts "Feed: $twins M8 twin straps"
