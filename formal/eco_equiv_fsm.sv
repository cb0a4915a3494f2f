// ============================================================================
// eco_equiv_fsm.sv  One-hot image of the recoded state machines
// ============================================================================

// Synthesis recoded the three-bit states of the bridge and of the
// configuration block to one-hot. Bit i of onehot is the flop that synthesis
// gave to the state it listed i-th: 0, 4, 2, 1, 5, 3 in the binary code of
// both enums. A wrong order makes the equivalence proof fail, never pass.
module eco_equiv_fsm (
  input  logic [2:0] state,
  (* keep *)
  output logic [5:0] onehot,
  (* keep *)
  output logic       valid
);

  assign onehot = {state == 3'd3, state == 3'd5, state == 3'd1,
                   state == 3'd2, state == 3'd4, state == 3'd0};
  assign valid  = (state <= 3'd5);

endmodule

bind dpf_config     eco_equiv_fsm u_state_onehot (.state(state_q), .onehot(), .valid());
bind dpf_ahb_bridge eco_equiv_fsm u_state_onehot (.state(state_q), .onehot(), .valid());
