# ============================================================================
# dpf_lane.common.sdc  Lane boundary, derates and port budgets
# ============================================================================

# Clock uncertainty
set_clock_uncertainty -setup 0.4  [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew, as at the top level
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each budget is the share of the cycle spent outside the lane, counted from
# the mean clock arrival at the port registers. A budget follows the latest
# flat timing of the routed top (extracted parasitics of the top and of every
# lane copy, ss, both modes): the worst outside share of its group over the
# four lanes plus 0.5 ns, rounded up to 0.5 ns, whether that gives the lane
# more of the cycle or less. The latest is top route 18, the top of releases
# 1.1 and 1.2 (runs/top_route18_lane_ports.txt). make signoff-timing fails
# where a flat outside share exceeds its budget, so a top that outgrows a
# budget sends it back here. Budget before, flat outside share on route 18
# and budget after are given per group in ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Clusters from the receivers and framer at the spine's west end (7.0,
# 5.72, 6.5)
set_input_delay  {*}$outside -max 6.5 [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]

# Calibration word from the capture register beside the SRAM (4.0, 2.46,
# 3.0)
set_input_delay  {*}$outside -max 3.0 [get_ports {cal_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {cal_data[*]}]

# Vertex list and load strobe from the broadcast register at the spine's
# centre (4.0, 2.99, 3.5); vtx_load also reaches the clock gate enable of the
# vertex and shadow registers
set_input_delay  {*}$outside -max 3.5 [get_ports {vtx_load vtx_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {vtx_load vtx_data[*]}]

# Configuration from the register block (6.5, 5.04, 6.0; cfg_d_min enters the
# fit-valid test in stage 5). These change only between
# frames under software control, but are timed as ordinary paths.
set_input_delay  {*}$outside -max 6.0 [get_ports {cfg_*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {cfg_*}]

# Results to the sorter, whose first register stage sorts the four lanes
# (9.5, 9.75, 10.5)
set_output_delay {*}$outside -max 10.5 [get_ports {out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_*}]

# Core reset, released by the top's reset synchronizer, so its release is
# timed as a clk_core path (recovery) into every register (7.5, 7.29, 8.0)
set_input_delay  {*}$outside -max 8.0 [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_core_n]

# Scan and test pins, from and to the top's scan pins, whose own budget is
# 5.0 ns (scan_in 9.0, 8.09, 9.0; scan_out 9.0, 7.87, 8.5). test_mode and
# scan_en are constants in both flat modes (case analysis), so flat timing
# reads no share for them; they keep scan_in's budget.
set_input_delay  {*}$outside -max 9.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 8.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
