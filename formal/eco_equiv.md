# Top netlist equivalence

The check proves a routed `dpf_top` netlist equivalent to the RTL, compare
point by compare point, in yosys with the `equiv_*` passes. It was written
for the hand ECO after release 1.1, in which a counter write restarts the
counter at the events of its own cycle and a few `sky130_fd_sc_hd__a21o_1`
cells are added to the routed layout instead of a new synthesis. The four
`dpf_lane` partitions and the six SRAM macros are black boxes on both sides.

## 1. Running

The targets below are defined in `formal/formal.mk`.

| Target | Gold | Gate | Succeeds when |
|---|---|---|---|
| `make equiv-top` | `rtl/` of `EQUIV_GOLD`, the work tree when empty | `EQUIV_NETLIST`, default `build/top/final.v` | every compare point is proven |
| `make equiv-top-fault` | work tree | `EQUIV_FAULT_NETLIST` with the restart cells taken out, then with one flop moved to hclk | the first ends in FAIL at exactly the points of `tests/cases/eco_equiv_unpatched.expected`, the second is stopped by the clock domain test |

Results go to `build/equiv/EQUIV_NAME` (default `top`): `summary.txt` with
the verdict and counts, `unproven.txt`, `domains.txt`, `status.txt` and the
logs of the two yosys stages. `formal/eco_equiv.py` exits with 0 on PASS, 1
when the proof ends with unproven points and 2 when the check cannot reach a
verdict, which includes a time-out (`EQUIV_TIMEOUT`, 3600 s by default), a
yosys error and a failed set-up test. `EQUIV_FAULT_NETLIST` defaults to
`EQUIV_NETLIST` and must hold the ECO, since the fault is made by taking the
restart cells out of it.

## 2. Method

The flow has two yosys stages (`formal/eco_equiv.tcl`) with a clock domain
test between them.

1. Gold: the files of `designs/dpf_top.json` are read by `read_slang` with
   assertions ignored and flattened. `dpf_lane` keeps the ports of its RTL as
   a black box, and the SRAMs are read from the kit's Liberty views with
   `-lib`. `formal/eco_equiv_fsm.sv` is bound into the bridge and the
   configuration block (section 3).
2. Gate: cell functions come from the tt Liberty file of the kit. Buffers,
   hold cells and cloned drivers become wires or gates when the netlist is
   flattened. Fill and tap cells are dropped, and any other cell left without
   a function stops the check.
3. Functional mode: `scan_en` and `test_mode` are tied to 0 on both sides and
   the `scan_out` ports are removed.
4. Clock gates: `formalff -declockgate` turns every flop behind a clock gate
   into a flop with an enable on the root clock. No latch may be left.
5. `opt_dff` and `opt_merge` run on both sides, as they did in synthesis, so
   that constant and duplicated flops do not stay as free state in one side.
6. Clock domains: `formal/eco_equiv.py` requires every flop to sit on the
   rising edge of `clk_core` or `hclk` and every register name found on both
   sides to sit on the same clock.
7. Proof: `async2sync` and `dffunmap`, the gold nets split into bits,
   `equiv_make` by name, `equiv_induct -undef -seq 1` and
   `equiv_status -assert`. The number of points made must equal the number
   reported, and only the macros may lack a SAT model.

A single induction step over the whole flattened top proves all points in
about seven minutes, so no part of the design is left out. `equiv_simple`
is not used: `equiv_make` reroutes the readers of a net through its point
only when the matched name is the net's canonical name, and in a flattened
cell netlist a flop output is the cell's internal wire, so cone proofs never
meet the cut points. EQY would have needed the same state machine and black
box handling, spread over thousands of name-based partitions.

## 3. Compare points and assumptions

Every net name found on both sides is a compare point: outputs, register
outputs, named internal nets and every input pin of a macro. The rules and
assumptions of the check are listed in the table below.

