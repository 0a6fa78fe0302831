# Top-level routed ECO

# This stage runs as its own flow variant and starts from the routed base
# variant beside it. It writes 6_1_fill.odb and the constraints, from which the
# flow's final report and GDS steps make 6_final.*.
set started [clock seconds]
set routed [file join [file dirname $::env(RESULTS_DIR)] base]
foreach name {6_final.odb 6_final.v 6_final.spef 6_1_fill.sdc} {
  if {![file exists $routed/$name]} {
    utl::error FLW 980 "the routed base variant has no $name in $routed"
  }
}
foreach name {TOP_SDC RCX_RULES FILL_CELLS DONT_USE_CELLS FASTROUTE_TCL} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    utl::error FLW 981 "$name is not set"
  }
}
if {![file exists $::env(TOP_SDC)]} {
  utl::error FLW 981 "constraints $::env(TOP_SDC) not found"
}
if {[lsort $::env(CORNERS)] != {fast slow}} {
  utl::error FLW 982 "the ECO needs CORNERS = slow fast, not '$::env(CORNERS)'"
}

# Give the elapsed minutes since a start time
proc minutes_since {start} {
  return [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
}

# Load the routed top with both corners
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $routed/6_final.odb
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Annotate the extracted parasitics over placement estimates
# The extracted values then hold for every net, and a net that a repair
# creates or changes is estimated again from its placement, where it would
# otherwise have no wire load at all.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed/6_final.spef
}

# Route with the base run's settings
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
puts "ECO: routed top loaded from $routed in [minutes_since $started] min"

# Hold settings
# The hold paths come from flat timing of both levels, one corner and mode a
# session, as sign-off times them. The flow's own two-corner session mixes the
# corners' clock latencies: on top-r10 it saw 2,255 hold endpoints below 0 at
# the fast corner where sign-off saw 15. Every flat path under the margin gets
# a delay cell where it enters the top's own register or a partition.
# Two rounds:
# the first round's rerouting moved the route of a status synchronizer's
# input on top-r12, which then missed hold in shift by 9.6 ps.
# ECO_HOLD_MARGIN sets another margin, ECO_ROUNDS another count of rounds.
set setup_margin 5.0
set hold_margin 6.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set max_rounds 2
if {[info exists ::env(ECO_ROUNDS)]} {
  set max_rounds $::env(ECO_ROUNDS)
}
if {$max_rounds > 0} {
  foreach name {ECO_AGENT_NETLIST ECO_AGENT_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      utl::error FLW 1073 "$name does not name the partition's final netlist or parasitics"
    }
  }
}

# Delay cells, shortest first, with their delay at FF in ps
# At 20 ps input slew and 1.5 fF, HB1 to HB4 (LVT) take 31, 42, 54 and 67 ps
# at SS. Where none of them fits the setup slack, a buffer (14 or 12 ps at FF,
# 24 or 20 ps at SS) gives part of the need.
set delay_cells {HB1xp67_ASAP7_75t_L 16.9 HB2xp67_ASAP7_75t_L 24.0 HB3xp67_ASAP7_75t_L 30.7 HB4xp67_ASAP7_75t_L 37.9}
set small_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# A register input in the top with setup to spare gets a cell whose own delay
# at FF exceeds the need by 15 ps. On top-r10 the HB1 at a status
# synchronizer, driven over a long wire, gained 4 ps where this session
# measured 33.
set spare_setup 100.0
set spare_hold 15.0

# Give the slack of a pin's worst path in picoseconds
proc pin_slack {pin delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pin] 0]
  if {$path == ""} {
    return ""
  }
  return [expr {[$path slack] * 1e12}]
}

proc worst_slack_ps {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
  return [format %.2f [expr {[$path slack] * 1e12}]]
}

# Measure what this session can judge: setup at slow and the electrical rules
proc figures {} {
  return [dict create \
    setup_ps [worst_slack_ps max slow] \
    setup_endpoints [sta::endpoint_violation_count max] \
    slew_pins [sta::max_slew_violation_count] \
    capacitance_pins [sta::max_capacitance_violation_count]]
}

proc report_figures {label values} {
  puts [format "ECO: %s, setup %s ps at slow (%d endpoints below 0), %d slew and %d capacitance violations" \
    $label [dict get $values setup_ps] [dict get $values setup_endpoints] \
    [dict get $values slew_pins] [dict get $values capacitance_pins]]
}

