# Supply straps meeting end to end

# Trim each VSS strap on M9 that touches a VDD strap's end on the same layer,
# 2 um back from the meeting point. The PLL's VSS extension met a VDD strap
# this way in top-r6, a short that pdn.tcl now avoids; on a grid that it built
# this finds nothing.
set block [ord::get_db_block]
set gap [ord::microns_to_dbu 2]
set vdd_boxes {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == "M9" } {
      lappend vdd_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set trims {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "M9" } {
      continue
    }
    set lx [$sbox xMin]; set ly [$sbox yMin]; set ux [$sbox xMax]; set uy [$sbox yMax]
    set new_ly $ly
    set new_uy $uy
    foreach box $vdd_boxes {
      lassign $box vlx vly vux vuy
      if { $vlx >= $ux || $vux <= $lx } {
        continue
      }
      if { $vuy >= $ly && $vly < $ly } {
        set new_ly [expr { max($new_ly, $vuy + $gap) }]
      }
      if { $vly <= $uy && $vuy > $uy } {
        set new_uy [expr { min($new_uy, $vly - $gap) }]
      }
    }
    if { $new_ly != $ly || $new_uy != $uy } {
      if { $new_uy <= $new_ly } {
        utl::error FLW 986 "VSS strap on M9 at ([ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]) lies within VDD straps"
      }
      lappend trims [list $swire $sbox $new_ly $new_uy]
    }
  }
}

# Replace the trimmed straps
foreach trim $trims {
  lassign $trim swire sbox new_ly new_uy
  set lx [$sbox xMin]
  set ux [$sbox xMax]
  odb::dbSBox_create $swire [$sbox getTechLayer] $lx $new_ly $ux $new_uy STRIPE
  odb::dbSBox_destroy $sbox
  puts [format "Trimmed the VSS strap on M9 at x %.3f um to y %.3f to %.3f um" \
    [ord::dbu_to_microns $lx] [ord::dbu_to_microns $new_ly] [ord::dbu_to_microns $new_uy]]
}
puts "Grid trim: [llength $trims] VSS straps on M9 trimmed"
