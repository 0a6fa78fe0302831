# Release the placement regions

# The regions guide global placement only. Repair buffers join no group and
# legalization pushes group cells a few sites past a region's edge, so the
# groups are dissolved before detailed placement and the cells stay where
# global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "Releasing region [$group getName] with [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Release the reset cells fixed beside their loads
# They kept their place through global placement. Timing repair resizes them,
# and legalization can only make room for a larger cell that may move.
set released 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && [string match u_clock_reset/* [$inst getName]] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released fixed reset cells for legalization"

# Repair setup on placement parasitics
# Clocks are still ideal, so only paths that no tree can help are long here:
# the memory port's valid outputs behind the core reset copy, whose buffer
# tree fans out to every register of the port first (top-r6: -357.8 ps on
# axi_arvalid). Repair before legalization, so the tree step starts from them
# met.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