# Time both levels flat and collect the hold paths under the margin
# flat_timing.py fails on any negative slack, so its status is not the test:
# every session must have written its list.
proc flat_hold {label netlist spef} {
  global hold_margin
  set out $::env(OBJECTS_DIR)/eco_flat_$label
  file delete -force $out
  catch {exec env FLAT_HOLD_MARGIN=$hold_margin python3 $::env(PROJECT_DIR)/scripts/flat_timing.py \
    --netlist sorotin_cse=$netlist --spef sorotin_cse=$spef \
    --netlist cse_agent=$::env(ECO_AGENT_NETLIST) --spef cse_agent=$::env(ECO_AGENT_SPEF) \
    --out $out --jobs 2 > $::env(LOG_DIR)/6_eco_flat_$label.log 2>@1}
  set paths {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set list $out/${mode}_$corner/hold_fix.tsv
      if {![file exists $list]} {
        utl::error FLW 1074 "flat timing ($label) wrote no $list, see 6_eco_flat_$label.log"
      }
      set input [open $list]
      if {[gets $input] != "slack_ps\tkind\tfix\tstartpoint\tendpoint"} {
        utl::error FLW 1078 "flat timing ($label) wrote $list with other columns than this ECO reads"
      }
      while {[gets $input line] >= 0} {
        lappend paths [list $corner {*}[split $line "\t"]]
      }
      close $input
    }
  }
  set summary {}
  set input [open $out/flat_timing.tsv]
  gets $input
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] mode corner check worst total failing
    dict set summary "$mode $corner $check" [list $worst $failing]
  }
  close $input
  if {[dict size $summary] != 8} {
    utl::error FLW 1076 "flat timing ($label) gave [dict size $summary] of 8 figures, see 6_eco_flat_$label.log"
  }
  return [list $paths $summary]
}

# Give the flat setup slack at slow through each pin, the worse of both modes
proc flat_setup {label pins netlist spef} {
  set out $::env(OBJECTS_DIR)/eco_flat_${label}_setup
  file delete -force $out
  file mkdir $out
  set list $out/pins.txt
  set output [open $list w]
  puts $output [join $pins \n]
  close $output
  catch {exec env FLAT_SETUP_PINS=$list python3 $::env(PROJECT_DIR)/scripts/flat_timing.py \
    --netlist sorotin_cse=$netlist --spef sorotin_cse=$spef \
    --netlist cse_agent=$::env(ECO_AGENT_NETLIST) --spef cse_agent=$::env(ECO_AGENT_SPEF) \
    --corners slow --out $out --jobs 2 > $::env(LOG_DIR)/6_eco_flat_${label}_setup.log 2>@1}
  set slacks {}
  foreach mode {func shift} {
    set table $out/${mode}_slow/setup_at_pins.tsv
    if {![file exists $table]} {
      utl::error FLW 1077 "flat timing ($label) wrote no $table, see 6_eco_flat_${label}_setup.log"
    }
    set input [open $table]
    gets $input
    while {[gets $input line] >= 0} {
      lassign [split $line "\t"] pin slack
      if {$slack == "-"} {
        continue
      }
      if {![dict exists $slacks $pin] || [dict get $slacks $pin] > $slack} {
        dict set slacks $pin $slack
      }
    }
    close $input
  }
  return $slacks
}

proc report_flat {label summary} {
  foreach key [lsort [dict keys $summary]] {
    lassign [dict get $summary $key] worst failing
    puts [format "ECO: %s, flat %-17s worst %7.1f ps, %d endpoints below 0" $label $key $worst $failing]
  }
}

# Record each instance's master and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $masters $nets]
}

# Put the smallest delay cell that covers the hold need in front of a pin
# A cell gains less than its own delay where it sharpens the slew at the pin,
# which raises the hold time, so each cell is judged by the change that this
# session measures at the pin. The clock latencies, which this session mixes,
# cancel in that change. A cell must leave the flat setup slack, less the
# setup that it costs, above the margin; where none covers the need, the
# largest that fits is kept.
proc try_cell {pin cell before} {
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
  lassign $before hold_fast hold_slow setup
  return [list [expr {[pin_slack $pin min fast] - $hold_fast}] [expr {[pin_slack $pin min slow] - $hold_slow}] \
            [expr {$setup - [pin_slack $pin max slow]}]]
}

proc undo_cell {iterm net} {
  set delay_net [$iterm getNet]
  set buffer [[$delay_net getFirstOutput] getInst]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delay_net
}

