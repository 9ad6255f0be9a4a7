# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have typical views only: 10% on their delays both ways, and on their setup checks, so that address, data
# and enables must arrive 55 ps before the sram clock; their hold checks keep the view's 50 ps, since an early derate
# below one would shorten them, and the layout's 20 ps margin at the sram inputs stands beyond that
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay [expr {0.40 * $period}]

# input stream
set stream_in [get_ports {in_valid in_cfg in_data[*]}]
set_input_delay {*}$outside -max $port_delay $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $port_delay [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# output stream
set_input_delay {*}$outside -max $port_delay [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set stream_out [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -max $port_delay $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# reset and scan
set test_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_delay $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
