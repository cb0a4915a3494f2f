# ============================================================================
# eco2.tcl  Second routed repair, on the first round's extracted parasitics
# ============================================================================

set ::eco_input  eco
set ::eco_output eco2
source [file join [file dirname [info script]] eco.tcl]
