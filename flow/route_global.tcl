# Global routing of trk_engine
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set route [settings route]
set repair [settings repair]
set routing [settings routing $::env(FLOW_DIR)/floorplan.toml]

read_db $out/9_cts.odb
read_corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics {slow fast}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tracks
# The floorplan makes them on the cells' grid, 0.48 um across and 0.42 um up on Metal1
# to Metal5. The kit's own tracks miss that grid and slow routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} { error "$layer has no tracks" }
  set x_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  set y_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
  if {$x_pitch != 0.48 || $y_pitch != 0.42} { error "$layer tracks at $x_pitch x $y_pitch um" }
}

# Macro antenna cells
# They were placed before the first repair. Nets that a later repair split get theirs
# here.
puts "macro antenna cells added: [add_macro_antennas]"
global_connect
detailed_placement
check_placement -verbose

# Layers
# The router takes the clock nets above the leaves (trunk, branches, gate outputs) on
# Metal4 and Metal5 only. Left free, it laid them on Metal2 and Metal3, at three times the
# resistance that the tree was planned with, and the registers spread over 1.7 ns.
set trunk [settings trunk $::env(FLOW_DIR)/clock_tree.toml]
set_routing_layers -signal [join [dict get $routing signal_layers] -] -clock [join [dict get $trunk layers] -]

# Trunk routing rule
# The trunk and branch nets of the planned tree get twice the width and spacing on the
# upper layers, which halves their resistance and the coupling to their neighbours.
set tech [ord::get_db_tech]
set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
lassign [lmap name [dict get $routing signal_layers] {[$tech findLayer $name] getRoutingLevel}] lowest highest
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  if {[$layer getName] in [dict get $trunk layers]} {
    $layer_rule setWidth [expr {round([dict get $trunk rule_width] * $dbu)}]
    $layer_rule setSpacing [expr {round([dict get $trunk rule_spacing] * $dbu)}]
  } else {
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
puts "rule clock_trunk completed on [complete_rule $rule] more layers"
set trunk_nets 0
foreach net [$block getNets] {
  if {![regexp {^clock_(trunk|branch)_} [$net getName]]} continue
  $net setNonDefaultRule $rule
  incr trunk_nets
}
puts "trunk and branch nets under the rule clock_trunk: $trunk_nets"

# Wire estimate as the extraction reads it
# The extraction's rules (the kit's, which sign-off reads too) hold one width a layer,
# so the extraction reads a wire under the rule at its layer's resistance per length
# whatever its width, while the global routes' estimate halves it. On run 10's trial e
# the estimate put the east branches 0.17 ns early against the extraction of the same
# routes in detail, and the spread grew from 0.411 ns to 0.528 ns. Estimated with the
# rule lifted, the arrivals came within 0.07 ns of the extraction's. The rule goes back
# on before any net is routed.
proc estimate_as_extracted {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend held $net $rule
    $net setNonDefaultRule NULL
  }
  estimate_parasitics -global_routing {*}$args
  foreach {net rule} $held { $net setNonDefaultRule $rule }
}
proc update_routes_as_extracted {} {
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_as_extracted
}
# A cell resized by replace_cell leaves its nets marked for a new estimate, and only an
# estimate on placement clears the mark. The global routes' estimate leaves it, so the
# next buffer insertion stopped with EST-0104 after a late root buffer was resized. The
# estimate on placement is overwritten by the routes' estimate that follows.
proc update_routes_after_resize {} {
  estimate_parasitics -placement
  update_routes_as_extracted
}
dict for {layer adjustment} [dict get $route adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops on any overflow left, so that no congested
# database goes on to detailed routing. 10_congestion.rpt then shows where.
global_route -congestion_report_file $out/10_congestion.rpt -verbose
estimate_as_extracted
write_slack $out/10_route_global_early_timing.txt global_route

# Clock slew and skew on the global routes
# The tree stage judges both on straight wires, but the router takes the clock nets
# round the macros: run 7's spread of 0.806 ns at the tree was 1.108 ns once routed,
# and a register pushed across bank 6 from its leaf buffer saw 344 ps of clock slew at
# the typical corner. Both steps of the tree stage run again here on the routes, each
# change routed incrementally before the arrivals are measured again.
set clock [settings clock]
set skew_bounds [dict get [settings clock $::env(FLOW_DIR)/clock_limits.toml] max_skew_ns]
global_route -start_incremental
puts "clock slew buffers on global routes: [clock_slew_buffers {core_clk fab_clk smp_clk} \
  [dict get $clock sink_slew_ns] sg13g2_buf_8 update_routes_as_extracted]"
set balance [settings balance $::env(FLOW_DIR)/clock_tree.toml]
set late_quantile [dict get $balance late_quantile]
puts "core_clk late root buffers made stronger on global routes: \
  [speed_late core_clk [dict get $balance late_margin_ns] update_routes_after_resize]"
foreach clock_name {core_clk smp_clk fab_clk} {
  puts "clock balance buffers on global routes $clock_name: [balance_tree $clock_name [dict get $skew_bounds $clock_name] \
    [dict get $balance margin_ns] [dict get $balance buffer] [dict get $balance step_ns] $late_quantile update_routes_as_extracted]"
}
puts "clock lead balance buffers on global routes: [balance_leads core_clk \
  [dict get [settings clock $::env(FLOW_DIR)/clock_limits.toml] macro_lead_min_ns] \
  [dict get $balance lead_margin_ns] [dict get $balance buffer] [dict get $balance step_ns] update_routes_as_extracted]"
detailed_placement
global_route -end_incremental
estimate_as_extracted
report_clock_latency > $out/10_route_global_latency.txt
write_slack $out/10_route_global_clock_timing.txt clock

# Repair on the global routes
# Only misses are repaired, since each round reroutes the nets that it touches. Hold
# is repaired in capture and in shift, as after the tree.
set setup_miss [expr {[dict get $route setup_repair] && min([worst_slack -corner slow -max], [worst_slack -corner fast -max]) < 0}]
set hold_miss [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min]) < 0}]
test_case shift
write_slack $out/10_route_global_early_shift_timing.txt shift
set hold_miss [expr {$hold_miss || min([worst_slack -corner slow -min], [worst_slack -corner fast -min]) < 0}]
test_case func
# Slew and capacitance are repaired in every case: the macro antenna cells and the
# routed wires took some macro inputs to 1.1 ns against their 0.6 ns limit.
global_route -start_incremental
repair_design -max_wire_length 400 -slew_margin [dict get $repair slew_margin_pct] \
  -cap_margin [dict get $repair cap_margin_pct]
