# Partition hold ECO

# This stage runs as its own flow variant and starts from the routed base
# variant beside it. It writes 6_1_fill.odb and the constraints, from which the
# flow's final report and GDS steps make 6_final.*.
set routed [file join [file dirname $::env(RESULTS_DIR)] base]
set hold_margin 5.0
set delay_cell HB1xp67_ASAP7_75t_L
set max_rounds 4

# Hold of the up-link valid in the top's context
# core_up_valid enables every ingress entry, so a delay cell at the partition's
# pin, where the top puts its hold cells, costs each of those setup paths. In
# flat timing of run r13 the setup
# through core_up_valid at SS had 19 to 29 ps, less than a delay cell costs
# there, and the short path from it into u_ingress/write_pointer missed hold by
# up to 4.8 ps at FF behind 22.9 ps of the top's cells. The cause is the port
# budgets' reference: the top counts them from its own registers' mean clock
# arrival (350.1 ps at FF), and the write pointer is clocked 76.2 ps after it,
# where the partition alone counts from its own reference, 31.8 ps before that
# register. The partition therefore puts the delay of these ports' short paths
# in front of their endpoints, against the hold margin plus that 44.4 ps lead
# (handshake_lead, rounded up). core_dn_ready, with one of the top's delay
# cells at its pin, had 13.0 ps; without that cell it has room for one, so the
# top keeps its hold (a first trial chained its 29 short paths here too, and
# cost setup into the egress's down-link registers at the top).
set handshake_ports {core_up_valid}
set handshake_lead 45.0
# A chain stops before it leaves the endpoint less setup slack at SS than this
set handshake_setup_floor 150.0
set handshake_max_cells 6

# Load the routed partition with both corners
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $routed/6_final.odb
set ::clock_tree_built 1
source $::env(AGENT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed/6_final.spef
}
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Give the slack of a pin's worst path in picoseconds
proc pin_slack {pin delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pin] 0]
  if {$path == ""} {
    return "none"
  }
  return [format %.2f [expr {[$path slack] * 1e12}]]
}

proc worst_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
  return [format %.2f [expr {[$path slack] * 1e12}]]
}

# Extraction is run on a written copy in a session of its own, because it
# drops the router's patches from the database that it reads.
set extract_script $::env(OBJECTS_DIR)/6_eco_extract.tcl
set output [open $extract_script w]
puts $output {read_db $::env(ECO_ODB)}
puts $output {define_process_corner -ext_model_index 0 X}
puts $output {extract_parasitics -ext_model_file $::env(RCX_RULES)}
puts $output {write_spef $::env(ECO_SPEF)}
close $output

set base_setup [worst_slack max slow]
puts "ECO: before, hold at fast [worst_slack min fast] ps, setup at slow $base_setup ps"

