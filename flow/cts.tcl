# Clock trees of trk_engine
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set clock [settings clock]
set repair [settings repair]
set plan_file $::env(FLOW_DIR)/clock_tree.toml
set trunk [settings trunk $plan_file]
set groups [settings groups $plan_file]
set leaves [settings leaves $plan_file]

read_db $out/8_place_detail.odb
read_corners
read_constraints constraints/func.sdc
set_wire_parasitics {slow fast}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock [join [dict get $trunk layers] -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set micron [expr {double($dbu)}]

# Macro clock gates off the tree
# The clock gate in front of each macro is taken off core_clk while the tree is built and
# hung on the trunk, early enough for the macro's lead. It stands beside the macro's
# clock pin and drives only a buffer there, since its weak output took the two clock
# pins over the slew bound on the global routes.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  lappend macro_gates [list $inst $gate]
  [$gate findITerm CLK] disconnect
  lassign [iterm_point $pin] x y
  set box [$inst getBBox]
  set reach [expr {[[$inst getHalo] yMin] + 6 * $dbu}]
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $reach : [$box yMax] + $reach}]
  place_at $gate $x $y
  set gate_net [$pin getNet]
  set driver_net [clock_buffer [dict get $trunk macro_driver] clock_macro_[llength $macro_gates] $gate_net $x $y]
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] eq $inst} {
      $iterm disconnect
      $iterm connect $driver_net
    }
  }
}
puts "macro clock gates off the tree: [llength $macro_gates]"

# Regions
# The bank columns and the north strip are found from the macros, the engine is the rest.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set west_edge [$die xMin]
set east_edge [$die xMax]
set strip_low [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [[$inst getHalo] xMin]
  if {[$box xMax] < $centre_x} {
    set west_edge [expr {max($west_edge, [$box xMax] + $halo)}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] - $halo)}]
  }
  set strip_low [expr {max($strip_low, [$box yMax] + $halo)}]
}
proc region {clock_name x y} {
  global west_edge east_edge strip_low centre_x
  switch $clock_name {
    core_clk {
      if {$y >= $strip_low} { return north }
      if {$x <= $west_edge} { return west }
      if {$x >= $east_edge} { return east }
      return engine
    }
    smp_clk { return [expr {$x < $centre_x ? "west" : "east"}] }
    default { return strip }
  }
}
puts [format "regions: west column to %.1f um, east column from %.1f um, north strip from %.1f um" \
  [expr {$west_edge / $micron}] [expr {$east_edge / $micron}] [expr {$strip_low / $micron}]]

# Gate groups
# Each gate's registers are split by place into groups within the gate limits. The gate
# keeps the first group and a clone takes each other one, with the same enable and test
# enable. Registers without a gate are grouped alike behind a head buffer.
set max_registers [dict get $groups max_registers]
set max_span [expr {[dict get $groups max_span] * $dbu}]
set leaf_nets {}
set heads {}
set clones 0
set head_buffers 0
foreach clock_name {core_clk fab_clk smp_clk} {
  set port_net [[$block findBTerm $clock_name] getNet]
  set by_gate {}
  foreach sink [clock_sinks $clock_name] {
    lassign $sink pin gate net
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    if {$gate ne "" && [[$gate findITerm CLK] getNet] ne $port_net} {
      error "[$gate getName] is not clocked by the $clock_name port"
    }
    lassign [iterm_point $iterm] x y
    dict lappend by_gate [expr {$gate eq "" ? "" : [$gate getName]}] [list $x $y $iterm]
  }
  set index 0
  dict for {gate_name registers} $by_gate {
    set parts [bisect $registers $max_registers $max_span]
    if {$gate_name eq ""} {
      foreach part $parts {
        lassign [centroid $part] x y
        set net [clock_buffer [dict get $groups head_buffer] clock_head_${clock_name}_[incr index] $port_net $x $y]
        move_loads $part $net
        lappend leaf_nets $net
        set head [[$net getFirstOutput] getInst]
        lassign [inst_point $head] x y
        dict lappend heads $clock_name [list $x $y [$head findITerm A]]
        incr head_buffers
      }
      continue
    }
    set gate [$block findInst $gate_name]
    set copy 0
    foreach part $parts {
      if {$copy == 0} {
        set inst $gate
        set net [[$gate findITerm GCLK] getNet]
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] ${gate_name}_clone_$copy]
        foreach pin_name {GATE SCE CLK} { [$inst findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet] }
        set net [clock_net [[[$gate findITerm GCLK] getNet] getName]_clone_$copy]
        [$inst findITerm GCLK] connect $net
        move_loads $part $net
        incr clones
      }
      lassign [centroid $part] x y
      place_at $inst $x $y
      lappend leaf_nets $net
      lassign [inst_point $inst] x y
      dict lappend heads $clock_name [list $x $y [$inst findITerm CLK]]
      incr copy
    }
  }
}
puts "clock gate clones: $clones, head buffers: $head_buffers"

