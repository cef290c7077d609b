# Korat-SHR scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name rng_clk -period 10000 [get_ports rng_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is left free in this mode. Held at 1, it would stop the clock at every clock gate,
# whose test enable it drives, and leave the registers behind the gates unclocked. Free, it
# is timed to every scan-enable and test-enable pin under its 4.5 ns budget below, and the
# functional paths into the scan flip-flops are timed at the shift period beside the scan
# paths.

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derates to 10%, because the fakeram views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival rng_clk]

# Pixel input, west edge
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set_input_delay {*}$core_edge -max 4500 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs

# Pixel output, east edge
set pixel_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready}]
set_output_delay {*}$core_edge -max 4500 $pixel_outputs
set_output_delay {*}$core_edge -min 0 $pixel_outputs

# Register ring, north edge
set ring_inputs [get_ports {rng_node_id[*] rng_in_valid rng_in_data[*]}]
set ring_outputs [get_ports {rng_out_valid rng_out_data[*]}]
set_input_delay {*}$ring_edge -max 4500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Scan, north edge, with chains 0 to 14 on clk and chain 15 on rng_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4500 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$core_edge -max 4500 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4500 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$ring_edge -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and rng_clk
# Bound core-to-ring data to one core period, because the ring side samples it only after the acknowledge is synchronized
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rng_clk]
# Bound ring-to-core data to one core period, because the core samples the held request only after the request is synchronized
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rng_clk] -to [get_clocks clk]
# Drop hold from clk to rng_clk, because the clocks are asynchronous and the data is held through the handshake
set_false_path -hold -from [get_clocks clk] -to [get_clocks rng_clk]
# Drop hold from rng_clk to clk, because the clocks are asynchronous and the data is held through the handshake
set_false_path -hold -from [get_clocks rng_clk] -to [get_clocks clk]

# scan_en at the ring node
# Bound scan_en to the rng_clk registers to one shift period, because the tester changes it between shift cycles and chain 15 shifts on rng_clk
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks rng_clk]

# Asynchronous resets
# Bound rst_n to one core period up to its two-flop synchronizer, which accepts any arrival
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Bound rng_rst_n to one core period up to its two-flop synchronizer, which accepts any arrival
set_max_delay 1000 -ignore_clock_latency -from [get_ports rng_rst_n]
# Drop hold on rst_n, because it is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]
# Drop hold on rng_rst_n, because it is asynchronous to rng_clk
set_false_path -hold -from [get_ports rng_rst_n]