# Repair rounds
# Rerouting moves some untouched neighbours, clock leaves among them, which took
# up to 1.6 ps from nearby endpoints in the first round. Each round is therefore
# judged on its own extracted layout, and another round follows while any hold
# endpoint is under the target.
# The rounds repair to the margin plus hold_allowance, because sign-off read
# an earlier version's worst hold endpoint 0.03 ps below this session's
# reading, and no swap could slow its one buffer, already the R flavour.
set hold_allowance 0.1
set hold_target [expr {$hold_margin + $hold_allowance}]
set before {}
set all_added {}
for {set round 1} {1} {incr round} {

  # Collect the hold endpoints under the margin at the fast corner
  # The implementation constraints leave scan_en and test_mode free, so the
  # functional and shift paths are both searched.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_target] {
    set name [get_full_name [$path pin]]
    if {[$path slack] < $hold_target * 1e-12 && [lsearch -exact $endpoints $name] < 0} {
      lappend endpoints $name
    }
  }
  puts "ECO: round $round, [llength $endpoints] hold endpoints under $hold_target ps at the fast corner"

  # Collect the handshake inputs' endpoints under their own target
  set target [expr {$hold_margin + $handshake_lead}]
  set handshake {}
  foreach path [find_timing_paths -from [get_ports $handshake_ports] -path_delay min -scenes fast \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
    set name [get_full_name [$path pin]]
    if {[$path slack] < $target * 1e-12 && [lsearch -exact $handshake $name] < 0} {
      lappend handshake $name
      if {[lsearch -exact $endpoints $name] < 0} {
        lappend endpoints $name
      }
    }
  }
  puts "ECO: round $round, [llength $handshake] endpoints of [join $handshake_ports {, }] under $target ps at the fast corner"
  if {[llength $endpoints] == 0} {
    break
  }
  if {$round > $max_rounds} {
    utl::warn FLW 972 "[llength $endpoints] hold endpoints remain under $hold_target ps after $max_rounds rounds"
    break
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    if {[get_property $pin direction] != "input"} {
      utl::error FLW 971 "hold endpoint $name is not a cell input"
    }
    if {![dict exists $before $name]} {
      dict set before $name [list [pin_slack $pin min fast] [pin_slack $pin max slow]]
    }
  }

  # Open the routed layout for changes
  remove_fillers
  global_route -start_incremental

  # Lock the placed cells, so that only the delay cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Put a delay cell in front of each endpoint, and in front of a handshake
  # input's endpoint a chain of them while its hold stays under the target and
  # its setup above the floor (the new cells' wires are not yet extracted)
  set touched {}
  set added {}
  set chained {}
  foreach name $endpoints {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lappend touched [$iterm getNet]
    set chain 0
    while {1} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
        -buffer_name eco_hold -net_name eco_hold_net
      set net [$iterm getNet]
      lappend touched $net
      lappend added [[$net getFirstOutput] getInst]
      if {[lsearch -exact $handshake $name] >= 0} {
        lappend chained [[$net getFirstOutput] getInst]
      }
      incr chain
      if {[lsearch -exact $handshake $name] < 0 || $chain >= $handshake_max_cells} break
      set hold [pin_slack [get_pins $name] min fast]
      set setup [pin_slack [get_pins $name] max slow]
      if {$hold eq "none" || $hold >= $target || $setup eq "none" || $setup < $handshake_setup_floor} break
    }
    if {$chain > 1} {
      puts "ECO: round $round, $name takes $chain cells, hold at fast [pin_slack [get_pins $name] min fast] ps,\
        setup at slow [pin_slack [get_pins $name] max slow] ps before routing"
    }
  }
  lappend all_added {*}$added

  # Legalize the new cells next to their loads
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "ECO: round %d, %s at (%.3f, %.3f) um" $round [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # Clear the wires of the chains' neighbours
  # A first trial of the handshake chains stopped the detailed router with
  # DRT-1231 (no access point) on the scan enable of an ingress entry that
  # abuts new cells, a net that the round had not touched; caught and routed
  # again, the router then hung. Every signal net of a cell within
  # neighbour_reach of a chain's cell in its row is therefore routed afresh
  # too, except at clock pins. The single delay cells of other endpoints never
  # met DRT-1231, and clearing their neighbours as well cost 0.07 ps of
  # setup on rst_n to core_dn_valid in the egress, so theirs keep their routes.
  set neighbour_reach [ord::microns_to_dbu 0.5]
  set neighbour_setup_floor 50.0
  set neighbour_hold_floor 15.0
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours {}
  foreach inst $chained {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry xmin xmax other
      if {$other == $inst || [lsearch -exact $added $other] >= 0} continue
      if {$xmax < [$box xMin] - $neighbour_reach || $xmin > [$box xMax] + $neighbour_reach} continue
      if {[lsearch -exact $neighbours $other] < 0} { lappend neighbours $other }
    }
  }
  # Nets with little slack keep their routes too: with every neighbour's net
  # cleared, the first trial's sign-off lost 0.6 ps of setup on rst_n to
  # core_dn_valid and 0.2 ps of hold on a scan path into the egress. Read at
  # the neighbour's own pin, the second kept too few: the rst_n path's
  # buffer net gained 0.04 fF and the path 0.07 ps.
  set cleared 0
  set kept 0
  foreach other $neighbours {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL"} continue
      # Clock nets keep their routes
      if {[[$iterm getMTerm] getSigType] == "CLOCK"} continue
      # The net's slack is read at its driver, the worst over all its loads
      set driver [$net getFirstOutput]
      if {$driver != "NULL"} {
        set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      } else {
        set pin [get_ports -quiet [$net getName]]
      }
      if {[llength $pin] == 1} {
        # The properties are in the constraints' unit, ps
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup < $neighbour_setup_floor || $hold < $neighbour_hold_floor} {
          incr kept
          continue
        }
      }
      lappend touched $net
      incr cleared
    }
  }
  puts "ECO: round $round, [llength $neighbours] neighbours of the chains' cells, their $cleared signal pins' nets\
    routed afresh, $kept kept for their slack"

  # Route the touched nets again
  # Their old wires still reach the load pins that the delay cells took over, so
  # they are destroyed and routed afresh from new guides.
  foreach net $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The end of an incremental route is given no congestion report file: from
  # the second round on, the router wrote the report under a corrupted name.
  global_route -end_incremental

  # Route, and route the cells of pins without access afresh
  # A single delay cell can take the access point of a neighbour's pin on a net
  # that the round did not touch (DRT-1231 on snapshot flops beside new cells).
  # Every signal net of each such pin's cell is then routed afresh and the
  # router runs again.
  set attempt 0
  while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_$round.rpt \
                   -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    incr attempt
    set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_eco"}]
    set log [open $::env(LOG_DIR)/$stem.log]
    set text [read $log]
    close $log
    set pins {}
    foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {[lsearch -exact $pins $pin_name] < 0} { lappend pins $pin_name }
    }
    if {$attempt > 4 || [llength $pins] == 0} {
      utl::error FLW 987 "round $round: detailed route failed after $attempt attempts: $message"
    }
    global_route -start_incremental
    foreach pin_name $pins {
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst == "NULL"} {
        utl::error FLW 988 "round $round: no instance $inst_name for the pin without access"
      }
      set cleared 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} continue
        if {[[$iterm getMTerm] getSigType] == "CLOCK"} continue
        set wire [$net getWire]
        if {$wire != "NULL"} {
          odb::dbWire_destroy $wire
          incr cleared
        }
      }
      puts "ECO: round $round, $pin_name without access: $cleared nets of its cell routed afresh, attempt [expr {$attempt + 1}]"
    }
    global_route -end_incremental
  }


  # Fill the rows and connect the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Extract the round's layout and time it again
  set ::env(ECO_ODB) $::env(OBJECTS_DIR)/6_eco_$round.odb
  set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/6_eco_$round.spef
  write_db $::env(ECO_ODB)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $extract_script > $::env(LOG_DIR)/6_eco_extract_$round.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  puts "ECO: round $round, [llength $added] $delay_cell cells added, hold at fast\
    [worst_slack min fast] ps, setup at slow [worst_slack max slow] ps"
}

