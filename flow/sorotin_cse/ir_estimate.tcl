# Static drop on the bump array

# Each partition draws AGENT_MW (four staging SRAMs at 2 mW and its logic) and
# the PLL 3 mW on VDD_PLL. The top's cells take their power from IR_POWER, the
# instance table of a power run, or else share TOP_MW by area.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(IR_ODB)] ? $::env(IR_ODB) : "3_3_place_gp.odb" }]
load_design $stage 2_floorplan.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set agent_mw [expr { [info exists ::env(AGENT_MW)] ? $::env(AGENT_MW) : 25.0 }]
set top_mw [expr { [info exists ::env(TOP_MW)] ? $::env(TOP_MW) : 15.0 }]
set pll_mw 3.0
set supply 0.7

# Give M8 and M9 M7's resistance, 0.401 ohm per square, as sign-off does
# The solver takes a layer's set_layer_rc value wherever there is one, which
# the platform gives M1 to M7 and the vias, at the values sign-off uses. The
# database's resistance counts only on M8 and M9, so a change to any other
# layer must go through set_layer_rc.
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [expr { 1.25311E-02 * 1000 * 0.032 }]
}

# Read the power of the top's cells from a power run, if given
# The table (instance, cell, then the total in W last) leaves the partitions at
# zero, so they keep AGENT_MW.
set measured [dict create]
if { [info exists ::env(IR_POWER)] } {
  set stream [open $::env(IR_POWER)]
  gets $stream
  while { [gets $stream line] >= 0 } {
    set fields [split $line "\t"]
    dict set measured [lindex $fields 0] [lindex $fields end]
  }
  close $stream
  puts "Power: [dict size $measured] instances read from $::env(IR_POWER)"
}

# Spread the power over the logic cells
proc draws_power { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$inst isPlaced] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} }]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [draws_power $inst] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "cse_agent" } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $agent_mw / 1000 }]
  } elseif { [$master getName] == "cse_pll" } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $pll_mw / 1000 }]
  } elseif { [dict exists $measured [string map {\\ {}} [$inst getName]]] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $measured [string map {\\ {}} [$inst getName]]]
  } elseif { [dict size $measured] == 0 && $cell_area > 0 && [draws_power $inst] } {
    set share [expr { double([$master getWidth] * [$master getHeight]) / $cell_area }]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $top_mw / 1000 * $share }]
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}

# Read the bump feed points
set stream [open $::env(RESULTS_DIR)/bumps.toml]
set text [read $stream]
close $stream
set sources [dict create]
foreach {- net body} [regexp -all -inline {sources\.(\w+) = \[((?:\s*\[[^]]*\],?)*)\s*\]} $text] {
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $body] {
    dict lappend sources $net [list $layer $x $y]
  }
}
set read_points 0
dict for {net points} $sources {
  incr read_points [llength $points]
  puts "Bumps: [llength $points] feed points on $net"
}
if { $read_points == 0 || $read_points != [regexp -all {\["M9"} $text] } {
  utl::error FLW 940 "Read $read_points of [regexp -all {\["M9"} $text] feed points from bumps.toml"
}

# Feed each net at its points only
# Each point becomes a square as wide as the wire under it, moved into that
# wire, as sign-off makes them.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VDD_PLL -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
dict for {net points} $sources {
  set port [odb::dbBTerm_create [$block findNet $net] ${net}_bumps]
  $port setSigType [[$block findNet $net] getSigType]
  set pin [odb::dbBPin_create $port]
  set layers [lsort -unique [lmap point $points { lindex $point 0 }]]
  set wires {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in $layers } {
        lappend wires $box
      }
    }
  }
  foreach point $points {
    lassign $point layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set under ""
    foreach box $wires {
      if { [[$box getTechLayer] getName] == $layer
           && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
        set under $box
        break
      }
    }
    if { $under == "" } {
      utl::error FLW 943 "Feed point $point of $net lies on no wire of the net"
    }
    set width [expr { min([$under getDX], [$under getDY]) }]
    set x [expr { min(max($x - $width / 2, [$under xMin]), [$under xMax] - $width) }]
    set y [expr { min(max($y - $width / 2, [$under yMin]), [$under yMax] - $width) }]
    odb::dbBox_create $pin [$tech findLayer $layer] $x $y [expr { $x + $width }] [expr { $y + $width }]
  }
  $pin setPlacementStatus FIRM
}

set nets [expr { [info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS VDD_PLL} }]
foreach net $nets {
  set file $::env(REPORTS_DIR)/ir_$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set stream [open $file]
  gets $stream
  set worst 0
  set where ""
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr { $net == "VSS" ? $volts : $supply - $volts }]
    if { $drop > $worst } {
      set worst $drop
      set where [lindex $fields 0]
    }
  }
  close $stream
  puts [format "IR %s: worst %.2f mV (%.2f%%) at %s" $net [expr { $worst * 1000 }] \
    [expr { 100 * $worst / $supply }] $where]
}
