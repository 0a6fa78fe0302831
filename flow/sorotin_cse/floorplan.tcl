# Top floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Return the first value from start, stepping by step, that meets every
# {pitch residue} pair (all in dbu).
proc snap { start step rules } {
  set value $start
  for { set i 0 } { $i < 100000 } { incr i } {
    set ok 1
    foreach rule $rules {
      lassign $rule pitch residue
      if { [expr { (($value - $residue) % $pitch + $pitch) % $pitch }] != 0 } {
        set ok 0
        break
      }
    }
    if { $ok } {
      return $value
    }
    incr value $step
  }
  utl::error FLW 901 "No grid point from $start meets $rules"
}

# Find the partitions and the PLL
set agents {}
set pll ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "cse_agent" } {
    if { ![regexp {(\d+)$} [$inst getName] -> number] } {
      utl::error FLW 902 "Partition [$inst getName] has no agent number"
    }
    dict set agents $number $inst
  } elseif { $master == "cse_pll" } {
    set pll $inst
  }
}
if { [dict size $agents] != 8 || $pll == "" } {
  utl::error FLW 903 "Expected eight cse_agent and one cse_pll, found [dict size $agents] and '$pll'"
}

set agent_master [[dict get $agents 0] getMaster]
set agent_w [$agent_master getWidth]
set agent_h [$agent_master getHeight]
puts "Partition cse_agent: [to_um $agent_w] x [to_um $agent_h] um"

# Derive the channel from the core width
set channel [expr { ([$core dx] - 4 * $agent_w) / 3 }]
puts "Channel between partitions: [to_um $channel] um"
if { $channel > [to_dbu 12] || $channel < [to_dbu 6] } {
  utl::error FLW 904 "Channel of [to_um $channel] um is outside 6 to 12 um: resize the die"
}

# Snap partitions to the top's tracks: M3 and M5 in x for their edge pins,
# M6 in y for the reserved tracks that the top routes on
set m6_pitch [to_dbu 0.064]
set m6_offset [to_dbu 0.016]
set x_grid [to_dbu 0.144]

# Place the partitions, north row R0 and south row mirrored
# The mirrored copy keeps its reserved M6 tracks on the top's tracks when its
# flipped edge lies half a track pitch off the grid.
# Rows between the core edge and each partition's outer edge hold the buffers
# of the core-link ports, right between the partition's pins and the top's.
set port_rows [to_dbu 4.32]
set north_y [snap [expr { [$core yMax] - $agent_h - $port_rows }] -1 [list [list $m6_pitch 0]]]
set south_y [snap [expr { [$core yMin] + $port_rows }] 1 [list [list $m6_pitch [expr { (2 * $m6_offset - $agent_h) % $m6_pitch }]]]]
dict for {number inst} $agents {
  set column [expr { $number % 4 }]
  set x [expr { [$core xMin] + $column * ($agent_w + $channel) }]
  if { $column == 0 } {
    set x [expr { ($x + $x_grid - 1) / $x_grid * $x_grid }]
  } else {
    set x [expr { round(double($x) / $x_grid) * $x_grid }]
  }
  if { $x + $agent_w > [$core xMax] } {
    set x [expr { ([$core xMax] - $agent_w) / $x_grid * $x_grid }]
  }
  if { $number < 4 } {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.3f %.3f) %s" [$inst getName] [to_um $x] [to_um $y] $orient]
}

# Spine between the rows
set spine_ly [expr { $south_y + $agent_h }]
set spine_uy $north_y
puts "Spine: [to_um $spine_ly] to [to_um $spine_uy] um, [to_um [expr { $spine_uy - $spine_ly }]] um tall"
if { $spine_uy - $spine_ly < [to_dbu 80] } {
  utl::error FLW 909 "Spine of [to_um [expr { $spine_uy - $spine_ly }]] um is under 80 um: make the die taller"
}
set aspect [expr { double([$die dx]) / [$die dy] }]
puts [format "Die: %.3f x %.3f um, %.3f:1" [to_um [$die dx]] [to_um [$die dy]] $aspect]
if { $aspect < 1.6 || $aspect > 1.8 } {
  utl::error FLW 910 [format "Die aspect %.3f:1 is not about 1.7:1" $aspect]
}

