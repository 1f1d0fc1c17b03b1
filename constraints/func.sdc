# trk_engine, functional mode
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# Clocks
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
create_clock -name smp_clk -period 15.273 [get_ports smp_clk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Test ports held off
# Functional capture runs with scan_en low. Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode is static and low outside scan test, so the macro enables are live.
set_case_analysis 0 [get_ports test_mode]

# Environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]
set smp [at_mean_arrival smp_clk]

# Resets
# Each reset is released by the chip from a flop of its own clock. We allow the
# release 40% of the period and leave the rest to the reset tree.
set_input_delay {*}$core -max 3.404 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$fab -max 8.0 [get_ports fab_rst_n]
set_input_delay {*}$fab -min 0.0 [get_ports fab_rst_n]
set_input_delay {*}$smp -max 6.109 [get_ports smp_rst_n]
set_input_delay {*}$smp -min 0.0 [get_ports smp_rst_n]

# Correlation link, core_clk
set corr_in [get_ports {corr_valid corr_data[*] corr_chan[*] corr_pair[*]}]
set_input_delay {*}$core -max 3.4 $corr_in
set_input_delay {*}$core -min 0.0 $corr_in
set_output_delay {*}$core -max 3.4 [get_ports corr_ready]
set_output_delay {*}$core -min 0.0 [get_ports corr_ready]

# Result stream, core_clk
set_input_delay {*}$core -max 4.25 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set res_out [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core -max 4.25 $res_out
set_output_delay {*}$core -min 0.0 $res_out

# AHB-Lite slave, fab_clk
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab -max 9.0 $ahb_in
set_input_delay {*}$fab -min 0.0 $ahb_in
set_output_delay {*}$fab -max 9.0 $ahb_out
set_output_delay {*}$fab -min 0.0 $ahb_out

# Sample bus, smp_clk
set smp_in [get_ports {smp_in_data[*] smp_in_valid}]
set smp_out [get_ports {smp_out_data[*] smp_out_valid}]
set_input_delay {*}$smp -max 6.1 $smp_in
set_input_delay {*}$smp -min 0.0 $smp_in
set_output_delay {*}$smp -max 6.1 $smp_out
set_output_delay {*}$smp -min 0.0 $smp_out

# Test ports, 40% of the period of the chain's clock
# scan_en and test_mode are held by case analysis above, so their delays time nothing
# in this mode and in bist.
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3.404 $core_test_in
set_input_delay {*}$core -min 0.0 $core_test_in
set_output_delay {*}$core -max 3.404 $core_test_out
set_output_delay {*}$core -min 0.0 $core_test_out
set_input_delay {*}$fab -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fab -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fab -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fab -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$smp -max 6.109 [get_ports {scan_in[9]}]
set_input_delay {*}$smp -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$smp -max 6.109 [get_ports {scan_out[9]}]
set_output_delay {*}$smp -min 0.0 [get_ports {scan_out[9]}]

# Core reset flag
# core_rst_n sets the fabric side's in-reset flag asynchronously, and the flag is
# released through two fab_clk flops. The release must arrive within one core period
# after the port's own budget, 3.404 + 8.51 ns. No fabric reset reaches the core.
set_max_delay 11.914 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks fab_clk]
# Asynchronous set, so removal is not checked against the other clock.
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks fab_clk]

source constraints/crossings.sdc
