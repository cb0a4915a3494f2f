# ============================================================================
# extract.tcl  Parasitics of a routed top stage at one corner
# ============================================================================

# A session of its own, since extraction drops the router's patches and leaves
# wires that the detailed router can no longer read
set rules [dict get {slow max typical nom fast min} $::env(TOP_CORNER)]
read_db $::env(TOP_BUILD)/$::env(TOP_STAGE).odb
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(TOP_BUILD)/$::env(TOP_STAGE).$::env(TOP_CORNER).spef

# The date line is made constant, so that the stages that read the parasitics
# are redone only when the layout changed, not when it was extracted again
exec sed -i {1,10s/^\*DATE .*/*DATE "0"/} $::env(TOP_BUILD)/$::env(TOP_STAGE).$::env(TOP_CORNER).spef
