# Detailed routing of trk_engine
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend.tcl
set route [settings route]

read_db $out/10_route_global.odb
read_corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics {slow fast}
if {![grt::have_routes]} { error "10_route_global.odb holds no global routes" }

# Routing
# The run stops after the given number of iterations, so that a run that does not
# converge ends with its markers written instead of running on.
detailed_route -output_drc $out/11_route_drc.rpt -output_maze $out/11_maze.log \
  -droute_end_iter [dict get $route detail_iterations] -verbose 1

# Antennas
# Each repair reruns the router's first passes, so the rounds are few.
set rounds 0
while {[check_antennas -report_file $out/11_antennas.txt] && $rounds < [dict get $route antenna_rounds]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [dict get $route antenna_margin_pct]
  detailed_route -output_drc $out/11_route_drc.rpt -output_maze $out/11_maze.log \
    -droute_end_iter [dict get $route detail_iterations] -verbose 1
  incr rounds
}
set antenna_nets [check_antennas -report_file $out/11_antennas.txt]

# Result
set markers 0
if {[file exists $out/11_route_drc.rpt]} {
  foreach line [split [read [open $out/11_route_drc.rpt]] "\n"] {
    if {[regexp {^violation type} $line]} { incr markers }
  }
}
set summary [open $out/11_route_detail.txt w]
puts $summary "drc_markers $markers"
puts $summary "antenna_nets $antenna_nets"
puts $summary "antenna_rounds $rounds"
close $summary
puts [read [open $out/11_route_detail.txt]]
if {![design_is_routed]} { error "nets left unrouted" }

write_db $out/11_route_detail.odb
