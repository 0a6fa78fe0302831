# Top power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Find the PLL and its keep-out
set pll ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "cse_pll" } {
    set pll $inst
  }
}
set region ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set inner [$pll getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= [$inner xMin] && [$box yMin] <= [$inner yMin] &&
       [$box xMax] >= [$inner xMax] && [$box yMax] >= [$inner yMax] } {
    set region $box
  }
}
if { $pll == "" || $region == "" || [$pll getOrient] != "R0" } {
  utl::error FLW 920 "No PLL in R0 or no keep-out around it"
}

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern "^[$pll getName]\$" -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# Close the PLL corridor while the grid is drawn
set pll_box [$pll getBBox]
set corridor {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend corridor [odb::dbObstruction_create $block [$tech findLayer $name] \
    [$pll_box xMax] [$pll_box yMin] [$region xMax] [$pll_box yMax]]
}

# Draw rails, spine straps and M7 straps
# M7 straps cross the partitions and land on their M6 strap pins. The V6 arrays
# keep a 0.34 by 0.08 um cut pitch, since pdngen's own pitch breaks V6 spacing.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 5.456 -pitch 12.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name partitions -macro -cells cse_agent -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

foreach obstruction $corridor {
  odb::dbObstruction_destroy $obstruction
}

# Bump array
# Bumps sit on a square array of 36 um, VDD and VSS alternating like a chessboard,
# so each supply has a bump every 51 um on the diagonal. One column passes over the
# PLL's first VDD_PLL strap, with two rows inside the keep-out for the VDD_PLL bumps.
set bump_pitch [to_dbu 36]
set pll_supply {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if { $net == "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geom [$mpin getGeometry] {
      set layer [[$geom getTechLayer] getName]
      lassign [$pll getLocation] origin_x origin_y
      lappend pll_supply [list [$net getName] $layer [expr { $origin_x + [$geom xMin] }] \
        [expr { $origin_y + [$geom yMin] }] [expr { $origin_x + [$geom xMax] }] [expr { $origin_y + [$geom yMax] }]]
    }
  }
}
set pll_straps [lsort -integer -index 2 [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $pll_supply VDD_PLL] M9]]
if { [llength $pll_straps] == 0 } {
  utl::error FLW 921 "The PLL has no VDD_PLL shape on M9"
}
lassign [lindex $pll_straps 0] - - strap_lx - strap_ux -
set column_x [expr { ($strap_lx + $strap_ux) / 2 }]
set row_y [expr { ([$pll_box yMin] + [$pll_box yMax] - $bump_pitch) / 2 }]
set first_x [expr { $column_x - (($column_x - [$core xMin]) / $bump_pitch) * $bump_pitch }]
set first_y [expr { $row_y - (($row_y - [$core yMin]) / $bump_pitch) * $bump_pitch }]

# Upper mesh
# M9 and M8 carry VDD and VSS pairs on a 12 um pitch, a third of the bump pitch,
# 3 um either side of every bump column and row, so each bump lands on a strap of
# its own supply. Neither supply crosses the PLL's keep-out. Straps over the PLL
# and 13 um past its keep-out belong to the PLL alone.
set strap_w [to_dbu 1.6]
set strap_pitch [to_dbu 12]
set strap_shift [to_dbu 3]
set reach [to_dbu 13]
set wires [dict create]

