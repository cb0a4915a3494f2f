# ============================================================================
# wires.tcl  Raw wire records and their path type
# ============================================================================

# Raw entries of a wire, as opcode:data
proc wire_raw {wire} {
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend raw [$wire getOpcode $index]:[$wire getData $index]
  }
  return $raw
}

# Writes a net's wire again with every path of the given type (ROUTED or
# FIXED), and nothing else changed. The detailed router leaves the wires of a
# net with FIXED paths as they are. Rectangles come from the raw entries, a
# RECT and three operands, since the decoder does not return them.
proc recode_wire {net type} {
  set wire  [$net getWire]
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set steps   {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH      { lappend steps [list path [$decoder getLayer] NULL] } \
      $odb::dbWireDecoder_JUNCTION  { lappend steps [list junction [$decoder getJunctionValue] NULL] } \
      $odb::dbWireDecoder_SHORT     { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] NULL] } \
      $odb::dbWireDecoder_POINT     { lappend steps [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA       { lappend steps [list via [$decoder getJunctionId] [$decoder getVia]] } \
      $odb::dbWireDecoder_TECH_VIA  { lappend steps [list techvia [$decoder getJunctionId] [$decoder getTechVia]] } \
      $odb::dbWireDecoder_RECT      { lappend steps [list rect] } \
      $odb::dbWireDecoder_ITERM     { lappend steps [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM     { lappend steps [list bterm [$decoder getBTerm]] } \
      $odb::dbWireDecoder_RULE      { lset steps end end [$decoder getRule] } \
      default                       { error "recode: opcode $opcode in [$net getName]" }
  }
  set ids     {}
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set args [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path     { lassign $args layer rule
                 if {$rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule } }
      junction { lassign $args junction rule
                 if {$rule eq "NULL"} { $encoder newPath [dict get $ids $junction] $type } else { $encoder newPath [dict get $ids $junction] $type $rule } }
      short    { lassign $args junction layer rule
                 if {$rule eq "NULL"} { $encoder newPathShort [dict get $ids $junction] $layer $type } else { $encoder newPathShort [dict get $ids $junction] $layer $type $rule } }
      point    { lassign $args id x y ext
                 dict set ids $id [expr {$ext eq "" ? [$encoder addPoint $x $y] : [$encoder addPoint $x $y $ext]}] }
      via      { lassign $args id via;  dict set ids $id [$encoder addVia $via] }
      techvia  { lassign $args id via;  dict set ids $id [$encoder addTechVia $via] }
      rect     { set rects [lassign $rects rect]; $encoder addRect {*}$rect }
      iterm    { $encoder addITerm [lindex $args 0] }
      bterm    { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end
}
