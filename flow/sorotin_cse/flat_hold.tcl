# Hold delay cells from flat timing of both levels

# Sourced by the global-route hook, where the cells then route with every other
# net, and by the routed ECO, which mends what is left. The hold paths come
# from flat timing of both levels (scripts/flat_timing.py, which runs
# scripts/flat_timing.tcl on the constraints/sorotin_cse_func.sdc and
# constraints/sorotin_cse_shift.sdc), one corner and mode a session, as
# sign-off times them. The flow's own two-corner session mixes the corners'
# clock latencies: on top-r10 it saw 2,255 hold endpoints below 0 at the fast
# corner where sign-off saw 15. Every flat path under the margin gets a delay
# cell where it enters the top's own register or a partition. ORFS sources
# hooks inside a procedure, so everything shared lives in this namespace.
namespace eval ::flat_hold {
  # The session's log stem and its prefix for messages
  variable stem 6_eco
  variable prefix ECO
  variable cell_name eco_hold

  # Margins in ps: hold at every flat path, setup left at each pin
  variable setup_margin 5.0
  variable hold_margin 6.0

  # Delay cells, shortest first, with their delay at FF in ps
  # At 20 ps input slew and 1.5 fF, HB1 to HB4 (LVT) take 31, 42, 54 and 67 ps
  # at SS. Where none of them fits the setup slack, a buffer (14 or 12 ps at FF,
  # 24 or 20 ps at SS) gives part of the need.
  variable delay_cells {HB1xp67_ASAP7_75t_L 16.9 HB2xp67_ASAP7_75t_L 24.0 HB3xp67_ASAP7_75t_L 30.7
                        HB4xp67_ASAP7_75t_L 37.9}
  variable small_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

  # A register input in the top with setup to spare gets a cell whose own delay
  # at FF exceeds the need by 15 ps. On top-r10 the HB1 at a status
  # synchronizer, driven over a long wire, gained 4 ps where the session
  # measured 33.
  variable spare_setup 100.0
  variable spare_hold 15.0
}

# Check that flat timing has what it reads
proc ::flat_hold::check_inputs {} {
  foreach name {ECO_AGENT_NETLIST ECO_AGENT_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      utl::error FLW 1073 "$name does not name the partition's final netlist or parasitics"
    }
  }
  foreach file [list $::env(PROJECT_DIR)/scripts/flat_timing.py $::env(PROJECT_DIR)/scripts/flat_timing.tcl \
                  $::env(PROJECT_DIR)/constraints/sorotin_cse_func.sdc \
                  $::env(PROJECT_DIR)/constraints/sorotin_cse_shift.sdc] {
    if {![file exists $file]} {
      utl::error FLW 1079 "flat timing needs $file"
    }
  }
}

# Give the slack of a pin's worst path in picoseconds
proc ::flat_hold::pin_slack {pin delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pin] 0]
  if {$path == ""} {
    return ""
  }
  return [expr {[$path slack] * 1e12}]
}