if {$setup_miss || $hold_miss} {
  if {$setup_miss} {
    repair_timing -setup -setup_margin [dict get $route setup_margin_ns] \
      -repair_tns [dict get $route repair_tns_pct] -max_utilization [dict get $route max_utilization_pct]
  }
  repair_timing -hold -hold_margin [dict get $route hold_margin_ns] -setup_margin 0.0 \
    -max_utilization [dict get $route max_utilization_pct]
  test_case shift
  repair_timing -hold -hold_margin [dict get $route hold_margin_ns] -setup_margin 0.0 \
    -max_utilization [dict get $route max_utilization_pct]
  test_case func
}
puts "macro antenna cells added after repair: [add_macro_antennas]"
detailed_placement
global_route -end_incremental -congestion_report_file $out/10_congestion_repair.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations [dict get $route antenna_iterations] \
  -ratio_margin [dict get $route antenna_margin_pct]
check_placement -verbose

# Slew and capacitance again
# The antenna diodes load the nets that they sit on. Added after the last repair, they
# left 26 macro inputs over their slew limit and 46 macro outputs over their load
# limit at sign-off (run 6).
estimate_as_extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/10_route_global_electrical_antennas.txt
global_route -start_incremental
repair_design -max_wire_length 400 -slew_margin [dict get $repair slew_margin_pct] \
  -cap_margin [dict get $repair cap_margin_pct]
detailed_placement
global_route -end_incremental -congestion_report_file $out/10_congestion_antennas.rpt
check_placement -verbose
global_connect

estimate_as_extracted -spef_file $out/10_route_global.spef
write_slack $out/10_route_global_timing.txt global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/10_route_global_electrical.txt
report_design_area

write_guides $out/10_route_global.guide
write_db $out/10_route_global.odb