# Place the PLL at the spine's west end, its keep-out on the core edge
set keepout [to_dbu 10]
set pll_master [$pll getMaster]
set pll_w [$pll_master getWidth]
set pll_h [$pll_master getHeight]
set pll_x [expr { ([$core xMin] + $keepout + $x_grid - 1) / $x_grid * $x_grid }]
# Its signal pins sit on M4 tracks (0.048 um pitch) relative to its origin.
set pll_y [snap [expr { ($spine_ly + $spine_uy - $pll_h) / 2 }] 1 [list [list $m6_pitch 0] [list [to_dbu 0.048] 0]]]
$pll setOrient R0
$pll setLocation $pll_x $pll_y
$pll setPlacementStatus FIRM
set ko_lx [expr { $pll_x - $keepout }]
set ko_ly [expr { $pll_y - $keepout }]
set ko_ux [expr { $pll_x + $pll_w + $keepout }]
set ko_uy [expr { $pll_y + $pll_h + $keepout }]
puts [format "Placed %s at (%.3f %.3f), keep-out (%.3f %.3f) (%.3f %.3f)" [$pll getName] \
  [to_um $pll_x] [to_um $pll_y] [to_um $ko_lx] [to_um $ko_ly] [to_um $ko_ux] [to_um $ko_uy]]

# Block cells from the keep-out
set blockage [odb::dbBlockage_create $block $ko_lx $ko_ly $ko_ux $ko_uy]

# Open one corridor east of the PLL for its own signal pins
set corridor_ly $ko_uy
set corridor_uy $ko_ly
foreach iterm [$pll getITerms] {
  set type [[$iterm getMTerm] getSigType]
  if { $type == "SIGNAL" || $type == "CLOCK" } {
    set box [$iterm getBBox]
    set corridor_ly [expr { min($corridor_ly, [$box yMin]) }]
    set corridor_uy [expr { max($corridor_uy, [$box yMax]) }]
  }
}
set corridor_ly [expr { $corridor_ly - [to_dbu 1] }]
set corridor_uy [expr { $corridor_uy + [to_dbu 1] }]
puts "PLL corridor: [to_um $corridor_ly] to [to_um $corridor_uy] um, east side"