# Trunks and branches
# Each clock runs from a root buffer at its port to the centre of its heads, and on to a
# tap at the centroid of each region's heads, in segments of equal number on every
# branch. Below the taps, branch buffers of equal depth in every region reach the heads.
# A macro tap in each column, one trunk segment short of the column's register tap,
# drives the column's macro clock gates, so that the macros lead their registers by a
# trunk segment, the branch levels, the head and the leaf tree, less their own gate and
# driver.
set spacing [expr {[dict get $trunk spacing] * $dbu}]
set trunk_nets {}
set macro_region {}
foreach entry $macro_gates {
  set gate [lindex $entry 1]
  lassign [inst_point $gate] x y
  dict lappend macro_region [region core_clk $x $y] [list $x $y [$gate findITerm CLK]]
}
foreach clock_name {core_clk fab_clk smp_clk} {
  set port [$block findBTerm $clock_name]
  set port_net [$port getNet]
  set box [$port getBBox]
  set root_net [clock_buffer [dict get $trunk buffer] clock_trunk_${clock_name}_root $port_net \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [inst_point [[$root_net getFirstOutput] getInst]] root_x root_y
  lappend trunk_nets $root_net
  set by_region {}
  foreach head [dict get $heads $clock_name] {
    dict lappend by_region [region $clock_name {*}[lrange $head 0 1]] $head
  }
  lassign [centroid [dict get $heads $clock_name]] centre_x_point centre_y_point
  lassign [free_point $centre_x_point $centre_y_point] centre_x_point centre_y_point
  set taps {}
  set reach 0
  dict for {name region_heads} $by_region {
    lassign [free_point {*}[centroid $region_heads]] x y
    dict set taps $name [list $x $y]
    set reach [expr {max($reach, abs($x - $centre_x_point) + abs($y - $centre_y_point))}]
  }
  set heads_most [tcl::mathfunc::max {*}[lmap {name region_heads} $by_region {llength $region_heads}]]
  set levels 0
  while {pow(8, $levels + 1) < $heads_most} { incr levels }
  if {[dict size $taps] == 1} {
    lassign [dict get $taps [lindex [dict keys $taps] 0]] x y
    set segments [expr {max(1, int(ceil((abs($x - $root_x) + abs($y - $root_y)) / $spacing)))}]
    set centre_net $root_net
    set branch_segments $segments
    set spine_segments 0
  } else {
    set spine_segments [expr {max(1, int(ceil((abs($centre_x_point - $root_x) + abs($centre_y_point - $root_y)) / $spacing)))}]
    set centre_net [trunk_chain [dict get $trunk buffer] clock_trunk_${clock_name}_spine $root_net \
      $root_x $root_y $centre_x_point $centre_y_point $spine_segments]
    set branch_segments [expr {max(1, int(ceil($reach / $spacing)))}]
    lassign [inst_point [[$centre_net getFirstOutput] getInst]] root_x root_y
  }
  dict for {name region_heads} $by_region {
    lassign [dict get $taps $name] x y
    set tap_net [trunk_chain [dict get $trunk buffer] clock_trunk_${clock_name}_$name $centre_net \
      $root_x $root_y $x $y $branch_segments]
    branch $tap_net $region_heads $levels [dict get $trunk branch_buffer] clock_branch_${clock_name}_$name
    if {$clock_name eq "core_clk" && [dict exists $macro_region $name]} {
      set gates [dict get $macro_region $name]
      lassign [centroid $gates] x y
      move_loads $gates [trunk_chain [dict get $trunk buffer] clock_trunk_core_clk_${name}_macro $centre_net \
        $root_x $root_y $x $y [expr {max(1, $branch_segments - 1)}]]
    }
    puts [format "trunk %s %s: %d heads, spine %d and branch %d segments, %d branch levels, tap at %.0f %.0f um" \
      $clock_name $name [llength $region_heads] $spine_segments $branch_segments $levels [expr {$x / $micron}] [expr {$y / $micron}]]
  }
}
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] || [string match clock_branch_* [$net getName]]} { lappend trunk_nets $net }
}
set trunk_nets [lsort -unique $trunk_nets]
puts "trunk and branch nets: [llength $trunk_nets]"

