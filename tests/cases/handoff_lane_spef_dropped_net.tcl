# ============================================================================
# handoff_lane_spef_dropped_net.tcl  Lane SPEF without one loaded net
# ============================================================================

# Copies the lane's parasitics without the first net that drives a cell
# input. The timing model must then stop on that net's driver in every lane
# copy, where the lane's own SPEF passes.
lassign $argv source target
set input  [open $source]
set output [open $target w]

set names   {}
set section {}
set loaded  0
set dropped ""
while {[gets $input line] >= 0} {
  if {$section eq "" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  }
  if {[string match {\*D_NET *} $line]} {
    set section [list $line]
    set loaded  0
    continue
  }
  if {$section eq ""} {
    puts $output $line
    continue
  }
  lappend section $line
  if {[regexp {^\*I \S+ I } $line]} {
    set loaded 1
  }
  if {$line eq "*END"} {
    if {$dropped eq "" && $loaded} {
      set dropped [lindex [lindex $section 0] 1]
    } else {
      puts $output [join $section "\n"]
    }
    set section {}
  }
}
close $input
close $output

if {$dropped eq ""} {
  error "no net with a cell input in $source"
}
puts "DROPPED [expr {[dict exists $names $dropped] ? [dict get $names $dropped] : $dropped}] from $target"