# Place the obstructions' outer edges against the routing tracks
# A track just far enough from an obstruction for its own wire can still be too
# close for the landing pad of a via on it, which reaches further across the
# edge on the layer above or below. On run r17 the router put an M2 wire on
# the track 29 nm north of the keep-out's edge (an M2 wire needs 27) and
# dropped to it through a VIA23, whose M3 pad then stood 15 nm from the M3
# obstruction (18 needed); the base route and both ECO rounds ended on that
# one spacing violation. Each outer edge moves outward, by the fewest dbu,
# until no track of the layers that run along it lies in such a band: the
# band starts where the track's wire clears the edge and ends where every
# via's pad on a neighbouring layer clears it too. The placement blockage
# stays at 10 um; the obstructions only grow.
proc keepout_bands { axis } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  # Layers whose wires run along an edge across the given axis
  set along [expr { $axis == "y" ? "HORIZONTAL" : "VERTICAL" }]
  set bands {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if { [$layer getDirection] != $along } {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if { $grid == "NULL" } {
      utl::error FLW 915 "No track grid on $name for the keep-out's edges"
    }
    set tracks [expr { $axis == "y" ? [$grid getGridY] : [$grid getGridX] }]
    set clear [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
    set reach $clear
    # Pads of vias on this layer's tracks, on the layers below and above
    foreach via [$tech getVias] {
      set layers {}
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
      if { [lsearch $layers $name] < 0 } {
        continue
      }
      foreach box [$via getBoxes] {
        set other [$box getTechLayer]
        if { [$other getType] != "ROUTING" || [$other getName] == $name } {
          continue
        }
        if { [lsearch {M1 M2 M3 M4 M5 M6 M7} [$other getName]] < 0 } {
          continue
        }
        set half [expr { $axis == "y" ? max(-[$box yMin], [$box yMax]) : max(-[$box xMin], [$box xMax]) }]
        set reach [expr { max($reach, $half + [$other getSpacing]) }]
      }
    }
    lappend bands [list $name $tracks $clear $reach]
  }
  return $bands
}

# Return the edge moved outward (direction +1 or -1) until each track beyond it
# on those layers either can't carry a wire there or clears every via's pad.
proc keepout_edge { value direction bands } {
  for { set shift 0 } { $shift <= 400 } { incr shift } {
    set edge [expr { $value + $direction * $shift }]
    set ok 1
    foreach band $bands {
      lassign $band name tracks clear reach
      # Tracks beyond the edge, nearest first, until they clear every pad
      if { $direction > 0 } {
        set index [expr { [lsearch -integer -sorted -bisect $tracks [expr { $edge - 1 }]] + 1 }]
      } else {
        set index [lsearch -integer -sorted -bisect $tracks $edge]
      }
      while { $index >= 0 && $index < [llength $tracks] } {
        set distance [expr { $direction * ([lindex $tracks $index] - $edge) }]
        if { $distance >= $reach } {
          break
        }
        if { $distance >= $clear } {
          set ok 0
          break
        }
        incr index $direction
      }
      if { !$ok } {
        break
      }
    }
    if { $ok } {
      return $edge
    }
  }
  utl::error FLW 916 "No edge within 400 dbu of $value clears the tracks' via pads"
}

set bands_x [keepout_bands x]
set bands_y [keepout_bands y]
foreach band [concat $bands_x $bands_y] {
  lassign $band name - clear reach
  puts "Keep-out edge band on $name tracks: $clear to $reach dbu from the edge"
}
set ob_lx [keepout_edge $ko_lx -1 $bands_x]
set ob_ux [keepout_edge $ko_ux 1 $bands_x]
set ob_ly [keepout_edge $ko_ly -1 $bands_y]
set ob_uy [keepout_edge $ko_uy 1 $bands_y]
puts [format "Keep-out obstructions (%.3f %.3f) (%.3f %.3f), edges moved out by %d %d %d %d dbu" \
  [to_um $ob_lx] [to_um $ob_ly] [to_um $ob_ux] [to_um $ob_uy] \
  [expr { $ko_lx - $ob_lx }] [expr { $ko_ly - $ob_ly }] [expr { $ob_ux - $ko_ux }] [expr { $ob_uy - $ko_uy }]]

# Keep other wires out of the keep-out on M1 to M7
set pll_ux [expr { $pll_x + $pll_w }]
set pll_uy [expr { $pll_y + $pll_h }]
set keepout_boxes [list \
  [list $ob_lx $ob_ly $ob_ux $pll_y] \
  [list $ob_lx $pll_uy $ob_ux $ob_uy] \
  [list $ob_lx $pll_y $pll_x $pll_uy] \
  [list $pll_ux $pll_y $ob_ux $corridor_ly] \
  [list $pll_ux $corridor_uy $ob_ux $pll_uy]]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  foreach box $keepout_boxes {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

# Leave only M4 open in the corridor
# The PLL's nets leave their M4 pins straight east. With every layer open,
# the router ran five broadcast nets up to 0.6 um into the corridor's mouth
# on M2 to M4 (top-r8). With M4 alone, a wire there can only be a dead end.
foreach name {M1 M2 M3 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] $pll_ux $corridor_ly $ob_ux $corridor_uy
}

# Guide the top logic along the spine
# Each column's merge and broadcast taps stay near the column's centre line,
# facing the spine pins of its two partitions, and the sequencer and remap table
# stay at the die's centre. The register port follows its pins north of the keep-out.
proc column_of { name } {
  if { [regexp {^u_merge/chain_data\[(\d+)\]} $name -> bit] } {
    return [expr { $bit / 256 }]
  } elseif { [regexp {^u_broadcast/tap_data\[(\d+)\]} $name -> bit] } {
    return [expr { $bit / 256 }]
  } elseif { [regexp {^u_broadcast/tap_id\[(\d+)\]} $name -> bit] } {
    return [expr { $bit / 3 }]
  } elseif { [regexp {^u_(merge/chain|broadcast/tap)_valid\[(\d+)\]} $name -> - column] } {
    return $column
  } elseif { [regexp {^u_merge/g_pull\[(\d+)\]\.} $name -> column] } {
    return $column
  }
  return -1
}

proc add_region { name box members } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] \
    {*}[lmap value $box { to_um $value }]]
}