proc add_delay_cell {name kind need_fast need_slow setup_slack setup_margin} {
  global delay_cells small_cells spare_setup spare_hold
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] != "input"} {
    utl::error FLW 983 "hold fix $name is not one cell input"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set before [list [pin_slack $pin min fast] [pin_slack $pin min slow] [pin_slack $pin max slow]]
  if {[lsearch $before ""] >= 0} {
    return [list "" 0 0]
  }

  # Take the first delay cell that covers the need within the setup slack
  set floor 0.0
  if {$kind == "top" && $setup_slack >= $spare_setup} {
    set floor [expr {$need_fast + $spare_hold}]
  }
  set fitting ""
  foreach {cell delay} $delay_cells {
    if {$delay < $floor && $cell != [lindex $delay_cells end-1]} {
      continue
    }
    lassign [try_cell $pin $cell $before] gain_fast gain_slow cost
    set fits [expr {$setup_slack - $cost >= $setup_margin}]
    if {$fits && $gain_fast >= $need_fast && $gain_slow >= $need_slow} {
      return [list $cell $gain_fast $cost]
    }
    undo_cell $iterm $net
    if {!$fits} {
      break
    }
    set fitting $cell
  }

  # Keep the largest that fits, or else a buffer that fits
  foreach cell [concat $fitting $small_cells] {
    lassign [try_cell $pin $cell $before] gain_fast gain_slow cost
    if {$setup_slack - $cost >= $setup_margin} {
      return [list $cell $gain_fast $cost]
    }
    undo_cell $iterm $net
  }
  return [list "" 0 0]
}

# Extraction runs on a written copy in a session of its own, because it drops
# the router's patches from the database that it reads.
set extract_script $::env(OBJECTS_DIR)/6_eco_extract.tcl
set output [open $extract_script w]
puts $output {read_db $::env(ECO_ODB)}
puts $output {define_process_corner -ext_model_index 0 X}
puts $output {extract_parasitics -ext_model_file $::env(RCX_RULES)}
puts $output {write_spef $::env(ECO_SPEF)}
close $output

# Time the routed base
report_figures "before" [figures]
set netlist $routed/6_final.v
set spef $routed/6_final.spef
if {$max_rounds > 0} {
  lassign [flat_hold base $netlist $spef] flat_paths flat_summary
  report_flat "before" $flat_summary
}

