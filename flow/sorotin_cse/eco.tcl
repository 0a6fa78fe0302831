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
# The delay cells and their settings are in flat_hold.tcl, which the
# global-route stage uses too. Two rounds: the first round's rerouting moved
# the route of a status synchronizer's input on top-r12, which then missed
# hold in shift by 9.6 ps. ECO_HOLD_MARGIN sets another margin, ECO_ROUNDS
# another count of rounds.
source $::env(PROJECT_DIR)/flow/sorotin_cse/flat_hold.tcl
set ::flat_hold::stem 6_eco
set ::flat_hold::prefix ECO
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set ::flat_hold::hold_margin $::env(ECO_HOLD_MARGIN)
}
set max_rounds 2
if {[info exists ::env(ECO_ROUNDS)]} {
  set max_rounds $::env(ECO_ROUNDS)
}
if {$max_rounds > 0} {
  ::flat_hold::check_inputs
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
  lassign [::flat_hold::flat_hold base $netlist $spef] flat_paths flat_summary
  ::flat_hold::report_flat "before" $flat_summary

  # Trim the partitions' clock against the top's registers
  source $::env(PROJECT_DIR)/flow/sorotin_cse/clock_trim.tcl
  lassign [::clock_trim::run $netlist $spef $flat_paths $flat_summary] netlist flat_paths flat_summary

  # Estimate again and annotate the extraction over it, as at load
  # The trim swaps masters through the database, which marks the H-tree's nets
  # for a new estimate outside any repair; the first insert_buffer of the hold
  # rounds then stops on them (EST-0104, met on trial top-htree-3's routed
  # layout, runs/top_htree_route.rst). A swap changes no wire, so the base's
  # extraction still holds for every net.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Registers on a branch of the clock tree
# The tree builder can leave a register on a net of its tree that also feeds
# leaf buffers. Such a net runs some 50 um to its buffers, and at its far end
# the register's clock pin gets a slow edge: on run r18, u_axi/skid_last and
# data[66] of u_merge's entries 2, 3 and 8 read 68 to 88.5 ps of slew at TT,
# where sign-off allows 60 on a clock pin (its clocks check), while every
# register on a leaf net read 34 ps at most. Each register on a net that
# feeds two or more buffers, inverters or partitions gets a buffer of its own
# beside its clock pin, as its siblings have behind their leaf buffers: the
# buffer restores the edge, and the register's latency comes near theirs.
# The cells join round 1, so that its legalization and route take them and
# the rounds' flat timing judges them.
proc buffer_branch_registers {block} {
  set cell BUFx4_ASAP7_75t_L
  set loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getSigType] == "CLOCK"} {
        lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } elseif {[$master isBlock] || [regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        incr branches
      }
    }
    if {$branches >= 2} {
      lappend loads {*}$registers
    }
  }
  set count 0
  foreach name $loads {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      utl::error FLW 990 "found [llength $pin] pins named $name"
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set buffer clk_branch_buf_$count
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts "ECO: clock pin $name on a branch net of the tree, buffered by $buffer ($cell)"
    incr count
  }
  return $count
}

# Repair rounds
# Rerouting moves some untouched neighbours, so each round is judged on its own
# extracted layout.
for {set round 1} {$round <= $max_rounds} {incr round} {
  set round_start [clock seconds]
  lassign [snapshot $block] masters nets

  # Open the routed layout for changes, with the global router's layers of
  # global_route_pre.tcl (M8 at no capacity)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
  global_route -start_incremental

  # Buffer the registers on branch nets of the clock tree, in round 1
  set branch_buffers 0
  if {$round == 1} {
    set branch_buffers [buffer_branch_registers $block]
    puts "ECO: round $round, $branch_buffers registers on branch nets of the clock tree buffered"
  }

  # Give each pin a delay cell within its flat setup slack
  set pins [::flat_hold::add_cells round$round $flat_paths $netlist $spef $::env(REPORTS_DIR)/6_eco_hold_$round.tsv]
  if {$pins == 0 && $branch_buffers == 0} {
    global_route -end_incremental -allow_congestion
    break
  }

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

  # Route every signal and clock net afresh from its guide
  # An incremental detailed route on this top has not once ended clean: on
  # top-r13 it stalled at 1,054 violations, and on top-htree-3 and r15 it
  # stopped in its third iteration on DRT-1231 at a u_merge scan input beside
  # the round's cells, after the first iterations had raised 292 changed nets
  # to 408 violations (runs/top_r15.rst). A retry in the same session then
  # started from 15,618 violations. The base variant routes the same guides
  # from no wires to 0 violations in about 45 minutes, and the global router
  # keeps a guide for every net, the H-tree's straight routes included. Once
  # the changed nets have their guides, every wire is destroyed and the whole
  # top is routed again as the base was. The wires go after the incremental
  # global route, so that it routes only the changed nets again.
  # ECO_REROUTE = changed routes only the changed nets, as before.
  set reroute all
  if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) != ""} {
    set reroute $::env(ECO_REROUTE)
  }
  if {$reroute == "all"} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "ECO: round $round, the wires of all $cleared routed nets destroyed, to be routed again from their guides"
  } elseif {$reroute != "changed"} {
    utl::error FLW 989 "ECO_REROUTE is 'all' or 'changed', not '$reroute'"
  }
  # The router can stop on a pin of an untouched net that has lost its access
  # point (DRT-1231, top-r6 on a scan input beside new hold buffers). The nets
  # of that pin's cell are then routed afresh and the router runs again.
  set step_start [clock seconds]
  # Detailed routing keeps to the top's signal layers, M2 to M7, as in the base
  # flow (global_route_post.tcl). On top-r13 the ECO left M8 in the range, and
  # spine_up_data[1095] was routed on M8 (the floorplan check failed on it).
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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
  lassign [::flat_hold::flat_hold round$round $netlist $spef] flat_paths flat_summary
  ::flat_hold::report_flat "round $round" $flat_summary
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
