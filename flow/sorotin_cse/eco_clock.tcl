# Balance the partition H-tree's halves on the routed layout

# The H-tree is balanced on placement estimates. On top-r7's extracted layout
# the east half's four clock pins arrived 34 ps after the west half's at SS, and
# the flat skew over all flops read 116.7 ps. Buffers in front of the early
# half's branch buffer bring the two halves' mean arrivals together.
proc partition_pin_arrivals { side } {
  set arrivals {}
  foreach pin [get_pins u_agent*/clk] {
    set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
    set column [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [file dirname $driver]/A]] -filter "direction == output"] 0]]
    set branch [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [file dirname $column]/A]] -filter "direction == output"] 0]]
    if { [file dirname $branch] == "clk_partitions_$side" } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if { [llength $arrivals] != 4 } {
    utl::error FLW 960 "found [llength $arrivals] partition clock pins on the H-tree's $side half, expected 4"
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / 4.0 }]
}

# The incremental global route drops the nets' parasitics, so each
# measurement starts from the estimate and the extracted values again.
set added 0
set previous_gap ""
while { 1 } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $routed/6_final.spef
  }
  set west [partition_pin_arrivals west]
  set east [partition_pin_arrivals east]
  puts [format "ECO: partition clock pins, west half %.1f ps, east half %.1f ps at slow, %d buffers added" \
    $west $east $added]
  set gap [expr { abs($east - $west) }]
  # The first buffer also sharpens the branch buffer's input edge, so it adds
  # less than the next ones; each step is judged by the one before it.
  if { $previous_gap != "" } {
    set step [expr { $previous_gap - $gap }]
    if { $step <= 1.0 } {
      utl::warn FLW 961 "a BUFx12 added only [format %.1f $step] ps to the H-tree's half"
      break
    }
    if { $gap < $step / 2 } {
      break
    }
  } elseif { $gap < 10.0 } {
    break
  }
  if { $added >= 4 } {
    break
  }
  set previous_gap $gap
  set early [expr { $west < $east ? "west" : "east" }]
  set branch [[ord::get_db_block] findInst clk_partitions_$early]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins clk_partitions_$early/A] \
    -buffer_name clk_partitions_balance -net_name clk_partitions_balance_net
  # Put the buffer beside the branch buffer, so that the routed net before it
  # keeps its length and only the short new net is estimated
  set driver [[[$branch findITerm A] getNet] getFirstOutput]
  [$driver getInst] setLocation {*}[$branch getLocation]
  incr added
}
