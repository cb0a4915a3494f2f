# ============================================================================
# report_final.tcl  Routed lane timing at one corner and mode
# ============================================================================

# One corner a session on extracted parasitics, as sign-off reads the layout
set lane_corners     $::env(LANE_CORNER)
set clock_tree_built 1
source flow/lane/load.tcl
read_db $lane_dir/final.odb

# The timer sees extracted parasitics only through a SPEF. The SDC goes first,
# since a load set after the SPEF is timed wrongly until it is read again.
read_sdc $::env(LANE_SDC)
set rules [dict get {slow max fast min} $lane_corners]
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $lane_dir/final.$lane_corners.spef
exec sed -i {1,10s/^\*DATE .*/*DATE "0"/} $lane_dir/final.$lane_corners.spef
read_spef $lane_dir/final.$lane_corners.spef

set mode [lindex [split [file tail $::env(LANE_SDC)] .] 1]
set name final.$mode.$lane_corners
report_lane_timing $name
report_check_types -max_slew -max_capacitance -max_fanout -violators > $lane_dir/reports/$name.electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/lane/clock.tcl
report_branches $lane_dir/reports/$name.branches.txt

# Arrival at the first cell behind the clock pin, through the driving cell
# that the SDC gives the port. The top balances to the insertion after it.
set sink [lindex [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] 0]
set arrivals [::clock_arrival::at_vertex [lindex [$sink vertices] 0] rise]
puts [format "CLOCK %-5s pin %6.3f ns" $lane_corners [expr {[dict get $arrivals clk_core $lane_corners] * 1e9}]]
