source /opt/signoff/sdc.tcl

set core_period 8.474
set host_period 10.0
set crossing_bound 8.474

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# host clock
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup 0.3 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the test access port holds test_mode and scan_en low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_axis_* m_axis_* scan_*}]

# samples and ramp marker
set core_reference [at_mean_arrival core_clk]
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$core_reference -max 3.8 $sample_inputs
set_input_delay {*}$core_reference -min 0.0 $sample_inputs
set_output_delay {*}$core_reference -max 4.2 [get_ports ramp_marker]
set_output_delay {*}$core_reference -min 0.0 [get_ports ramp_marker]

# configuration and result streams
set host_reference [at_mean_arrival host_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$host_reference -max 4.0 $stream_inputs
set_input_delay {*}$host_reference -min 0.0 $stream_inputs
set_output_delay {*}$host_reference -max 4.5 $stream_outputs
set_output_delay {*}$host_reference -min 0.0 $stream_outputs

# scan chains, idle in functional operation, with a nominal budget in each chain's domain
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 1.0 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 1.0 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$host_reference -max 1.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_reference -max 1.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_reference -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
set reset_inputs [get_ports {core_rst_n host_rst_n}]
# each reset clears its own domain at once and the other domain's link flops on that domain's
# next clock edge (rla_link_reset), and is released through two-flop synchronizers, so only its
# arrival within one core period is timed
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# no hold relation exists between an asynchronous pin and either clock
set_false_path -hold -from $reset_inputs

# link fifo crossings
set core_registers [all_registers -clock core_clk]
set host_registers [all_registers -clock host_clk]
# every path between the domains is a link fifo gray pointer into an rla_sync first stage or a
# fifo word read under a synchronized pointer; the bound keeps the word settled before its pointer
set_max_delay $crossing_bound -ignore_clock_latency -from $host_registers -to $core_registers
# as above, for the result direction
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $host_registers
# the domains are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from $host_registers -to $core_registers
# as above, for the result direction
set_false_path -hold -from $core_registers -to $host_registers