| Item | Treatment |
|---|---|
| Registers | Matched by name: the gate flop `\u_config.counter_q[48]$_DFF_PN0_` drives net `u_config.counter_q[48]`, which meets bit 48 of the gold `u_config.counter_q`. |
| Recoded states | Synthesis recoded `u_config.state_q` and `u_ahb_bridge.state_q` from 3 bits to one-hot. The bound module computes the one-hot image of the gold state, which meets the gate's six flops, and a valid flag (state below 6), which meets a constant 1. The state order is fixed in the module, and a wrong order fails the proof. |
| Unpaired flops | 10 gold bits (`ring_read_even[31]`, `ring_read_odd[31]`, four bits each of `u_sorter.run_q` and `u_sorter.sorted_q`, unused and removed in synthesis) and 6 gate bits (one-hot bits 3 to 5 of the two states) have no partner. They are free state in the proof. |
| Clock gates | `sky130_fd_sc_hd__sdlclkp_1.sv` models the cell's statetable (latch open while CLK is low, GCLK = CLK and latch) and is used for every drive strength on both sides. An enable on the root clock is exact for rising-edge flops. |
| Two clocks | The proof steps all flops together. It is sound because of the clock domain test of step 6; macro clock pins are compare points. |
| Asynchronous resets | `async2sync` makes a reset act in the cycle it is asserted, alike on both sides. |
| Black boxes | Lanes and SRAMs are matched by instance name and merged into one cell, so each input pin is a compare point and the outputs are free inputs shared by both sides in every cycle. Lane scan pins are compared too. |
| X in the RTL | A counter read with a register index past the tenth counter is X in the RTL. Gold X is a don't-care, and the gate must give a defined value. |
| Initial state | The proof shows that states in which all points agree are followed by states in which they agree. Flops without reset are assumed to start equal on both sides, as in any equivalence check, and no reset sequence is checked. |

## 4. Results

The runs of the table were made on the release 1.1 netlist, on the trial ECO
netlist and on the faults of `equiv-top-fault`, each on one thread.

| Gold | Gate | Points | Unproven | Verdict | Run time |
|---|---|---|---|---|---|
| release 1.1 RTL (`da649a8`) | release 1.1 netlist | 8084 | 0 | PASS | 401 s |
| changed RTL | release 1.1 netlist | 8084 | 19 | FAIL | 155 s |
| changed RTL | trial ECO netlist (16 a21o cells) | 8084 | 0 | PASS | 425 s |
| changed RTL | trial netlist, restart cells taken out | 8084 | 19 | FAIL, as expected | 162 s |
| changed RTL | trial netlist, `u_config.event_q[0]` on hclk | none | none | stopped by the clock test | 15 s |

The 19 unproven points of the old function are 16 counter flops and three
nets of the read data multiplexer that carry them. The flops are bit 0 of
the ten counters (`counter_q[0]`, `[16]` up to `[144]`) and bits 1 and 2 of
counters 3, 4 and 9 (`[49]`, `[50]`, `[65]`, `[66]`, `[145]`, `[146]`), whose
events are three bits wide. The nets are `u_config.rdata_next[0]` to `[2]`.
A run takes 1.6 GB.

## 5. Limitations

When the induction step fails, `equiv_induct` tries each point on its own
with every point assumed equal in the previous cycle. The list of a FAIL
therefore holds the points whose next state differs and the named nets in
their cone, not every point that would later diverge. A PASS is one
induction step on register correspondence: from any state in which every
compare point agrees, the next state agrees too. It is not checked from
reset, flops without a reset are taken to start equal, and the reset values
of the others are compared as `async2sync` models them. With `scan_en` and
`test_mode` tied to 0, the scan paths and the test-mode reset bypass are not
proven here; the scan shift simulation covers the chains.

The check depends on the register names of the netlist. A flop that the ECO
renames becomes free state and fails the proof rather than passing it, and
so does a change of the state order in a new synthesis. The lanes and SRAMs
are not checked here, and the clock gate model is written by hand from the
Liberty statetable rather than read from it.