# Threshold-voltage swaps
# Each round's detailed route also moves wires beside nets that the ECO keeps:
# the reset tree's buffer net place3674 gained 0.04 fF so, and rst_n to
# core_dn_valid lost 0.06 ps of setup. After the last round, cells on paths
# short of the base's setup plus setup_margin, or of the hold target, are swapped
# to another flavour of their master. The R, L and SL masters of one ASAP7 cell
# differ only in their implant layers, so no wire moves and no route is needed.
set setup_margin 0.3
set setup_target [expr {$base_setup + $setup_margin}]

# Give the master of an instance one flavour slower (-1) or faster (+1)
proc flavour_master {inst step} {
  set flavours {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $inst ref_name] -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  return $stem[lindex $flavours $index]
}

# List the signal cells that a path passes through, with their output pins
proc path_cells {path} {
  set cells {}
  set entry ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[get_property $pin direction] == "input"} {
      set entry [get_full_name $inst]
    } elseif {$entry eq [get_full_name $inst]
              && ![[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
      lappend cells [list $inst $pin]
    }
  }
  return $cells
}

proc endpoint_slack {pin delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pin] 0]
  return [expr {[$path slack] * 1e12}]
}

# Try each cell of an endpoint's worst path in turn and keep the swap that
# gains most while the cell's worst slack of the other kind stays above floor.
# The path's cells are listed before anything is timed again, since each
# search frees the paths of the last.
proc best_swap {endpoint delay scene step guard floor} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $endpoint] 0]
  set slack [expr {[$path slack] * 1e12}]
  set cells [path_cells $path]
  set best ""
  set best_gain 0.0
  foreach cell $cells {
    lassign $cell inst pin
    set master [get_property $inst ref_name]
    set other [flavour_master $inst $step]
    if {$other eq ""} continue
    replace_cell $inst $other
    set gain [expr {[endpoint_slack $endpoint $delay $scene] - $slack}]
    set held [get_property $pin $guard]
    replace_cell $inst $master
    if {$held >= $floor && $gain > $best_gain} {
      set best [list $inst $master $other]
      set best_gain $gain
    }
  }
  return $best
}

