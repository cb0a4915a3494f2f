# ============================================================================
# abstract.tcl  Abstract LEF of the lane
# ============================================================================

read_db $::env(LANE_DIR)/$::env(LANE_VIEW_DB).odb

# The lane's routing layers are blocked whole over the block
set lef $::env(LANE_DIR)/views/dpf_lane.lef
write_abstract_lef -bloat_occupied_layers $lef

# Antenna areas
# The abstract carries no antenna values of its own. Every input pin is
# given a gate area of 0.06 um2, below the smallest input of the cell
# library (0.126 um2), and no pin a diffusion area. An area summed over the
# pin's net, or a diode or driver inside the lane, holds for the flat layout
# only at the metal that joins it to the pin, which the abstract cannot
# state; the top's check then judges its own wires into a lane against the
# smallest gate, with no protection from inside the lane.
set lane_gate_area 0.06

set channel [open $lef]
set lines [split [read $channel] "\n"]
close $channel
set text    {}
set inputs  0
foreach line $lines {
  if {[regexp {^\s*ANTENNA} $line]} {
    error "abstract: write_abstract_lef gave an antenna value of its own: $line"
  }
  lappend text $line
  if {![regexp {^(\s*)DIRECTION INPUT} $line -> indent]} continue
  lappend text [format "%sANTENNAGATEAREA %.2f ;" $indent $lane_gate_area]
  incr inputs
}
set channel [open $lef w]
puts -nonewline $channel [join $text "\n"]
close $channel

# Every input port of the block must have been given its area
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
puts "abstract: gate area $lane_gate_area um2 on $inputs input pins of $ports"
if {$inputs != $ports} {
  error "abstract: $inputs input pins given a gate area, but the block has $ports input ports"
}
