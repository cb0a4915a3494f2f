# ============================================================================
# views.tcl  Liberty view of the lane at one corner
# ============================================================================

set lane_dir $::env(LANE_DIR)
set corner   $::env(LANE_CORNER)
set kit_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set library  [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
set rules    [dict get {slow max typical nom fast min} $corner]

# One corner a session, since with several loaded every view takes the slow
# corner's clock to output
read_liberty $kit_lib/sky130_fd_sc_hd__$library.lib
read_db $lane_dir/$::env(LANE_VIEW_DB).odb
if {$::env(LANE_VIEW_DB) eq "final"} {
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $lane_dir/views/dpf_lane_$corner.spef
  exec sed -i {1,10s/^\*DATE .*/*DATE "0"/} $lane_dir/views/dpf_lane_$corner.spef
  read_spef $lane_dir/views/dpf_lane_$corner.spef
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# Clock only: the top adds its own drivers, loads and derates, and a driving
# cell here would be counted into every arc. The test pins stay free, so the
# scan arcs are in the view too.
create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_propagated_clock [all_clocks]

write_timing_model -library_name dpf_lane_$corner -cell_name dpf_lane $lane_dir/views/dpf_lane_$corner.lib
report_clock_latency
