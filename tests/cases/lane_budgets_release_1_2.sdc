# Lane port budgets before they followed top route 18's flat timing (the
# budget lines of constraints/dpf_lane.common.sdc at release 1.2), for make
# signoff-timing-budget-fault: route 18's out_ share of 9.753 ns must fail
# against the 9.5 ns here.
set_input_delay  {*}$outside -max 7.0 [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$outside -max 4.0 [get_ports {cal_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {cal_data[*]}]
set_input_delay  {*}$outside -max 4.0 [get_ports {vtx_load vtx_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {vtx_load vtx_data[*]}]
set_input_delay  {*}$outside -max 6.5 [get_ports {cfg_*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {cfg_*}]
set_output_delay {*}$outside -max 9.5 [get_ports {out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_*}]
set_input_delay  {*}$outside -max 7.5 [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_core_n]
set_input_delay  {*}$outside -max 9.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 9.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
