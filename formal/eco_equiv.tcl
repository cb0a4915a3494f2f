# ============================================================================
# eco_equiv.tcl  Equivalence of the routed top netlist to the RTL
# ============================================================================

# Run by formal/eco_equiv.py as yosys -c, once with EQUIV_STAGE=prepare and
# once with EQUIV_STAGE=prove.

set stage      $::env(EQUIV_STAGE)
set out        $::env(EQUIV_OUT)
set top        $::env(EQUIV_TOP)
set macro_libs $::env(EQUIV_MACRO_LIBS)
set cell_model formal/sky130_fd_sc_hd__sdlclkp_1.sv

# Number of objects in a selection
proc count {args} {
  set text [yosys tee -q -s result.string select -count {*}$args]
  if {![regexp {(\d+) objects} $text -> number]} { error "no count from select $args" }
  return $number
}

if {$stage eq "prepare"} {

  # ==========================================================================
  # Gold
  # ==========================================================================

  # Lane partitions are black boxes with the ports of their RTL, and the gate
  # side takes the same module
  foreach lib $macro_libs { yosys read_liberty -lib $lib }
  yosys read_verilog -sv $cell_model
  yosys read_slang -j 1 --top dpf_lane {*}$::env(EQUIV_LANE_FILES)
  yosys blackbox dpf_lane

  yosys read_slang -j 1 --ignore-assertions --top $top {*}$::env(EQUIV_TOP_FILES) formal/eco_equiv_fsm.sv
  yosys hierarchy -check -top $top
  yosys proc
  yosys flatten -noscopeinfo
  yosys opt_clean
  yosys rename $top gold
  yosys design -stash rtl

  # ==========================================================================
  # Gate
  # ==========================================================================

  # The clock gates are latches in a statetable, which read_liberty skips, so
  # every drive strength takes the behavioural model of the gold side.
  foreach lib $macro_libs { yosys read_liberty -lib $lib }
  yosys design -copy-from rtl =dpf_lane
  yosys read_liberty -ignore_miss_func $::env(EQUIV_CELL_LIB)
  yosys read_verilog -sv $cell_model
  yosys copy sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
  yosys copy sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4
  yosys read_verilog $::env(EQUIV_NETLIST)

  # Fill and tap cells have no pins, so read_liberty leaves them out. Any
  # other kit cell left after flatten had no function in the Liberty file.
  yosys delete {t:sky130_fd_sc_hd__fill_*} {t:sky130_fd_sc_hd__tapvpwrvgnd_*}
  yosys hierarchy -check -top $top
  yosys proc
  yosys flatten -noscopeinfo
  yosys select -assert-none {t:sky130_fd_sc_hd__*}
  yosys opt_clean
  yosys rename $top gate
  yosys design -copy-from rtl gold

  # ==========================================================================
  # Functional mode
  # ==========================================================================

  # connect -set cuts every driver of the net that it sets, aliases included,
  # which is why each side's flatten is followed by opt_clean
  foreach side {gold gate} {
    yosys delete -port $side/w:scan_en $side/w:test_mode $side/w:scan_out
    yosys cd $side
    yosys connect -set scan_en 1'b0
    yosys connect -set test_mode 1'b0
    yosys cd ..
  }
  yosys opt_expr
  yosys opt_clean

  # ==========================================================================
  # Clock gates to enables
  # ==========================================================================

  yosys formalff -declockgate gold gate
  yosys opt_clean
  yosys select -assert-none {t:$dlatch*} {t:$_DLATCH*}

  # Flops that synthesis removed as constant or merged as duplicates
  yosys opt_dff
  yosys opt_merge
  yosys opt_clean
  yosys check -assert

  yosys write_rtlil $out/prepared.il
  yosys write_json $out/prepared.json

} elseif {$stage eq "prove"} {

  yosys read_rtlil $out/prepared.il
  yosys async2sync
  yosys dffunmap
  yosys opt_clean

  # ==========================================================================
  # Compare points
  # ==========================================================================

  # Gate nets are single bits named like u_config.counter_q[48]
  yosys splitnets gold

  # The gold state codes give way to their one-hot image, which meets the
  # gate's state flops by name. Its valid flag meets a constant 1 in the gate.
  yosys cd gold
  foreach fsm {u_config u_ahb_bridge} {
    for {set bit 0} {$bit < 3} {incr bit} {
      yosys rename "$fsm.state_q\[$bit\]" "$fsm.state_code\[$bit\]"
    }
    for {set bit 0} {$bit < 6} {incr bit} {
      yosys rename "$fsm.u_state_onehot.onehot\[$bit\]" "$fsm.state_q\[$bit\]"
    }
  }
  yosys cd ..
  yosys cd gate
  foreach fsm {u_config u_ahb_bridge} {
    yosys add -wire $fsm.u_state_onehot.valid 1
    yosys connect -set $fsm.u_state_onehot.valid 1'b1
  }
  yosys cd ..

  yosys check -assert gold gate

  # Every macro instance must pair with its gold instance, which equiv_make
  # shows by merging the two into one cell
  set macros_gate [count gate/t:dpf_lane {gate/t:sky130_sram_*} %u]
  yosys equiv_make gold gate equiv
  yosys hierarchy -top equiv
  set macros_equiv [count t:dpf_lane {t:sky130_sram_*} %u]
  if {$macros_gate != $macros_equiv} {
    error "$macros_gate macro instances in the gate, $macros_equiv after matching"
  }
  yosys select -assert-none t:* {t:$*} %d t:dpf_lane {t:sky130_sram_*} %u %d
  set points [count {t:$equiv}]
  yosys log "EQUIV points $points macros $macros_gate"

  # ==========================================================================
  # Proof
  # ==========================================================================

  # No opt_clean from here on: it would delete points whose output no cell
  # reads. Undefined values are modelled so that an X of the RTL is a
  # don't-care, while the gate must give a defined value.
  yosys equiv_induct -undef -seq 1 -ignore-unknown-cells
  yosys tee -o $out/status.txt equiv_status
  yosys equiv_status -assert

} else {
  error "EQUIV_STAGE must be prepare or prove, not $stage"
}
