# Clock trees of trk_engine
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend.tcl
set clock [settings clock]
set repair [settings repair]

read_db $out/8_place_detail.odb
read_corners
read_constraints constraints/func.sdc
set_wire_parasitics {slow fast}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Macro clock gates off the tree
# The clock gate in front of each macro is taken off core_clk while the tree is built,
# because the tree builder would balance it with the registers. It is hung on an early
# tap of the register tree below.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  lappend macro_gates [list $inst $gate]
  $gate_clock disconnect
}
puts "macro clock gates off the tree: [llength $macro_gates]"

# Register trees
# Liberty's fanout limit of 8 binds the tree too, so leaves hold 8 sinks at most.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size [dict get $clock cluster_size] \
  -sink_clustering_max_diameter [dict get $clock cluster_diameter] \
  -distance_between_buffers [dict get $clock buffer_distance] \
  -buf_list [dict get $clock buffers] \
  -root_buf [dict get $clock root_buffer] \
  -apply_ndr none -dont_use_dummy_load \
  -repair_clock_nets
# The tree builder left some gated roots over the fanout limit (16 on the sample
# pockets' data clock).
puts "clock fanout split buffers: [split_clock_fanout {core_clk fab_clk smp_clk} sg13g2_buf_8]"

set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_latency > $out/9_cts_latency_tree.txt

# Taps on the core_clk trunk, through buffers only, so that no tap is gated
proc trunk_nets {} {
  set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
  set found {}
  set front [list $port_net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend found $net
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
      }
    }
    set front $next
  }
  return $found
}

# Late arrival at the slow corner, in ns
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  return [arrival [$driver getName]]
}

proc distance {inst net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  set x0 [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
  set y0 [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}]
  set box [[$driver getInst] getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach register $registers { set sum [expr {$sum + [arrival [clock_pin $register]]}] }
  return [expr {$sum / max(1, [llength $registers])}]
}

# Macro branch
# Each gate goes on the trunk net whose arrival leaves the macro pin the wanted lead
# ahead of its channel registers. The gate and its wire are first guessed at 0.3 ns,
# then measured, and the choice is made once more. Distance to the tap costs 0.5 ns
# a millimetre, so that a near tap wins over a slightly better one across the die.
set lead [dict get $clock macro_lead_ns]
set trunk [trunk_nets]
puts "core_clk trunk nets: [llength $trunk]"
foreach entry $macro_gates {
  lassign $entry macro gate
  dict set gate_delay $gate 0.3
  dict set channel $macro [channel_registers $macro]
}
foreach pass {1 2} {
  foreach entry $macro_gates {
    lassign $entry macro gate
    set target [expr {[mean_arrival [dict get $channel $macro]] - $lead - [dict get $gate_delay $gate]}]
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne "NULL"} { $gate_clock disconnect }
    set best ""
    foreach net $trunk {
      if {[llength [$net getITerms]] > 8} continue
      set cost [expr {abs([net_arrival $net] - $target) + 0.0005 * [distance $gate $net]}]
      if {$best eq "" || $cost < $best_cost} { set best $net; set best_cost $cost }
    }
    $gate_clock connect $best
  }
  estimate_parasitics -placement
  foreach entry $macro_gates {
    lassign $entry macro gate
    set tap [net_arrival [[$gate findITerm CLK] getNet]]
    dict set gate_delay $gate [expr {[arrival [$macro getName]/A_CLK] - $tap}]
  }
}
repair_clock_nets
estimate_parasitics -placement

# Clock slew at the sinks
# The builder hangs a few registers between the west column's macros on upper nets of
# the tree, up to a millimetre from their driver, and their clock slew reached 282 ps at
# the typical corner against 150 ps (run 4). Sinks over the slow-corner bound get a
# buffer beside them, one for each group on a net. Repeating every clock wire at 300 um
# instead made the tree 0.7 ns later in places and cost 0.7 ns of setup.
puts "clock slew buffers: [clock_slew_buffers {core_clk fab_clk smp_clk} [dict get $clock sink_slew_ns] sg13g2_buf_8]"

# Skew
# The builder balances gated branches against free ones coarsely: on run 6 the
# registers' arrivals spread over 1.0 ns at the slow corner, with the bank request
# groups and the solver's and lanes' gates early, against the 0.40 ns bound of
# flow/clock_limits.toml. Early branches are delayed towards the late registers.
set skew_bounds [dict get [settings clock $::env(FLOW_DIR)/clock_limits.toml] max_skew_ns]
puts "clock balance buffers: [balance_clock core_clk [dict get $skew_bounds core_clk] \
  [dict get $clock balance_margin_ns] [dict get $clock balance_buffer]]"

set report [open $out/9_cts_macro_clock.txt w]
foreach entry $macro_gates {
  lassign $entry macro gate
  set registers [dict get $channel $macro]
  set macro_arrival [arrival [$macro getName]/A_CLK]
  set register_arrival [mean_arrival $registers]
  puts $report [format "%s registers %d register_ns %.3f macro_ns %.3f lead_ns %.3f tap %s" \
    [$macro getName] [llength $registers] $register_arrival $macro_arrival \
    [expr {$register_arrival - $macro_arrival}] [[[$gate findITerm CLK] getNet] getName]]
}
close $report
puts [read [open $out/9_cts_macro_clock.txt]]
write_slack $out/9_cts_tree_timing.txt tree

# Setup repair at both corners
if {[dict get $clock setup_repair]} {
  repair_timing -setup -setup_margin [dict get $clock setup_margin_ns] \
    -repair_tns [dict get $clock repair_tns_pct] -max_utilization [dict get $clock max_utilization_pct]
  set chains [rebuffer_chains]
  puts "rebuffer cells driving another: [llength $chains]"
  if {[llength $chains]} {
    remove_buffers {*}$chains
    estimate_parasitics -placement
    repair_timing -setup -setup_margin [dict get $clock setup_margin_ns] -skip_buffering \
      -repair_tns [dict get $clock repair_tns_pct] -max_utilization [dict get $clock max_utilization_pct]
  }
}

# Hold in capture, then in shift
# The second round holds scan_en and test_mode high, as the shift mode does, so that
# hold is met with the scan muxes switched too. Left free, scan_en would be timed as
# data into every flop.
repair_timing -hold -hold_margin [dict get $clock hold_margin_ns] -setup_margin 0.0 \
  -max_utilization [dict get $clock max_utilization_pct]
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin [dict get $clock hold_margin_ns] -setup_margin 0.0 \
  -max_utilization [dict get $clock max_utilization_pct]
write_slack $out/9_cts_shift_timing.txt shift
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Slew and capacitance
# Hold buffers in front of the macros left some bank inputs over their 0.6 ns slew limit.
repair_design -max_wire_length 400 -slew_margin [dict get $repair slew_margin_pct] \
  -cap_margin [dict get $repair cap_margin_pct]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_slack $out/9_cts_timing.txt cts
report_clock_latency > $out/9_cts_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/9_cts_electrical.txt
report_design_area

write_db $out/9_cts.odb
