# Flat timing session over both levels

proc fail {message} {
    puts "FLAT TIMING FAIL: $message"
    exit 1
}

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_SPEFS FLAT_SDC FLAT_OUT FLAT_CLOCK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set out $::env(FLAT_OUT)
file mkdir $out
puts "Session $::env(FLAT_TOP) mode $::env(FLAT_MODE) corner $::env(FLAT_CORNER)"

# Read the libraries
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
    if {![file readable $library]} { fail "$library not found" }
    read_liberty $library
    puts "  read $library"
}

# Read every level's netlist and link the top
foreach netlist $::env(FLAT_NETLISTS) {
    if {![file readable $netlist]} { fail "$netlist not found" }
    read_verilog $netlist
    puts "  read $netlist"
}
if {![link_design $::env(FLAT_TOP)]} { fail "$::env(FLAT_TOP) did not link" }

# Check that each placed copy is real hierarchy
set instances [expr {[info exists ::env(FLAT_INSTANCES)] ? $::env(FLAT_INSTANCES) : {}}]
foreach instance $instances {
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1} { fail "instance $instance not found" }
    if {[[lindex $found 0] is_leaf]} { fail "$instance is a leaf cell, not the partition's netlist" }
    set children [llength [get_cells -quiet $instance/*]]
    if {!$children} { fail "$instance holds no cells" }
    puts "  $instance: [get_property $found ref_name] with $children cells one level below"
}
set leaves 0
set physical 0
foreach cell [get_cells -hierarchical *] {
    if {![$cell is_leaf]} continue
    incr leaves
    if {[$cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    # Taps, fill and decap carry no signal and have no Liberty
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { fail "[get_full_name $cell] ($master) has no Liberty or netlist" }
    incr physical
}
puts "  $leaves leaf cells, $physical of them taps, fill or decap"

# Read the parasitics, the top's first
foreach {spef instance} $::env(FLAT_SPEFS) {
    if {![file readable $spef]} { fail "$spef not found" }
    # Read every SPEF with the divider /, whatever it declares. The netlists
    # keep a flattened name such as u_packer/_0419_ as an escaped identifier,
    # which only a / in the SPEF's name finds.
    if {$instance eq "-"} {
        set status [catch {read_spef $spef} message]
    } else {
        set status [catch {read_spef -path $instance $spef} message]
    }
    if {$status} { fail "read_spef $spef: $message" }
    puts "  read $spef[expr {$instance eq "-" ? "" : " for $instance"}]"
}

# Count the nets the parasitics leave out
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
if {![regexp {Found (\d+) unannotated drivers} [exec cat $out/annotation.rpt] -> unannotated]} {
    fail "cannot read report_parasitic_annotation (see $out/annotation.rpt)"
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} [exec cat $out/annotation.rpt] -> partial
puts "  unannotated drivers $unannotated, partially annotated $partial"

# Fail on an unannotated driver with loads, since its delay would be a guess
set loaded {}
foreach name [split [exec cat $out/annotation.rpt] \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "cannot find $name from the annotation report"
    }
    if {$net in {"" NULL}} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend loaded $name
        break
    }
}
set report [open $out/annotation_loaded.rpt w]
puts $report [join $loaded \n]
close $report
if {[llength $loaded]} { fail "[llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]" }
puts "  every loaded net is annotated"

# Read the constraints, with the ports' reference registers taken as sign-off
# takes them at the top
# The constraints give each port its delay from the register nearest the mean
# clock arrival (at_mean_arrival of the sign-off helper). Sign-off reads the top
# with each partition as a block and leaves blocks out of that mean, so its
# reference is one of the top's own registers (u_merge/entry_full[5] at FF func
# on top-r12 eco). Here the partitions are hierarchy, and with their registers
# in the mean this session took u_agent5/u_egress/skid_data[16], 8.1 ps later,
# so every path from a port read 8.1 ps better in hold and worse in setup than
# at sign-off. While the constraints are read, the helper's register list
# (sta::all_registers, which it calls by that name) leaves out the placed
# partitions' registers; the constraints' own all_registers is not changed.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::flat_all_registers_stock
proc ::sta::all_registers {args} {
    set found {}
    foreach object [uplevel 1 [list ::sta::flat_all_registers_stock {*}$args]] {
        set name [get_full_name $object]
        set inside 0
        foreach instance $::flat_instances {
            if {[string match $instance/* $name]} { set inside 1; break }
        }
        if {!$inside} { lappend found $object }
    }
    return $found
}
set ::flat_instances $instances
foreach sdc $::env(FLAT_SDC) {
    if {![file readable $sdc]} { rename ::sta::all_registers {}; rename ::sta::flat_all_registers_stock ::sta::all_registers; fail "$sdc not found" }
    read_sdc $sdc
    puts "  read $sdc"
}
rename ::sta::all_registers {}
rename ::sta::flat_all_registers_stock ::sta::all_registers
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts "  ports of $clock count from $pin"
    }
}
set_propagated_clock [all_clocks]

# Derate the staging RAM by 10 percent, since it has a typical view only
set banks [get_lib_cells -quiet */fakeram_256x64]
if {[llength $banks]} {
    set_timing_derate -early -cell_delay 0.90 $banks
    set_timing_derate -late -cell_delay 1.10 $banks
    puts "  fakeram_256x64 derated 0.90 early, 1.10 late"
}

# Report the worst slacks
set results [open $out/summary.tsv w]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach end $ends { set total [expr {$total + [$end slack]}] }
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} { fail "no $check path is timed" }
    puts $results "worst_${check}_ps\t[picoseconds $worst]"
    puts $results "total_${check}_ps\t[picoseconds $total]"
    puts $results "failing_${check}_endpoints\t[llength $ends]"
    puts "RESULT $check worst [picoseconds $worst] ps, total [picoseconds $total] ps, [llength $ends] failing endpoints"
}

