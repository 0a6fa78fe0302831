# Partition clock H-tree

# The tree builder clusters the eight partition clock pins in pairs, so one
# leaf drives two pins up to 63 um away through a long wire. On top-r6's routed
# layout the pins then arrived 64 ps apart, and the slow edge at u_agent7's pin
# (257 ps at FF) raised the partition's hold requirement at its core-link
# inputs. The builder's tree below its first macro buffer is replaced by an
# H-tree along the spine's centre line: a trunk to the die's centre, a branch to
# each pair of partitions, and one buffer beside each partition's clock pin.
# A chain at the trunk's start then restores the mean pin arrival that the
# builder had chosen against the partitions' insertion delay.
set block [ord::get_db_block]
set ::partition_tree_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the partitions' clock pins
set pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "cse_agent" } {
    lappend pins [$inst findITerm clk]
  }
}
if { [llength $pins] != 8 } {
  utl::error FLW 950 "found [llength $pins] partition clock pins, expected 8"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_tree_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match HB* $name] }]
}

proc pin_arrival_ps { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr { [get_property $pin arrival_max_rise] }]
}

# Measure the builder's pin arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin $pins {
  lappend arrivals [pin_arrival_ps $pin]
}
set target [expr { [tcl::mathop::+ {*}$arrivals] / 8.0 }]
puts [format "Partition clock pins: builder's arrivals %s ps, mean %.1f ps" \
  [join [lmap value $arrivals { format %.1f $value }] " "] $target]

# Find the macro tree's first buffer
# It is the last buffer upstream of a partition pin whose input net is driven
# by the root multiplexer.
set root_mux [$block findInst u_clock_reset/u_core_clk_mux/u_cell]
set root_buffer "NULL"
set inst [driver_of [[lindex $pins 0] getNet]]
while { $inst != "NULL" && [is_tree_buffer $inst] } {
  set upstream [driver_of [[$inst findITerm A] getNet]]
  if { $upstream == $root_mux } {
    set root_buffer $inst
    break
  }
  set inst $upstream
}
if { $root_buffer == "NULL" } {
  utl::error FLW 951 "no macro tree buffer found between the root multiplexer and [[[lindex $pins 0] getInst] getName]"
}
set trunk_net [[$root_buffer findITerm Y] getNet]
puts "Partition clock pins: macro tree starts at [$root_buffer getName] on [$trunk_net getName]"

# Collect the builder's macro tree below its first buffer
set tree_nets [list $trunk_net]
set tree_buffers {}
for { set index 0 } { $index < [llength $tree_nets] } { incr index } {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_tree_buffer $inst] } {
      set net [[$inst findITerm Y] getNet]
      if { $net != "NULL" } {
        lappend tree_buffers $inst
        lappend tree_nets $net
      }
    }
  }
}

# Cut the partitions and the builder's dummy loads from it
foreach pin $pins {
  $pin disconnect
}
set removed 0
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if { [string match clkload* [[$iterm getInst] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
  }
}

# Remove the buffers that then drive nothing
set swept 1
while { $swept } {
  set swept 0
  set kept {}
  foreach inst $tree_buffers {
    set net [[$inst findITerm Y] getNet]
    if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set swept 1
  }
  set tree_buffers $kept
}
puts "Partition clock pins: removed $removed cells of the builder's macro tree, kept [llength $tree_buffers] on other loads"

# Place a tree buffer and give it a clock net of its own
proc add_tree_buffer { name input_net x y } {
  set block [ord::get_db_block]
  set tree_cell $::partition_tree_cell
  set buffer [odb::dbInst_create $block $tree_cell $name]
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { $x - [$tree_cell getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Lay out the H-tree on the spine's centre line
set north_y {}
set south_y {}
set pin_x {}
foreach pin $pins {
  set box [[$pin getInst] getBBox]
  set center_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [lsearch $pin_x $center_x] < 0 } {
    lappend pin_x $center_x
  }
  if { ([$box yMin] + [$box yMax]) / 2 > ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 } {
    lappend north_y [$box yMin]
  } else {
    lappend south_y [$box yMax]
  }
}
set pin_x [lsort -integer $pin_x]
if { [llength $pin_x] != 4 } {
  utl::error FLW 952 "partition columns at [llength $pin_x] places, expected 4"
}
set spine_top [tcl::mathfunc::min {*}$north_y]
set spine_bottom [tcl::mathfunc::max {*}$south_y]
set rows_in_spine [expr { ($spine_top - $spine_bottom) / $row_height }]
set center_y [expr { $spine_bottom + ($rows_in_spine / 2) * $row_height }]
set die_center_x [expr { ([lindex $pin_x 0] + [lindex $pin_x 3]) / 2 }]
set west_x [expr { ([lindex $pin_x 0] + [lindex $pin_x 1]) / 2 }]
set east_x [expr { ([lindex $pin_x 2] + [lindex $pin_x 3]) / 2 }]

# Repeat the trunk halfway from the root buffer to the centre
lassign [$root_buffer getLocation] root_x root_y
set midway_x [expr { ($root_x + $die_center_x) / 2 }]
set net [add_tree_buffer clk_partitions_trunk_0 $trunk_net $midway_x $center_y]
set center_net [add_tree_buffer clk_partitions_trunk_1 $net $die_center_x $center_y]
set side_nets [list \
  [add_tree_buffer clk_partitions_west $center_net $west_x $center_y] \
  [add_tree_buffer clk_partitions_east $center_net $east_x $center_y]]
set column 0
foreach x $pin_x {
  set column_net [add_tree_buffer clk_partitions_column_$column [lindex $side_nets [expr { $column / 2 }]] \
    $x [expr { $center_y + $row_height }]]
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    if { ([$box xMin] + [$box xMax]) / 2 != $x } {
      continue
    }
    set name [[$pin getInst] getName]
    if { [$box yMin] >= $spine_top } {
      set y [expr { $spine_top - 2 * $row_height }]
    } else {
      set y [expr { $spine_bottom + $row_height }]
    }
    $pin connect [add_tree_buffer clk_partitions_${name} $column_net [[$pin getBBox] xMin] $y]
  }
  incr column
}
global_connect

# Match the builder's mean arrival with a chain at the trunk's start
set trunk_pin [get_pins clk_partitions_trunk_0/A]
set added 0
while { 1 } {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [pin_arrival_ps $pin]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / 8.0 }]
  set spread [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
  puts [format "Partition clock pins: H-tree arrivals mean %.1f ps, spread %.1f ps, %d chain buffers" \
    $mean $spread $added]
  if { $mean >= $target - 10.0 || $added >= 20 } {
    break
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $trunk_pin \
    -buffer_name clk_partitions_delay -net_name clk_partitions_delay_net
  incr added
}
if { $mean > $target + 30.0 } {
  utl::warn FLW 953 [format "the H-tree reaches the partitions %.1f ps after the builder's tree" [expr { $mean - $target }]]
}