proc add_strap { net layer x1 y1 x2 y2 } {
  upvar 1 wires wires
  if { ![dict exists $wires $net] } {
    dict set wires $net [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  }
  odb::dbSBox_create [dict get $wires $net] [[ord::get_db_tech] findLayer $layer] \
    $x1 $y1 $x2 $y2 STRIPE
}

# Draw a strap along one axis, leaving out one span of the other axis
proc add_strap_around { net layer along lo hi width skip_lo skip_hi } {
  upvar 1 wires wires
  set half [expr { $width / 2 }]
  foreach span [list [list $lo $skip_lo] [list $skip_hi $hi]] {
    lassign $span from to
    if { $to - $from < [to_dbu 1] } {
      continue
    }
    if { $layer == "M9" } {
      add_strap $net $layer [expr { $along - $half }] $from [expr { $along + $half }] $to
    } else {
      add_strap $net $layer $from [expr { $along - $half }] $to [expr { $along + $half }]
    }
  }
}

set start_x [expr { $first_x - $strap_shift - ($first_x - $strap_shift - [$core xMin]) / $strap_pitch * $strap_pitch }]
for { set x $start_x } { $x + $strap_w / 2 < [$core xMax] } { incr x $strap_pitch } {
  foreach net {VDD VSS} center [list $x [expr { $x + 2 * $strap_shift }]] {
    if { $center - $strap_w / 2 < [$core xMin] || $center + $strap_w / 2 > [$core xMax] } {
      continue
    }
    if { $center + $strap_w / 2 > [$region xMin] && $center - $strap_w / 2 < [$region xMax] } {
      add_strap_around $net M9 $center [$core yMin] [$core yMax] $strap_w \
        [expr { [$region yMin] - $reach }] [expr { [$region yMax] + $reach }]
    } else {
      add_strap_around $net M9 $center [$core yMin] [$core yMax] $strap_w [$core yMax] [$core yMax]
    }
  }
}
set start_y [expr { $first_y - $strap_shift - ($first_y - $strap_shift - [$core yMin]) / $strap_pitch * $strap_pitch }]
for { set y $start_y } { $y + $strap_w / 2 < [$core yMax] } { incr y $strap_pitch } {
  foreach net {VDD VSS} center [list $y [expr { $y + 2 * $strap_shift }]] {
    if { $center - $strap_w / 2 < [$core yMin] || $center + $strap_w / 2 > [$core yMax] } {
      continue
    }
    if { $center + $strap_w / 2 > [$region yMin] && $center - $strap_w / 2 < [$region yMax] } {
      add_strap_around $net M8 $center [$core xMin] [$core xMax] $strap_w \
        [expr { [$region xMin] - $reach }] [expr { [$region xMax] + $reach }]
    } else {
      add_strap_around $net M8 $center [$core xMin] [$core xMax] $strap_w [$core xMax] [$core xMax]
    }
  }
}

# Extend the PLL's supply shapes: VSS out of the keep-out to the mesh on both layers,
# VDD_PLL across the keep-out on M9 to its bumps
foreach shape $pll_supply {
  lassign $shape net layer x1 y1 x2 y2
  if { $net == "VSS" && $layer == "M9" } {
    # Stop 2 um short of the reach's edge on M9 too, where a VDD strap that
    # overlaps the pin's column resumes (top-r6: a short at its south end).
    add_strap VSS M9 $x1 [expr { [$region yMin] - $reach + [to_dbu 2] }] \
      $x2 [expr { [$region yMax] + $reach - [to_dbu 2] }]
  } elseif { $net == "VSS" && $layer == "M8" } {
    # Stop 2 um short of the VDD straps that resume at the reach's edge on
    # the same tracks, or the two meet end to end (a short on M8).
    add_strap VSS M8 [$core xMin] $y1 [expr { [$region xMax] + $reach - [to_dbu 2] }] $y2
  } elseif { $net == "VDD_PLL" && $layer == "M9" } {
    add_strap VDD_PLL M9 $x1 [$region yMin] $x2 [$region yMax]
  }
}

# Join the VDD_PLL straps in the keep-out ring, north and south of the PLL
if { [llength $pll_straps] > 1 } {
  set west [lindex $pll_straps 0 2]
  set east [lindex $pll_straps end 4]
  foreach y [list [expr { ([$region yMin] + [$pll_box yMin]) / 2 }] \
                  [expr { ([$region yMax] + [$pll_box yMax]) / 2 }]] {
    add_strap VDD_PLL M8 $west [expr { $y - $strap_w / 2 }] $east [expr { $y + $strap_w / 2 }]
  }
}

# Add the vias of the upper layers
# V8 arrays keep a 0.114 um cut pitch, or the GDS gets off-grid cuts.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL
define_pdn_grid -name upper -existing
add_pdn_connect -grid upper -layers {M7 M8}
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114
pdngen

# Write the bump list for sign-off
# Each bump feeds its supply's M9 strap at three points 5 um apart, standing in
# for the pad over it.
set lines {}
set counts [dict create]
for { set row 0 } { $first_y + $row * $bump_pitch < [$core yMax] } { incr row } {
  set y [expr { $first_y + $row * $bump_pitch }]
  for { set column 0 } { $first_x + $column * $bump_pitch < [$core xMax] } { incr column } {
    set x [expr { $first_x + $column * $bump_pitch }]
    set net [expr { ($row + $column) % 2 ? "VSS" : "VDD" }]
    set strap_x [expr { $net == "VDD" ? $x - $strap_shift : $x + $strap_shift }]
    if { $x > [$region xMin] && $x < [$region xMax] && $y > [$region yMin] && $y < [$region yMax] } {
      set net VDD_PLL
      set strap_x $x
    } elseif { $x > [$region xMin] - $reach && $x < [$region xMax] + $reach &&
               $y > [$region yMin] - $reach && $y < [$region yMax] + $reach } {
      continue
    }
    if { $strap_x < [$core xMin] + $strap_w || $strap_x > [$core xMax] - $strap_w } {
      continue
    }
    dict incr counts $net
    foreach dy [list [to_dbu -5] 0 [to_dbu 5]] {
      set point_y [expr { min(max($y + $dy, [$core yMin] + $strap_w), [$core yMax] - $strap_w) }]
      dict lappend lines $net [format {["M9", %.3f, %.3f]} [to_um $strap_x] [to_um $point_y]]
    }
  }
}
set path $::env(RESULTS_DIR)/bumps.toml
set stream [open $path w]
puts $stream "# Bump feed points of the top, written by flow/sorotin_cse/pdn.tcl"
puts $stream "\[power\]"
dict for {net points} $lines {
  puts $stream "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $stream
puts "Bumps: [dict get $counts VDD] VDD, [dict get $counts VSS] VSS, [dict get $counts VDD_PLL] VDD_PLL, written to $path"

# Feed the partitions' pin centres and the bump pads
source $::env(PROJECT_DIR)/flow/sorotin_cse/grid_feed.tcl