set swapped {}
puts "ECO: swaps, setup target at slow $setup_target ps, hold target at fast $hold_target ps"

# Swap cells of setup paths to a faster flavour
# A swap keeps at least swap_hold_floor of hold at its cell, the floor under
# which the rounds keep a neighbour's route. Without it, rst_n to
# core_dn_valid took its gain from the port's hold buffer, and so gave back
# hold that the flow had added for the top's context.
set swap_hold_floor 15.0
while {1} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
  if {[$path slack] >= $setup_target * 1e-12} break
  set endpoint [$path pin]
  set slack [endpoint_slack $endpoint max slow]
  set swap [best_swap $endpoint max slow 1 slack_min $swap_hold_floor]
  if {$swap eq ""} break
  lassign $swap inst master other
  replace_cell $inst $other
  lappend swapped [get_full_name $inst]
  puts [format "ECO: swap %s %s to %s, %s setup at slow %.2f to %.2f ps" [get_full_name $inst] \
    $master $other [get_full_name $endpoint] $slack [endpoint_slack $endpoint max slow]]
}

# Swap cells of hold paths to a slower flavour
set swap_setup_floor 50.0
set short {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $hold_target] {
  lappend short [$path pin]
}
foreach endpoint $short {
  while {[set slack [endpoint_slack $endpoint min fast]] < $hold_target} {
    set swap [best_swap $endpoint min fast -1 slack_max $swap_setup_floor]
    if {$swap eq ""} break
    lassign $swap inst master other
    replace_cell $inst $other
    lappend swapped [get_full_name $inst]
    puts [format "ECO: swap %s %s to %s, %s hold at fast %.2f to %.2f ps" [get_full_name $inst] \
      $master $other [get_full_name $endpoint] $slack [endpoint_slack $endpoint min fast]]
  }
}

# Count the flavours
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
      && [[$inst getMaster] getType] == "CORE"} {
    dict incr counts $flavour
    incr cells
  }
}
set hold [worst_slack min fast]
set setup [worst_slack max slow]
puts [format "ECO: %d cells swapped, hold at fast %s ps, setup at slow %s ps, SLVT %d of %d cells (%.2f%%)" \
  [llength $swapped] $hold $setup [dict get $counts SL] $cells [expr {100.0 * [dict get $counts SL] / $cells}]]
if {$hold < $hold_target || $setup < $setup_target} {
  utl::error FLW 973 "swaps left hold at fast $hold ps against $hold_target ps\
    and setup at slow $setup ps against $setup_target ps"
}

# Report every endpoint that was repaired
puts "ECO: endpoint, hold at fast when selected and at the end, setup at slow likewise (ps)"
dict for {name slacks} $before {
  set pin [get_pins $name]
  lassign $slacks hold setup
  puts [format "ECO: %-48s %8s %8s %8s %8s" $name $hold [pin_slack $pin min fast] \
    $setup [pin_slack $pin max slow]]
}
puts "ECO: [llength $all_added] cells added in all,\
  hold at fast [worst_slack min fast] ps, setup at slow [worst_slack max slow] ps"

# Write the layout and its constraints for the final steps
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $routed/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $routed/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