# Leaf trees
# The tree builder makes only the trees below the gates and heads, whose sinks are all
# register clock pins. Liberty's fanout limit of 8 binds the tree too, so leaves hold 8
# sinks at most.
detailed_placement
clock_tree_synthesis -clk_nets [join [lmap net $leaf_nets {$net getName}] " "] \
  -sink_clustering_enable \
  -sink_clustering_size [dict get $leaves cluster_size] \
  -sink_clustering_max_diameter [dict get $leaves cluster_diameter] \
  -distance_between_buffers [dict get $leaves buffer_distance] \
  -buf_list [dict get $leaves buffers] \
  -root_buf [dict get $leaves root_buffer] \
  -apply_ndr none -dont_use_dummy_load
puts "clock fanout split buffers: [split_clock_fanout {core_clk fab_clk smp_clk} sg13g2_buf_8]"
detailed_placement

set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_latency > $out/9_cts_latency_tree.txt

# Late arrival at the slow corner, in ns
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach register $registers { set sum [expr {$sum + [arrival [clock_pin $register]]}] }
  return [expr {$sum / max(1, [llength $registers])}]
}

# Macro leads
foreach entry $macro_gates {
  lassign $entry macro gate
  dict set channel $macro [channel_registers $macro]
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
# Groups of different size and span leave the planned tree's registers about 0.45 ns
# apart at the slow corner, against the 0.40 ns bound of flow/clock_limits.toml. Early
# branches are delayed towards the latest register.
set skew_bounds [dict get [settings clock $::env(FLOW_DIR)/clock_limits.toml] max_skew_ns]
set balance [settings balance $plan_file]
set late_quantile [dict get $balance late_quantile]
puts "core_clk late root buffers made stronger: [speed_late core_clk [dict get $balance late_margin_ns]]"
foreach clock_name {core_clk smp_clk fab_clk} {
  puts "clock balance buffers $clock_name: [balance_tree $clock_name [dict get $skew_bounds $clock_name] \
    [dict get $balance margin_ns] [dict get $balance buffer] [dict get $balance step_ns] $late_quantile]"
}
puts "clock lead balance buffers: [balance_leads core_clk \
  [dict get [settings clock $::env(FLOW_DIR)/clock_limits.toml] macro_lead_min_ns] \
  [dict get $balance lead_margin_ns] [dict get $balance buffer] [dict get $balance step_ns]]"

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
# The second round leaves scan_en free, so that hold is met with the scan multiplexers
# switched and on the scan_en tree from its port.
repair_timing -hold -hold_margin [dict get $clock hold_margin_ns] -setup_margin 0.0 \
  -max_utilization [dict get $clock max_utilization_pct]
test_case shift
repair_timing -hold -hold_margin [dict get $clock hold_margin_ns] -setup_margin 0.0 \
  -max_utilization [dict get $clock max_utilization_pct]
write_slack $out/9_cts_shift_timing.txt shift
test_case func

# Slew and capacitance
# Hold buffers in front of the macros left some bank inputs over their 0.6 ns slew limit.
# The gate clones load the scan enable tree, which repair_design leaves alone under case
# analysis, so the test ports are released while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 400 -slew_margin [dict get $repair slew_margin_pct] \
  -cap_margin [dict get $repair cap_margin_pct]
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
