# ============================================================================
# extract.tcl  Parasitics of a routed lane stage at one corner
# ============================================================================

# A session of its own, since extraction drops the router's patches and leaves
# wires that the detailed router can no longer read
set rules [dict get {slow max typical nom fast min} $::env(LANE_CORNER)]
read_db $::env(LANE_DIR)/$::env(LANE_STAGE).odb
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(LANE_DIR)/$::env(LANE_STAGE).$::env(LANE_CORNER).spef

# The date line is made constant, so that the final stage, whose stamp sums
# the route's parasitics, is redone only when the layout changed
exec sed -i {1,10s/^\*DATE .*/*DATE "0"/} $::env(LANE_DIR)/$::env(LANE_STAGE).$::env(LANE_CORNER).spef
