# Ports and crossings of cfe

# Clock quality
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {sb_valid sb_data[*] sb_first sb_last}]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Sample input
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_first smp_mod smp_tsc[*] smp_id[*]}]
set_input_delay {*}$core_outside -max 2.9 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# Soft bits
set soft_outputs [get_ports {sb_valid sb_data[*] sb_first sb_last}]
set_input_delay {*}$core_outside -max 3.6 [get_ports sb_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sb_ready]
set_output_delay {*}$core_outside -max 3.6 $soft_outputs
set_output_delay {*}$core_outside -min 0.0 $soft_outputs

# Burst report
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -max 3.2 $report_outputs
set_output_delay {*}$core_outside -min 0.0 $report_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 15.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 15.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan, 30% of the chain clock's period each way
set core_scan_budget [expr {0.3 * $core_period}]
set ring_scan_budget [expr {0.3 * $ring_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_scan_budget $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$ring_outside -max $ring_scan_budget -add_delay $test_controls
set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_controls

# Resets
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
# Both resets are asserted asynchronously and reach each domain through cfe_reset_sync, so bound them to one core period in place of a clock check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Reset assertion has no hold requirement against either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings
# Ring to core traffic crosses by toggle handshakes through cfe_sync, so bound it to one core period, which keeps each held bundle settled before its request is first sampled
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring traffic crosses the same way, with the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so the core's synchronizers resolve any hold miss of a ring launch
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Likewise the ring's synchronizers for a core launch
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
