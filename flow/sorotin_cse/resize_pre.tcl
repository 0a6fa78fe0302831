# Pull spine cells out of the partition rows

# The rows between the partitions and the die's north and south edges hold the
# core-link port buffers. Global placement also leaves memory-port cells there,
# and inside the partitions' outlines, where they pull toward the east-edge pins
# that the memory port has over the partitions. Legalized in those rows, the W
# data outputs crossed each partition twice (top-r6). Such cells go to the
# spine's edge below or above their partition, so that the wire over the
# partition starts at a driver in the spine.
set block [ord::get_db_block]
set north_edge {}
set south_edge {}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "cse_agent" } {
    continue
  }
  set box [$inst getBBox]
  lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set center_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $center_y > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2 } {
    lappend north_edge [$box yMin]
  } else {
    lappend south_edge [$box yMax]
  }
}
if { [llength $north_edge] != 4 || [llength $south_edge] != 4 } {
  utl::error FLW 940 "expected four partitions on each side of the spine"
}
set spine_top [tcl::mathfunc::min {*}$north_edge]
set spine_bottom [tcl::mathfunc::max {*}$south_edge]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Keep the core-link and scan port buffers beside their pins
proc on_edge_port { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [regexp {^(core\d|scan_)} [$bterm getName]] } {
        return 1
      }
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || [$master getType] != "CORE" } {
    continue
  }
  lassign [$inst getLocation] x y
  set center_y [expr { $y + [$master getHeight] / 2 }]
  if { $center_y < $spine_top && $center_y > $spine_bottom } {
    continue
  }
  if { [on_edge_port $inst] } {
    continue
  }
  if { $center_y >= $spine_top } {
    set new_y [expr { $spine_top - 2 * $row_height }]
  } else {
    set new_y [expr { $spine_bottom + $row_height }]
  }
  $inst setLocation $x $new_y
  incr moved
}
puts "Spine: moved $moved cells from the partition rows to the spine's edge"