# The placer counts the fixed cells of the whole core (about 2,514 um2 of taps
# and fixed cells) against each region's area, so a region needs more than
# that plus its own cells at the placement density.
set tap_half [to_dbu 17]
set centre_half [to_dbu 30]
set spine_margin [to_dbu 2]
set members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set column [column_of $name]
  if { $column >= 0 } {
    dict lappend members tap$column $inst
  } elseif { [regexp {^u_(seq|remap)/} $name] } {
    dict lappend members centre $inst
  }
}
foreach column {0 1 2 3} {
  set box [[dict get $agents $column] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  add_region tap$column [list [expr { $x - $tap_half }] [expr { $spine_ly + $spine_margin }] \
    [expr { $x + $tap_half }] [expr { $spine_uy - $spine_margin }]] [dict get $members tap$column]
}
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
add_region centre [list [expr { $centre_x - $centre_half }] [expr { $spine_ly + $spine_margin }] \
  [expr { $centre_x + $centre_half }] [expr { $spine_uy - $spine_margin }]] [dict get $members centre]

# Pin helpers
proc pin_layer { mterm } {
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  return [[$box getTechLayer] getName]
}

proc place_edge_pin { name layer x y width length edge } {
  set half [expr { $length / 2 }]
  switch $edge {
    north { set size [list $width $length]; set y [expr { $y - $half }] }
    south { set size [list $width $length]; set y [expr { $y + $half }] }
    east { set size [list $length $width]; set x [expr { $x - $half }] }
    west { set size [list $length $width]; set x [expr { $x + $half }] }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spread count items evenly over a list of positions
proc spread { positions count } {
  set total [llength $positions]
  if { $count > $total } {
    utl::error FLW 905 "$count pins for $total positions"
  }
  set picked {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend picked [lindex $positions [expr { int(($i + 0.5) * $total / $count) }]]
  }
  return $picked
}

proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place each core link pin straight above or below its partition pin
set pin_length 0.5
dict for {number inst} $agents {
  set edge [expr { $number < 4 ? "north" : "south" }]
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if { ![string match core_* $name] } {
      continue
    }
    set port "core${number}_[string range $name 5 end]"
    if { [$block findBTerm $port] == "NULL" } {
      utl::error FLW 906 "No top port $port for [$inst getName]/$name"
    }
    set box [$iterm getBBox]
    set x [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [expr { $edge == "north" ? [to_um [$die yMax]] : 0.0 }]
    place_edge_pin $port [pin_layer $mterm] $x $y [to_um [$box dx]] $pin_length $edge
    incr count
  }
  puts "Placed $count core link pins of agent $number on the $edge edge"
}

# Find the M6 tracks that cross a partition clear of its own M6 shapes
proc free_m6_tracks { inst } {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach obs [$master getObstructions] {
    if { [[$obs getTechLayer] getName] == "M6" } {
      lappend shapes [list [$obs yMin] [$obs yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geom [$mpin getGeometry] {
        if { [$geom getTechLayer] != "NULL" && [[$geom getTechLayer] getName] == "M6" } {
          lappend shapes [list [$geom yMin] [$geom yMax]]
        }
      }
    }
  }
  set placed {}
  foreach shape $shapes {
    lassign $shape lo hi
    if { $orient == "R0" } {
      lappend placed [list [expr { [$box yMin] + $lo }] [expr { [$box yMin] + $hi }]]
    } elseif { $orient == "MX" } {
      lappend placed [list [expr { [$box yMin] + $height - $hi }] [expr { [$box yMin] + $height - $lo }]]
    } else {
      utl::error FLW 907 "[$inst getName] has orientation $orient"
    }
  }
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
  set reach [to_dbu 0.048]
  set free {}
  foreach y [$track_grid getGridY] {
    if { $y - $reach < [$box yMin] || $y + $reach > [$box yMax] } {
      continue
    }
    set clear 1
    foreach shape $placed {
      lassign $shape lo hi
      if { $lo < $y + $reach && $hi > $y - $reach } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free $y
    }
  }
  return $free
}

# Place the memory port pins on the east edge
# The W data and strobe outputs sit over the two east partitions, half on each,
# on the partitions' free M6 tracks. Every input and the other outputs sit in
# the spine's span. An input over a partition reaches the spine only around the
# partition, some 300 um of wire that the port's outside driver would have to
# charge unbuffered (top-r5: axi_rdata 298 ps late, 0.49 ns slew at the pin); an
# output has its own port buffer to drive that wire.
set east_north [dict get $agents 3]
set east_south [dict get $agents 7]
set x_east [to_um [$die xMax]]
set m6_width 0.032
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set spine_tracks {}
foreach y [$m6_grid getGridY] {
  if { $y > $spine_ly + [to_dbu 1] && $y < $spine_uy - [to_dbu 1] } {
    lappend spine_tracks $y
  }
}
proc ports_in { names direction } {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    if { [[$block findBTerm $name] getIoType] == $direction } {
      lappend found $name
    }
  }
  return $found
}
set all_axi [ports_matching axi_*]
set over_partitions [concat [ports_matching axi_wdata*] [ports_matching axi_wstrb*]]
foreach name $over_partitions {
  if { [[$block findBTerm $name] getIoType] != "OUTPUT" } {
    utl::error FLW 945 "$name is not an output and cannot sit over a partition"
  }
}
set in_spine [lsearch -all -inline -not -regexp $all_axi {^axi_w(data|strb)\[}]
# North to south: write address and write handshake outputs, the inputs (B, R
# and the readies), then read address outputs.
set spine_north [ports_in [concat [ports_matching axi_aw*] [ports_matching axi_w*] [ports_matching axi_b*]] OUTPUT]
set spine_south [ports_in [concat [ports_matching axi_ar*] [ports_matching axi_r*]] OUTPUT]
set spine_inputs [ports_in $in_spine INPUT]
set spine_names [concat \
  [lsearch -all -inline -not -regexp $spine_north {^axi_w(data|strb)\[}] $spine_inputs $spine_south]
if { [llength $spine_names] + [llength $over_partitions] != [llength $all_axi] } {
  utl::error FLW 946 "memory port pins: [llength $spine_names] in the spine and\
    [llength $over_partitions] over the partitions, of [llength $all_axi]"
}
set half [expr { [llength $over_partitions] / 2 }]
set groups [list \
  [list [lrange $over_partitions 0 [expr { $half - 1 }]] [free_m6_tracks $east_north]] \
  [list [lrange $over_partitions $half end] [lreverse [free_m6_tracks $east_south]]] \
  [list $spine_names [lreverse $spine_tracks]]]
foreach group $groups {
  lassign $group names tracks
  puts "Placing [llength $names] memory port pins on [llength $tracks] M6 tracks"
  foreach name $names y [spread $tracks [llength $names]] {
    place_edge_pin $name M6 $x_east [to_um $y] $m6_width $pin_length east
  }
}

# Place the west pins above and below the PLL keep-out
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set above {}
set below {}
foreach y [$m4_grid getGridY] {
  if { $y > $ko_uy + [to_dbu 1] && $y < $spine_uy - [to_dbu 1] } {
    lappend above $y
  } elseif { $y > $spine_ly + [to_dbu 1] && $y < $ko_ly - [to_dbu 1] } {
    lappend below $y
  }
}
# Clock and reset pins of the reference side go next to the keep-out.
set above_names [concat clk_ref rst_ref_n [ports_matching reg_*]]
set below_names [concat rst_n test_clk test_mode scan_en clk_core_out \
  [ports_matching scan_in*] [ports_matching scan_out*]]
set m4_width 0.024
foreach names [list $above_names $below_names] tracks [list $above [lreverse $below]] {
  puts "Placing [llength $names] west pins on [llength $tracks] M4 tracks"
  set tracks [lrange $tracks 0 [expr { min([llength $tracks], 4 * [llength $names]) - 1 }]]
  foreach name $names y [spread $tracks [llength $names]] {
    place_edge_pin $name M4 0.0 [to_um $y] $m4_width $pin_length west
  }
}

# Check that every pin is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" } {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] in {PLACED FIRM FIXED LOCKED COVER} } {
        set placed 1
      }
    }
    if { !$placed } {
      lappend unplaced [$bterm getName]
    }
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 908 "[llength $unplaced] pins unplaced: [lrange $unplaced 0 9]"
}
puts "All [llength [$block getBTerms]] pins placed"