# List the ten worst paths of each check
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 9]
    puts "Ten worst $check paths"
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set line [format "%8s ps  %s -> %s" [picoseconds [$end slack]] $start $finish]
        puts "  $line"
        puts $results "path_$check\t[picoseconds [$end slack]]\t$start\t$finish"
    }
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out/paths_$check.rpt
}
close $results

# Write each register clock pin's arrival for the skew check
# The active edge comes from the cell's clock-to-output arc, so falling-edge
# registers are measured on the fall.
set clock $::env(FLAT_CLOCK)
set arrivals [open $out/arrivals.tsv w]
puts $arrivals "pin\tcell\tedge\tearly_ps\tlate_ps\tclocks"
set measured 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set arc [$edges next]
        if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    if {$edge eq ""} { set edge rise }
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp " $clock \[v^\] \\(clock prop" [$path tag]]} {
                lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            }
        }
        $paths finish
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set reaching [lsort [lmap one [get_property $pin clocks] { get_name $one }]]
    if {![llength $reaching]} { set reaching - }
    if {![llength $times]} {
        incr unclocked
        puts $arrivals "[get_full_name $pin]\t$cell\t$edge\t-\t-\t[join $reaching ,]"
        continue
    }
    incr measured
    puts $arrivals [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" [get_full_name $pin] $cell $edge \
        [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [join $reaching ,]]
}
close $arrivals
puts "RESULT arrivals of $clock at $measured register clock pins, $unclocked pins without it"

# List every hold path under a margin with the pin where the top can add delay
# (FLAT_HOLD_MARGIN, in ps; the routed ECO reads the list). A path into a
# placed partition is mended at that partition's input pin, since its cells
# are shared by every copy; a path that starts and ends inside one copy can
# only be mended inside the partition.
if {[info exists ::env(FLAT_HOLD_MARGIN)] && $::env(FLAT_HOLD_MARGIN) ne ""} {
    set margin $::env(FLAT_HOLD_MARGIN)
    if {![string is double -strict $margin]} { fail "FLAT_HOLD_MARGIN '$margin' is not a number" }
    set fixes [open $out/hold_fix.tsv w]
    puts $fixes "slack_ps\tkind\tfix\tstartpoint\tendpoint"
    set listed 0
    foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max $margin] {
        # Keep the data path, which the path's pins list after its launch clock
        set pins [lreverse [[$end path] pins]]
        set start [lsearch -exact $pins [get_property $end startpoint]]
        if {$start < 0} { fail "startpoint of the hold path to [get_full_name [$end pin]] is not on its path" }
        set pins [lrange $pins $start end]
        set start_name [get_full_name [lindex $pins 0]]
        set end_name [get_full_name [lindex $pins end]]
        set owner_end ""
        foreach instance $instances {
            if {[string match $instance/* $end_name]} { set owner_end $instance }
        }
        if {$owner_end eq ""} {
            set kind top
            set fix $end_name
        } else {
            # The pins from the endpoint back to where the path entered its copy
            set entry [llength $pins]
            while {$entry > 0 && [string match $owner_end/* [get_full_name [lindex $pins $entry-1]]]} {
                incr entry -1
            }
            if {$entry == 0} {
                set kind inside
                set fix -
            } else {
                # The partition's port is named by the net inside the copy
                set kind pin
                set fix [get_full_name [get_nets -of_objects [lindex $pins $entry]]]
            }
        }
        puts $fixes [format "%.2f\t%s\t%s\t%s\t%s" [expr {[$end slack] * 1e12}] $kind $fix $start_name $end_name]
        incr listed
    }
    close $fixes
    puts "RESULT hold paths under $margin ps: $listed listed in hold_fix.tsv"
}

# Give the worst setup slack through each pin of a list (FLAT_SETUP_PINS, one
# pin a line), for the routed ECO to judge what delay a pin can take
if {[info exists ::env(FLAT_SETUP_PINS)] && $::env(FLAT_SETUP_PINS) ne ""} {
    set input [open $::env(FLAT_SETUP_PINS)]
    set names [split [string trim [read $input]] \n]
    close $input
    set output [open $out/setup_at_pins.tsv w]
    puts $output "pin\tsetup_ps"
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { fail "FLAT_SETUP_PINS names $name, which is not one pin" }

        # Read a partition port at the cells that its net inside the copy drives
        set loads $pin
        if {[get_property $pin is_hierarchical]} {
            set net [get_nets -quiet $name]
            if {[llength $net] != 1} { fail "no net $name inside the partition behind pin $name" }
            set loads {}
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {![get_property $load is_hierarchical]} { lappend loads $load }
            }
            if {![llength $loads]} { fail "net $name drives no cell inside the partition" }
        }
        set worst ""
        foreach load $loads {
            set slack [get_property $load slack_max]
            if {$slack < 1e9 && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
        puts $output [format "%s\t%s" $name [expr {$worst eq "" ? "-" : [format %.2f $worst]}]]
    }
    close $output
    puts "RESULT setup slack through [llength $names] pins in setup_at_pins.tsv"
}

puts "SESSION DONE"
