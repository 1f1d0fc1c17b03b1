# Global placement of trk_engine
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend.tcl
set place [settings place]

read_db $out/5_pdn.odb
read_libraries slow_1p08V_125C
read_constraints constraints/func.sdc
set_wire_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# One tie cell per load
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Port buffers
# buffer_ports leaves out the inputs that are under case analysis, so scan_en and
# test_mode get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

check_constraints $out/6_check_setup.txt 0

# Capture channels
# Each pair of banks faces its pins into the channel between them. The placer filled
# these channels, so that the banks' request registers got their leaf clock buffer
# 385 um away and no ECO cell could be legalized there (run 6). A density bound keeps
# room in them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {low high} {0 1 2 3 4 5 6 7} {
  set below [[$block findInst "u_corr_store.g_bank\\\[$low\\\].u_bank.g_macro.u_macro"] getBBox]
  set above [[$block findInst "u_corr_store.g_bank\\\[$high\\\].u_bank.g_macro.u_macro"] getBBox]
  set region [list [expr {[$below xMin] / double($dbu)}] [expr {[$below yMax] / double($dbu)}] \
    [expr {[$below xMax] / double($dbu)}] [expr {[$above yMin] / double($dbu)}]]
  if {[lindex $region 3] <= [lindex $region 1]} { error "bank $high is not above bank $low" }
  puts "capture channel $low/$high: $region"
  create_blockage -region $region -max_density [dict get $place capture_channel_density_pct]
}

# Density 0.7 leaves the routability mode room to inflate cells, which need 0.54 of
# the free area.
global_placement -density 0.7 -routability_driven -timing_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
write_db $out/6_place_global.odb
