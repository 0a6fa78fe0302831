# Before global routing

# Derate M6 and M7 less than the lower layers
# Over the partitions M6 keeps only the reserved tracks, which the memory
# port's wires use from their pins at the east edge, and M7 carries only long
# wires between the straps. Neither has cell pins to reach, and at the stock
# 25% the pins' first gcells overflowed by one track.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# Give the global router M8 at no capacity
# When M7 is the top routing layer, the global router copies every M6 shape of
# a hard macro onto M7, so M7 over the partitions was closed at each of their
# M6 straps and wires. The W data nets then crowded the 1.7 um strip east of
# the partitions, and six went round the north-east partition (axi_wdata[90]:
# 351 um of wire for 83 um apart). With M8 in the range that copy is not made,
# and M8 takes no wire. global_route_post.tcl restores M2-M7 for the stages
# after.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0

# Keep congestion allowed in the incremental routes after repair
# Every global_route call parses its own flags, so the -allow_congestion of
# GLOBAL_ROUTE_ARGS reaches only the first route, and an incremental route
# after repair would stop on any gcell left overfull (GRT-0232).
if { [info commands ::global_route_stock] == "" } {
  rename ::global_route ::global_route_stock
  proc ::global_route { args } {
    if { [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}

# Estimate M6 and M7 with the extraction's values
# The platform's values read the spine's M7 at 0.147 fF/um, where the
# extraction that sign-off runs reads 0.232 (top-r8, fit over its 4,630 routed
# nets longer than 60 um), so the repair below passed bus wires that sign-off
# fails. M2 to M5 keep the platform's values, which matched the extracted
# slack of top-r8's short paths better than the fit.
set_layer_rc -layer M6 -resistance 0.0141 -capacitance 0.194
set_layer_rc -layer M7 -resistance 0.0138 -capacitance 0.232

# Repair slew to 30% under the limit
# Bus wires in the spine couple more than the layer average. On top-r8 the
# extracted slew of the 201 failing pins was at most 1.34 times the estimate
# above for nine in ten of them (1.46 for the worst), so 224 ps here keeps
# nearly all of them under the 320 ps of the slow corner's Liberty.
set ::env(SLEW_MARGIN) 30

# Repair setup alone on global-route parasitics
# This session loads both corners, whose clock latencies it mixes, and its
# timing reads the partitions through their Liberty views. On top-r12 its hold
# repair found 953 endpoints and added 1,206 hold buffers, where the routed
# base's flat timing missed hold on 29 at FF. Two of those buffers, on
# core1_up_valid and core5_up_valid before the west partitions, cost the
# partitions' ingress 36 setup endpoints in flat timing (-13.3 ps at SS),
# which the partition's Liberty view reads about 20 ps better. Hold at the top
# is mended after routing by the routed ECO, from flat timing of both levels,
# one corner and mode a session, within each pin's flat setup slack. The
# flow's repair_timing_helper calls repair_timing without -setup or -hold,
# which repairs both: here such a call repairs setup only.
if { [info commands ::repair_timing_stock] == "" } {
  rename ::repair_timing ::repair_timing_stock
  proc ::repair_timing { args } {
    if { [lsearch -exact $args -setup] < 0 && [lsearch -exact $args -hold] < 0 } {
      lappend args -setup
      puts "global_route_pre.tcl: hold repair is left to the routed ECO, setup repaired alone"
    }
    uplevel 1 [list ::repair_timing_stock {*}$args]
  }
}
source $::env(PROJECT_DIR)/flow/sorotin_cse/clock_balance.tcl
