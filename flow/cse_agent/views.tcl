# Partition hand-off views

# Each corner is written in a session of its own: with several corners loaded,
# write_timing_model gives every view the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $library_lists $corner]} {
  utl::error FLW 960 "unknown view corner $corner"
}
file mkdir $views

# Load the final layout with this corner's cells
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the implementation constraints against the built tree
# They give the clock port no driving cell, which write_timing_model would
# otherwise count into every arc.
set ::clock_tree_built 1
source $::env(AGENT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name cse_agent_$corner $views/cse_agent_$corner.lib
puts "Wrote $views/cse_agent_$corner.lib"

# Give the clock pin the tree's insertion delay
# write_timing_model leaves it out. The top's tree builder reads it as
# max_clock_tree_path and min_clock_tree_path, and starts the partition's
# branch that much ahead of the top's registers.
set insertion [mean_clock_arrival clk_core]
if {$insertion <= 0} {
  utl::error FLW 961 "no clock arrival at the partition's registers"
}
set clock_pin_timing ""
foreach type {max_clock_tree_path min_clock_tree_path} {
  append clock_pin_timing [format {      timing() {
        timing_type : %s;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("%.2f"); }
        cell_fall(scalar) { values("%.2f"); }
      }
} $type $insertion $insertion]
}
set input [open $views/cse_agent_$corner.lib]
set library [read $input]
close $input
set count [regsub {(\n    pin\("clk"\) \{\n(?:      [^\n]*\n)*?)(    \})} $library "\\1[string map {\\ \\\\ & \\&} $clock_pin_timing]\\2" library]
if {$count != 1} {
  utl::error FLW 962 "no clk pin group in $views/cse_agent_$corner.lib"
}
set output [open $views/cse_agent_$corner.lib w]
puts -nonewline $output $library
close $output
puts [format "Insertion delay at the %s corner: %.1f ps, on the clk pin" $corner $insertion]

if {$corner != "typical"} {
  exit
}

# Write the abstract: M1 to M5 blocked whole, M6 and V5 only where the partition has shapes
# The stock abstract blocks all of M6, which would take the reserved tracks
# from the top. The exact M6 shapes come from an unbloated abstract.
set exact $views/cse_agent_exact.lef
set blocked $views/cse_agent_blocked.lef
write_abstract_lef -bloat_factor 0 $exact
write_abstract_lef -bloat_occupied_layers $blocked

set m6_shapes {}
set input [open $exact]
set in_obstruction 0
set layer ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obstruction && $layer == "M6" && [regexp {^\s*RECT} $line]} {
    lappend m6_shapes $line
  }
}
close $input

# Collect the partition's V5 cuts
# write_abstract_lef leaves out the cut layers. The top's router then cannot see
# the partition's own via at the end of a pin and can land its via on the pin
# 32 nm from it, under the 33 nm V5 spacing. Every V5 cut is written as an obstruction.
proc via_cut_shapes {via x y layer} {
  set shapes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] != $layer} {
      continue
    }
    lappend shapes [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [ord::dbu_to_microns [expr {$x + [$box xMin]}]] [ord::dbu_to_microns [expr {$y + [$box yMin]}]] \
      [ord::dbu_to_microns [expr {$x + [$box xMax]}]] [ord::dbu_to_microns [expr {$y + [$box yMax]}]]]
  }
  return $shapes
}

set block [ord::get_db_block]
set decoder [odb::dbWireDecoder]
set v5_shapes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }
      lassign [$decoder getPoint] x y
      lappend v5_shapes {*}[via_cut_shapes $via $x $y V5]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via == "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      lappend v5_shapes {*}[via_cut_shapes $via $x $y V5]
    }
  }
}
if {[llength $v5_shapes] == 0} {
  utl::error FLW 963 "no V5 cut found in the partition's routing"
}

set input [open $blocked]
set output [open $views/cse_agent.lef w]
set in_obstruction 0
set layer ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer == "M6"} {
      puts $output $line
      foreach shape $m6_shapes {
        puts $output $shape
      }
      puts $output "    LAYER V5 ;"
      foreach shape $v5_shapes {
        puts $output $shape
      }
      continue
    }
  } elseif {$in_obstruction && $layer == "M6"} {
    continue
  }
  puts $output $line
}
close $output
close $input
file delete $exact $blocked
puts "Wrote $views/cse_agent.lef with [llength $m6_shapes] M6 and [llength $v5_shapes] V5 obstruction shapes"

# Count the reserved M6 tracks that the abstract's M6 obstructions come too close to
# A track is free when a wire on it keeps the spacing to every shape: 0.032 um,
# or 0.072 um to a shape wider than 0.1 um (the straps).
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set m6_pitch 0.064
set m6_first 0.016
set m6_half_width 0.016
set m6_spacing 0.032
set m6_wide_spacing 0.072
set steps [expr {round(($height - 2 * $m6_first) / $m6_pitch)}]
set phase [expr {(2 * $steps) % 3}]
set reserved 0
set touched 0
for {set track $phase} {$track <= $steps} {incr track 3} {
  incr reserved
  set y [expr {$m6_first + $track * $m6_pitch}]
  foreach shape $m6_shapes {
    lassign [regexp -inline -all {[-0-9.]+} $shape] x0 y0 x1 y1
    set reach [expr {$m6_half_width + ($y1 - $y0 > 0.1 ? $m6_wide_spacing : $m6_spacing)}]
    if {$y + $reach > $y0 + 0.0005 && $y - $reach < $y1 - 0.0005} {
      incr touched
      break
    }
  }
}
puts [format "Abstract: %d of %d reserved M6 tracks free of obstruction (%.1f%%)" \
  [expr {$reserved - $touched}] $reserved [expr {100.0 * ($reserved - $touched) / $reserved}]]
