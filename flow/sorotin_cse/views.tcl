# Top hand-off views

# Each corner is written in a session of its own: with several corners loaded,
# write_timing_model gives every view the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
set block_views {slow {cse_agent_slow.lib cse_pll_ss.lib} typical {cse_agent_typical.lib cse_pll_tt.lib}
                 fast {cse_agent_fast.lib cse_pll_ff.lib}}
if {![dict exists $library_lists $corner]} {
  utl::error FLW 970 "unknown view corner $corner"
}
file mkdir $views

# Load the final layout with this corner's cells and blocks
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([dict get $library_lists $corner]) {
  read_liberty $library
}
lassign [dict get $block_views $corner] agent_lib pll_lib
read_liberty $::env(AGENT_VIEWS)/$agent_lib
read_liberty $::env(PLL_VIEWS)/$pll_lib
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the functional constraints against the built tree, clock ports undriven
# write_timing_model would count a clock port's driving cell into every arc of
# its clock, so set_driving_cell skips the clock ports while the SDC is read.
set clock_ports {clk_ref test_clk}
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ni $::clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    set_driving_cell_all {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/sorotin_cse_func.sdc
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell

# Report the driving cells as the model sees them
set constraints $::env(LOG_DIR)/views_$corner.sdc
write_sdc -no_timestamp $constraints
set input [open $constraints]
set driven {}
while {[gets $input line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{(.+)\}\]$} $line -> ports]} {
    lappend driven {*}$ports
  }
}
close $input
file delete $constraints
set driven [lsort -unique $driven]
set clock_driven {}
foreach port $clock_ports {
  if {$port in $driven} {
    lappend clock_driven $port
  }
}
if {[llength $clock_driven] || ![llength $driven]} {
  utl::error FLW 973 "driving cells on [llength $driven] ports, clock ports among them: $clock_driven"
}
puts "Driving cells: [llength $driven] input ports, none on the clock ports [join $clock_ports {, }]"
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name sorotin_cse_$corner $views/sorotin_cse_$corner.lib
puts "Wrote $views/sorotin_cse_$corner.lib"
if {$corner != "typical"} {
  exit
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/sorotin_cse.lef
puts "Wrote $views/sorotin_cse.lef"