# Repair rounds
# Rerouting moves some untouched neighbours, so each round is judged on its own
# extracted layout.
for {set round 1} {$round <= $max_rounds} {incr round} {
  # Gather each pin's need at each corner
  set needs {}
  set inside 0
  foreach path $flat_paths {
    lassign $path corner slack kind fix
    if {$kind == "inside"} {
      incr inside
      continue
    }
    set need [expr {$hold_margin - $slack}]
    if {![dict exists $needs $fix $corner] || [dict get $needs $fix $corner] < $need} {
      dict set needs $fix $corner $need
    }
    dict set needs $fix kind $kind
  }
  if {$inside} {
    utl::warn FLW 1075 "$inside hold paths under the margin lie inside one partition copy, where the top can't mend them"
  }
  if {[dict size $needs] == 0} {
    puts "ECO: no hold path under $hold_margin ps is left for the top to mend"
    break
  }
  set round_start [clock seconds]
  lassign [snapshot $block] masters nets

  # Open the routed layout for changes
  global_route -start_incremental

  # Give each pin a delay cell within its flat setup slack
  set setup_slacks [flat_setup round$round [dict keys $needs] $netlist $spef]
  set cells_used {}
  set short 0
  set report [open $::env(REPORTS_DIR)/6_eco_hold_$round.tsv w]
  puts $report "pin\tneed_fast_ps\tneed_slow_ps\tsetup_ps\tcell\tgain_fast_ps\tsetup_cost_ps"
  foreach fix [lsort [dict keys $needs]] {
    set need_fast [expr {[dict exists $needs $fix fast] ? [dict get $needs $fix fast] : 0.0}]
    set need_slow [expr {[dict exists $needs $fix slow] ? [dict get $needs $fix slow] : 0.0}]
    set setup_slack [expr {[dict exists $setup_slacks $fix] ? [dict get $setup_slacks $fix] : 1e6}]
    lassign [add_delay_cell $fix [dict get $needs $fix kind] $need_fast $need_slow $setup_slack $setup_margin] \
      cell gain cost
    puts $report [format "%s\t%.1f\t%.1f\t%.1f\t%s\t%.1f\t%.1f" $fix $need_fast $need_slow $setup_slack \
      [expr {$cell == "" ? "-" : $cell}] $gain $cost]
    if {$cell == ""} {
      incr short
    } else {
      dict incr cells_used $cell
      if {$gain < $need_fast} {
        incr short
      }
    }
  }
  close $report
  puts "ECO: round $round, delay cells at [dict size $needs] pins: $cells_used; $short pins short of the margin\
    (6_eco_hold_$round.tsv)"

  # Find the new and resized cells
  set changed_insts {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set changed_insts $name 1
      incr added
    } elseif {[dict get $masters $name] != [[$inst getMaster] getName]} {
      dict set changed_insts $name 1
      incr resized
    }
  }
  puts "ECO: round $round, $added cells added and $resized resized in [minutes_since $round_start] min"
  report_figures "round $round after repair, changed nets estimated" [figures]
  if {$added == 0 && $resized == 0} {
    global_route -end_incremental -allow_congestion
    puts "ECO: round $round changed nothing, so the remaining violations stay"
    break
  }

  # Legalize the changed cells with every other cell locked
  set step_start [clock seconds]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $changed_insts [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "ECO: round $round, [dict size $changed_insts] cells legalized in [minutes_since $step_start] min"

  # Destroy the wires of every net whose pins changed or whose cells moved
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set rewire [expr {![dict exists $nets $name] || [dict get $nets $name] != [net_pins $net]}]
    if {!$rewire} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
          set rewire 1
          break
        }
      }
    }
    if {$rewire} {
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "ECO: round $round, $touched nets to route again"

  # Route the changed nets
  # The end of an incremental route is given no congestion report file: from
  # the second round on, the router wrote the report under a corrupted name.
  set step_start [clock seconds]
  global_route -end_incremental -allow_congestion
  puts "ECO: round $round, global route in [minutes_since $step_start] min"
  # The router can stop on a pin of an untouched net that has lost its access
  # point (DRT-1231, top-r6 on a scan input beside new hold buffers). The nets
  # of that pin's cell are then routed afresh and the router runs again.
  set step_start [clock seconds]
  set attempt 0
  while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_$round.rpt \
                   -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    incr attempt
    set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_eco"}]
    set log [open $::env(LOG_DIR)/$stem.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 4 || [llength $pins] == 0} {
      utl::error FLW 987 "round $round: detailed route failed after $attempt attempts: $message"
    }
    set pin_name [lindex $pins end]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst == "NULL"} {
      utl::error FLW 988 "round $round: no instance $inst_name for the pin without access"
    }
    global_route -start_incremental
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    global_route -end_incremental -allow_congestion
    puts "ECO: round $round, $pin_name without access: $cleared nets of $inst_name routed afresh, attempt [expr {$attempt + 1}]"
  }
  set violations [detailed_route_num_drvs]
  puts "ECO: round $round, detailed route in [minutes_since $step_start] min, $violations violations"
  if {$violations > 0} {
    utl::warn FLW 984 "round $round leaves $violations router violations in 6_eco_drc_$round.rpt"
  }

  # Fill the rows and connect the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Extract the round's layout and time it again
  set step_start [clock seconds]
  set ::env(ECO_ODB) $::env(OBJECTS_DIR)/6_eco_$round.odb
  set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/6_eco_$round.spef
  write_db $::env(ECO_ODB)
  file delete -force $::env(ECO_SPEF)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $extract_script > $::env(LOG_DIR)/6_eco_extract_$round.log 2>@1
  if {![file exists $::env(ECO_SPEF)]} {
    utl::error FLW 985 "extraction of round $round wrote no $::env(ECO_SPEF)"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  puts "ECO: round $round, extracted in [minutes_since $step_start] min"

  report_figures "round $round" [figures]

  # Time the round's layout flat
  set netlist $::env(OBJECTS_DIR)/6_eco_$round.v
  set spef $::env(ECO_SPEF)
  write_verilog $netlist
  lassign [flat_hold round$round $netlist $spef] flat_paths flat_summary
  report_flat "round $round" $flat_summary
  puts "ECO: round $round, $added cells, $touched nets routed again, $violations router violations,\
    [minutes_since $round_start] min"
}

puts "ECO: finished in [minutes_since $started] min"

# Clear supply straps that meet end to end
source $::env(PROJECT_DIR)/flow/sorotin_cse/grid_trim.tcl

# Feed the partitions' pin centres, unless the grid step already did
# grid_feed.tcl widens every M8 strap from 1.6 to 2.0 um, which marks a grid
# that has it.
set fed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {$layer != "NULL" && [$layer getName] == "M8" && [$box getDY] >= [ord::microns_to_dbu 1.9]} {
      set fed 1
    }
  }
}
if {$fed} {
  puts "ECO: the grid already feeds the partitions' pin centres"
} else {
  source $::env(PROJECT_DIR)/flow/sorotin_cse/grid_feed.tcl
}

# Write the layout and its constraints for the final steps
# The constraints are copied by content, since a base variant made of links
# would otherwise pass on the links.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
set input [open $routed/6_1_fill.sdc]
set constraints [read $input]
close $input
foreach name {6_1_fill.sdc 6_final.sdc} {
  set output [open $::env(RESULTS_DIR)/$name w]
  puts -nonewline $output $constraints
  close $output
}
