# Partition boundary slack in a flat session

# Load both levels and time them exactly as the flat timing session does
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

proc fail {message} {
    puts "BOUNDARY SLACK FAIL: $message"
    exit 1
}

foreach name {BOUNDARY_CHECK FLAT_INSTANCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set check $::env(BOUNDARY_CHECK)
if {$check ni {setup hold}} { fail "BOUNDARY_CHECK is $check, not setup or hold" }
set side [dict get {setup max hold min} $check]
set clock $::env(FLAT_CLOCK)
set infinite 1e-6

# Worst arrival, required time and slack of the clock's paths at a leaf pin
proc pin_times {pin} {
    global side clock infinite
    set arrival ""
    set required ""
    set slack ""
    # Ask for the pin's slack first, since the timer finds requireds only on demand
    get_property $pin slack_$side
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp " $clock \[v^\]" $tag] || [string match "*(clock*" $tag]} continue
            set time [$path arrival]
            set need [$path required]
            if {abs($need) > $infinite} continue
            if {$side eq "max"} {
                set margin [expr {$need - $time}]
                if {$arrival eq "" || $time > $arrival} { set arrival $time }
                if {$required eq "" || $need < $required} { set required $need }
            } else {
                set margin [expr {$time - $need}]
                if {$arrival eq "" || $time < $arrival} { set arrival $time }
                if {$required eq "" || $need > $required} { set required $need }
            }
            if {$slack eq "" || $margin < $slack} { set slack $margin }
        }
        $paths finish
    }
    if {$arrival eq ""} { return {} }
    return [list $arrival $required $slack]
}

# Report every port of every placed partition
# An input is measured at the partition's cells that load its port net, an
# output at the cell that drives it, so the short wire between that cell and
# the pin counts to the top's side.
set report [open $out/boundary_pins.tsv w]
puts $report "instance\tport\tdirection\tstate\tarrival_ps\trequired_ps\tslack_ps\tleaf_pin"
set counts [dict create timed 0 constant 0 untimed 0]
foreach instance $::env(FLAT_INSTANCES) {
    set ports 0
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} { fail "$instance/$port has direction $direction" }
        set leaves {}
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set leaf [$connected next]
            if {[$leaf is_hierarchical] || ![string match $instance/* [get_full_name $leaf]]} continue
            if {[get_property $leaf direction] eq $direction} { lappend leaves $leaf }
        }
        $connected finish
        if {![llength $leaves]} { fail "$instance/$port reaches no cell inside the partition" }

        # Keep each side's worst over the pin's cells
        set worst {}
        set worst_leaf ""
        set values {}
        foreach leaf $leaves {
            set times [pin_times $leaf]
            if {![llength $times]} {
                lappend values [sta::pin_sim_logic_value $leaf]
                continue
            }
            lassign $times arrival required slack
            if {![llength $worst]} {
                set worst $times
                set worst_leaf $leaf
                continue
            }
            lassign $worst worst_arrival worst_required worst_slack
            if {$side eq "max"} {
                set arrival [expr {max($arrival, $worst_arrival)}]
                set required [expr {min($required, $worst_required)}]
            } else {
                set arrival [expr {min($arrival, $worst_arrival)}]
                set required [expr {max($required, $worst_required)}]
            }
            if {$slack < $worst_slack} {
                set worst_leaf $leaf
            } else {
                set slack $worst_slack
            }
            set worst [list $arrival $required $slack]
        }

        if {[llength $worst]} {
            set state timed
            lassign $worst arrival required slack
            set line [list [picoseconds $arrival] [picoseconds $required] [picoseconds $slack] [get_full_name $worst_leaf]]
        } else {
            set constant [lsort -unique $values]
            set state [expr {[llength $constant] == 1 && $constant in {0 1} ? "constant" : "untimed"}]
            set line [list - - - [get_full_name [lindex $leaves 0]]]
        }
        dict incr counts $state
        puts $report [join [concat [list $instance $port $direction $state] $line] \t]
        incr ports
    }
    if {!$ports} { fail "$instance has no port" }
    puts "  $instance: $ports ports reported"
}
close $report
puts "RESULT boundary pins timed [dict get $counts timed], constant [dict get $counts constant],\
 untimed [dict get $counts untimed]"

# Write the clock's arrival at the forwarded clock pin
# At the port the generated clock clk_core_out carries the arrival, at the
# driver's output clk_core itself, so both names are taken.
set forwarded [get_ports -quiet clk_core_out]
if {[llength $forwarded] != 1} { fail "no port clk_core_out" }
set vertex [lindex [[sta::get_port_pin $forwarded] vertices] 0]
set times {}
foreach path_side {min max} {
    set paths [$vertex path_iterator rise $path_side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp " ($clock|clk_core_out) \\^ \\(clock prop" [$path tag]]} {
            lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        }
    }
    $paths finish
}
if {![llength $times]} { fail "$clock has no arrival at clk_core_out" }
set early [expr {[tcl::mathfunc::min {*}$times] * 1e12}]
set late [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
set output [open $out/clock_out.tsv w]
puts $output "pin\tearly_ps\tlate_ps"
puts $output [format "clk_core_out\t%.2f\t%.2f" $early $late]
close $output
puts [format "RESULT %s at clk_core_out early %.1f ps, late %.1f ps" $clock $early $late]
puts "BOUNDARY DONE"
