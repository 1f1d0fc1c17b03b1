# Detailed placement of trk_engine
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend.tcl
set repair [settings repair]

read_db $out/7_scan_stitch.odb
read_libraries slow_1p08V_125C
read_constraints constraints/func.sdc
set_wire_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Macro antenna cells
# They go in ahead of the first repair, which then buffers the nets at the macro pins
# with their loads counted. Added later, they doubled the loads of the BIST data net
# and its repair strung buf_1 cells 25 deep.
puts "macro antenna cells: [add_macro_antennas]"

# Broadcast trees
foreach net [broadcast_nets 3] {
  set name [$net getName]
  puts "broadcast tree $name: [build_broadcast_tree $net] loads"
}

# Slew, capacitance and fanout
# repair_design leaves a net under case analysis alone, so the test ports are released
# while it runs. Otherwise the 4,000 scan enable loads keep a single driver. Wires are
# split at 400 um, because the link write data crosses the whole die to the macros' 0.6 ns slew limit.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin [dict get $repair slew_margin_pct] \
  -cap_margin [dict get $repair cap_margin_pct]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Core reset tree
# The core reset arrives 40% into the cycle and must reach about 9,300 flops across the
# die in what is left. repair_design builds its fanout tree of small buffers, so every
# buffer on the tree is made a buf_8.
set reset_buffers {}
set queue [list [[ord::get_db_block] findNet core_rst_n]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
    lappend reset_buffers [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend queue [$output getNet] }
    }
  }
}
foreach name $reset_buffers {
  replace_cell [get_cells $name] [get_lib_cells */sg13g2_buf_8]
}
puts "core reset tree: [llength $reset_buffers] buffers made sg13g2_buf_8"

detailed_placement

# Setup repair at the slow corner, ideal clocks. The margin stands in for the clock
# tree's skew and the extracted wires, which are not known yet.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 70

# Rebuffer chains
# repair_timing strings dozens of buf_1 rebuffer cells along side paths that it then
# fails to mend (50 in a row on the accumulator's weighted sums, 1.7 ns). The cells
# of such chains (each rebuffer cell that drives another) are taken out again, and
# repair_design rebuffers the long wires that they had split. Single rebuffer cells
# stay: taking out all of them cost 0.1 to 0.2 ns of placed slack.
set rebuffers [rebuffer_chains]
puts "rebuffer cells removed: [llength $rebuffers]"
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
  estimate_parasitics -placement
  repair_design -max_wire_length 400 -slew_margin [dict get $repair slew_margin_pct] \
  -cap_margin [dict get $repair cap_margin_pct]
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints $out/8_check_setup.txt

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set summary [open $out/place_timing.txt w]
puts $summary "wns_ns [format %.3f [worst_slack -max]]"
puts $summary "tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [worst_slack -min]]"
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/place_timing_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.txt
report_design_area

write_db $out/8_place_detail.odb
write_def $out/8_place_detail.def
