# trk_engine, scan shift at 25 MHz
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Scan test
# scan_en is left free, so that it is timed as data from its port to every scan flop
# and clock gate, with both settings of the scan multiplexers. test_mode is static
# during scan test and holds every macro's A_MEN and A_BIST_MEN low.
set_case_analysis 1 [get_ports test_mode]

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

# Every port at 40% of the shift period, on the clock of its interface
set core_in [get_ports {core_rst_n corr_valid corr_data[*] corr_chan[*] corr_pair[*] res_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {corr_ready res_valid res_data[*] res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fab_in [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[8]}]
set fab_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[8]}]
set smp_in [get_ports {smp_rst_n smp_in_data[*] smp_in_valid scan_in[9]}]
set smp_out [get_ports {smp_out_data[*] smp_out_valid scan_out[9]}]

# core_clk
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# fab_clk
set_input_delay {*}$fab -max 16.0 $fab_in
set_input_delay {*}$fab -min 0.0 $fab_in
set_output_delay {*}$fab -max 16.0 $fab_out
set_output_delay {*}$fab -min 0.0 $fab_out

# smp_clk
set_input_delay {*}$smp -max 16.0 $smp_in
set_input_delay {*}$smp -min 0.0 $smp_in
set_output_delay {*}$smp -max 16.0 $smp_out
set_output_delay {*}$smp -min 0.0 $smp_out

# Core reset flag
# core_rst_n sets the fabric side's in-reset flag asynchronously. Its release must
# arrive within one core period after the port's 16 ns budget.
set_max_delay 24.51 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks fab_clk]
# Asynchronous set, so removal is not checked against the other clock.
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks fab_clk]

source constraints/crossings.sdc