# Time both levels flat and collect the hold paths under the margin
# flat_timing.py fails on any negative slack, so its status is not the test:
# every session must have written its list.
proc ::flat_hold::flat_hold {label netlist spef} {
  variable hold_margin
  variable stem
  set out $::env(OBJECTS_DIR)/${stem}_flat_$label
  set log ${stem}_flat_$label.log
  file delete -force $out
  catch {exec env FLAT_HOLD_MARGIN=$hold_margin python3 $::env(PROJECT_DIR)/scripts/flat_timing.py \
    --netlist sorotin_cse=$netlist --spef sorotin_cse=$spef \
    --netlist cse_agent=$::env(ECO_AGENT_NETLIST) --spef cse_agent=$::env(ECO_AGENT_SPEF) \
    --out $out --jobs 2 > $::env(LOG_DIR)/$log 2>@1}
  set paths {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set list $out/${mode}_$corner/hold_fix.tsv
      if {![file exists $list]} {
        utl::error FLW 1074 "flat timing ($label) wrote no $list, see $log"
      }
      set input [open $list]
      if {[gets $input] != "slack_ps\tkind\tfix\tstartpoint\tendpoint"} {
        utl::error FLW 1078 "flat timing ($label) wrote $list with other columns than are read here"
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
    utl::error FLW 1076 "flat timing ($label) gave [dict size $summary] of 8 figures, see $log"
  }
  return [list $paths $summary]
}

# Give the flat setup slack at slow through each pin, the worse of both modes
proc ::flat_hold::flat_setup {label pins netlist spef} {
  variable stem
  set out $::env(OBJECTS_DIR)/${stem}_flat_${label}_setup
  set log ${stem}_flat_${label}_setup.log
  file delete -force $out
  file mkdir $out
  set list $out/pins.txt
  set output [open $list w]
  puts $output [join $pins \n]
  close $output
  catch {exec env FLAT_SETUP_PINS=$list python3 $::env(PROJECT_DIR)/scripts/flat_timing.py \
    --netlist sorotin_cse=$netlist --spef sorotin_cse=$spef \
    --netlist cse_agent=$::env(ECO_AGENT_NETLIST) --spef cse_agent=$::env(ECO_AGENT_SPEF) \
    --corners slow --out $out --jobs 2 > $::env(LOG_DIR)/$log 2>@1}
  set slacks {}
  foreach mode {func shift} {
    set table $out/${mode}_slow/setup_at_pins.tsv
    if {![file exists $table]} {
      utl::error FLW 1077 "flat timing ($label) wrote no $table, see $log"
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

proc ::flat_hold::report_flat {label summary} {
  variable prefix
  foreach key [lsort [dict keys $summary]] {
    lassign [dict get $summary $key] worst failing
    puts [format "%s: %s, flat %-17s worst %7.1f ps, %d endpoints below 0" $prefix $label $key $worst $failing]
  }
}

# Put the smallest delay cell that covers the hold need in front of a pin
# A cell gains less than its own delay where it sharpens the slew at the pin,
# which raises the hold time, so each cell is judged by the change that this
# session measures at the pin. The clock latencies, which this session mixes,
# cancel in that change. A cell must leave the flat setup slack, less the
# setup that it costs, above the margin; where none covers the need, the
# largest that fits is kept.
proc ::flat_hold::try_cell {pin cell before} {
  variable cell_name
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $cell_name -net_name ${cell_name}_net
  lassign $before hold_fast hold_slow setup
  return [list [expr {[pin_slack $pin min fast] - $hold_fast}] [expr {[pin_slack $pin min slow] - $hold_slow}] \
            [expr {$setup - [pin_slack $pin max slow]}]]
}

proc ::flat_hold::undo_cell {iterm net} {
  set delay_net [$iterm getNet]
  set buffer [[$delay_net getFirstOutput] getInst]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delay_net
}

proc ::flat_hold::add_delay_cell {name kind need_fast need_slow setup_slack} {
  variable delay_cells
  variable small_cells
  variable spare_setup
  variable spare_hold
  variable setup_margin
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

# Give every pin under the margin in a flat list its delay cell
# Returns the number of pins with a need, or 0 where none is left for the top.
# The cells are placed by insert_buffer; the caller legalizes and routes them.
proc ::flat_hold::add_cells {label flat_paths netlist spef report_file} {
  variable hold_margin
  variable prefix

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
    puts "$prefix: no hold path under $hold_margin ps is left for the top to mend"
    return 0
  }

  # Give each pin a delay cell within its flat setup slack
  set setup_slacks [flat_setup $label [dict keys $needs] $netlist $spef]
  set cells_used {}
  set short 0
  set report [open $report_file w]
  puts $report "pin\tneed_fast_ps\tneed_slow_ps\tsetup_ps\tcell\tgain_fast_ps\tsetup_cost_ps"
  foreach fix [lsort [dict keys $needs]] {
    set need_fast [expr {[dict exists $needs $fix fast] ? [dict get $needs $fix fast] : 0.0}]
    set need_slow [expr {[dict exists $needs $fix slow] ? [dict get $needs $fix slow] : 0.0}]
    set setup_slack [expr {[dict exists $setup_slacks $fix] ? [dict get $setup_slacks $fix] : 1e6}]
    lassign [add_delay_cell $fix [dict get $needs $fix kind] $need_fast $need_slow $setup_slack] cell gain cost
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
  puts "$prefix: $label, delay cells at [dict size $needs] pins: $cells_used; $short pins short of the margin\
    ([file tail $report_file])"
  return [dict size $needs]
}
