# Timing ECO on the routed database of trk_engine
# ECO = setup: setup by sizing, then hold where it fails, at both corners.
# ECO = hold:  the same, with hold repaired up to the hold margin, in capture and in
#              shift.
# ECO_IN and ECO_OUT name the stage databases. The result is kept only if no figure of
# the comparison below is worse than the input's.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend.tcl
set route [settings route]
set eco [settings eco $::env(FLOW_DIR)/eco.toml]
set routing [settings routing $::env(FLOW_DIR)/floorplan.toml]
set floorplan [settings floorplan $::env(FLOW_DIR)/floorplan.toml]

# Figures of the comparison: slacks in ns, where larger is better, and violation
# counts, where smaller is better
set slack_figures {setup_slow_func_wns setup_slow_func_tns}
foreach mode {func shift} {
  foreach corner {slow fast} {
    lappend slack_figures hold_${corner}_${mode}_wns hold_${corner}_${mode}_tns
  }
}
set count_figures {max_slew max_capacitance max_fanout antenna_nets open_nets}

# Violators of report_check_types, counted by check. Any line of another form stops
# the count, so that a changed report can't pass as zero.
proc count_violations {file_name} {
  set counts [dict create max_slew 0 max_capacitance 0 max_fanout 0]
  set check ""
  foreach line [split [read [open $file_name]] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
      set check max_$name
    } elseif {$check ne "" && [regexp {^\S+ +\S+ +\S+( +\S+)? +\(VIOLATED\)$} $line]} {
      # The fanout section gives no slack figure: pin, limit, fanout
      dict incr counts $check
    } elseif {$line ne "" && ![regexp {^-+$|^Pin +Limit } $line]} {
      error "$file_name: unexpected line: $line"
    }
  }
  return $counts
}

# Extraction and figures (ECO_EXTRACT names the database): one SPEF per corner, the
# kit's nominal rules scaled to each corner's spread as for the hand-off parasitics.
# Extraction rewrites the router's wires, after which the router can't read them back
# (DRT-1010, a non-orthogonal wire), so it runs in a session of its own that saves no
# database.
if {[info exists ::env(ECO_EXTRACT)]} {
  set tag $::env(ECO_EXTRACT)
  read_db $out/$tag.odb
  read_corners
  set figures [dict create antenna_nets [check_antennas -report_file $out/${tag}_antennas.txt]]
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file $rules
    set scale [dict get $::rc_scale $corner]
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $out/${tag}_$corner.spef
  }

  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${tag}_$corner.spef
  }
  dict set figures setup_slow_func_wns [worst_slack -corner slow -max]
  dict set figures setup_slow_func_tns [total_negative_slack -corner slow -max]
  foreach mode {func shift} {
    test_case $mode
    foreach corner {slow fast} {
      dict set figures hold_${corner}_${mode}_wns [worst_slack -corner $corner -min]
      dict set figures hold_${corner}_${mode}_tns [total_negative_slack -corner $corner -min]
    }
  }
  test_case func
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -digits 4 \
    > $out/${tag}_electrical.txt
  set figures [dict merge $figures [count_violations $out/${tag}_electrical.txt]]
  # Nets whose extracted RC network leaves a load unreached from its driver
  # (flow/spef_opens.py): the router's rewrite of rule nets lost wire segments once
  # (runs/clock_tree_plan.rst, release 1.1's setup ECO), and timing then read the cut
  # loads as unloaded, early clock pins
  set opens [exec python3 $::env(FLOW_DIR)/spef_opens.py $out/${tag}_slow.spef --report $out/${tag}_opens.txt]
  if {![regexp {^open_nets (\d+) of \d+$} $opens -> count]} { error "spef_opens.py: unexpected output: $opens" }
  dict set figures open_nets $count

  set file [open $out/${tag}_figures.txt w]
  foreach name $slack_figures {
    puts $file [format "%s %.3f" $name [dict get $figures $name]]
  }
  foreach name $count_figures {
    puts $file "$name [dict get $figures $name]"
  }
  close $file
  exit
}

# One legalization attempt (ECO_LEGALIZE names the database that the ECO session wrote),
# in a session of its own: detailed_placement orders the cells that it rips up by their
# heap address, so inside the long ECO session it failed on different cells from run to
# run, and the incremental global routing then rerouted different nets (runs/
# clock_tree_plan.rst, ECO repeat). A fresh session that reads the saved database
# repeats. The status line and, on success, every cell's place and orientation go to
# the files that the ECO session reads back.
if {[info exists ::env(ECO_LEGALIZE)]} {
  set tag $::env(ECO_LEGALIZE)
  read_db $out/$tag.odb
  set limit [expr {[info exists ::env(ECO_LEGALIZE_UM)] ? $::env(ECO_LEGALIZE_UM) : [dict get $eco max_displacement_um]}]
  set failed [catch {detailed_placement -max_displacement [list $limit $limit]} message]
  if {!$failed} {
    set file [open $out/${tag}_places.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
      puts $file [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    close $file
  }
  puts "legalize status $failed [string map {"\n" " "} $message]"
  exit
}

set kind $::env(ECO)
set input $::env(ECO_IN)
set output $::env(ECO_OUT)
if {$kind ni {setup hold}} { error "ECO must be setup or hold, not $kind" }
# An earlier run's databases go first, so that a failed round leaves none
file delete -force $out/$output.odb $out/${output}_rejected.odb

# Extraction and figures of a database, from a session of their own (see above)
proc extract_figures {tag} {
  global out slack_figures count_figures
  file delete -force $out/${tag}_figures.txt
  exec env ECO_EXTRACT=$tag openroad -exit -no_init $::env(FLOW_DIR)/eco.tcl >@ stdout 2>@ stderr
  set figures [dict create]
  foreach line [split [string trim [read [open $out/${tag}_figures.txt]]] "\n"] {
    dict set figures {*}$line
  }
  foreach name [concat $slack_figures $count_figures] {
    if {![dict exists $figures $name]} { error "${tag}_figures.txt has no $name" }
  }
  return $figures
}

set input_figures [extract_figures $input]

read_db $out/$input.odb
read_corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics {slow fast}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal [join [dict get $routing signal_layers] -] \
  -clock [join [dict get [settings trunk $::env(FLOW_DIR)/clock_tree.toml] layers] -]
dict for {layer adjustment} [dict get $route adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} { error "$input.odb holds no global routes" }
# Every routing rule covers every routing layer (complete_rule in flow/backend.tcl), also
# on a database routed before the global-route stage did so
foreach rule [$block getNonDefaultRules] {
  puts "rule [$rule getName] completed on [complete_rule $rule] more layers"
}
# The routing rule then comes off every net, before any change. Release 1.1's first
# setup ECO, with the rule on, rerouted parts of 54 trunk and branch nets whose pins it
# had not changed, and wrote them back with wire segments missing (one Metal4 run of
# 355 um on clock_trunk_core_clk_engine_2_net), so that their extracted networks left
# loads unreached and the registers below read 0.18 ns early (runs/clock_tree_plan.rst).
# Re-reading the routed trunk under the rule, the router finds spacing markers on it
# that the first detailed route did not; the pin-access vias that the first route wrote
# as TAPER came back without it. Without the rule the router reads the wide wires as
# they are and routes a changed net at the default width and spacing, and new nets are
# estimated as the extraction reads them (estimate_as_extracted in
# flow/route_global.tcl). The rule is not put back, so that the hold ECO reads the same
# nets.
set lifted 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr lifted
  }
}
puts "routing rule lifted from $lifted nets"
foreach corner {slow fast} {
  read_spef -corner $corner $out/${input}_$corner.spef
}

# Instances before the repair, by master, location, the net on each pin (repair
# swaps the pins of commutative gates) and orientation
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [$net getName] }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins [$inst getOrient]]
  }
  return $state
}
set before [snapshot]

# A new buffer out again, its loads back on its input net. Returns 0 for any other
# new cell.
proc remove_new_buffer {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    if {[$iterm isOutputSignal]} { lappend outputs [$iterm getNet] }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [llength [[lindex $outputs 0] getBTerms]]} {
    return 0
  }
  set input [lindex $inputs 0]
  set output [lindex $outputs 0]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# One legalization attempt in a session of its own (see ECO_LEGALIZE above). Returns 1
# if it failed, with the session's log in placement_log and its last message in message;
# on success the cells take the places that it found.
proc legalize_apart {{bound_um ""}} {
  global out output
  upvar placement_log placement_log message message
  set tag ${output}_legalize
  write_db $out/$tag.odb
  file delete -force $out/${tag}_places.txt
  set bound [expr {$bound_um eq "" ? "" : "ECO_LEGALIZE_UM=$bound_um"}]
  set placement_log [exec env ECO_LEGALIZE=$tag {*}$bound openroad -exit -no_init $::env(FLOW_DIR)/eco.tcl 2>@1]
  puts $placement_log
  file delete -force $out/$tag.odb
  if {![regexp -line {^legalize status (\d) ?(.*)$} $placement_log -> failed message]} {
    error "the legalization session gave no status"
  }
  if {$failed} { return 1 }
  set block [ord::get_db_block]
  set placed 0
  foreach line [split [string trim [read [open $out/${tag}_places.txt]]] "\n"] {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the legalization session placed $name, which the ECO session lacks" }
    if {[$inst getOrient] ne $orient} { $inst setOrient $orient }
    if {[$inst getLocation] ne [list $x $y]} { $inst setLocation $x $y }
    incr placed
  }
  if {$placed != [llength [$block getInsts]]} {
    error "the legalization session placed $placed cells of [llength [$block getInsts]]"
  }
  return 0
}

# Repair of the endpoints below the margin
# Both kinds size for setup first: hold buffers and the rerouting round them move the
# coupling on nearby setup paths, and run 7's hold ECO was refused for 7 ps of setup
# that no repair in it had looked at.
global_route -start_incremental

# Clock balance on the extraction
# The tree and global-route stages balance the clocks on estimates, which read some
# branches up to 0.07 ns off the extraction of the same routes in detail (run 10). The
# ECOs named in flow/eco.toml (both) balance them once more on the extraction, with the
# same procedure and settings (flow/clock_tree.tcl, flow/clock_tree.toml), so that the
# spread that the clock check measures is the one balanced. The buffers are new cells:
# given sites of their own first (below), and routed with the repair's changes. The extraction
# is read again after each round; a new net is estimated from the global routes. It
# runs before the repair, which then sees the balanced clocks. check_placement, which
# changes nothing, sets up the placer's grid that insert_buffer legalizes against:
# without it insert_buffer stopped on a division by zero in the placer.
if {$kind in [dict get $eco clock_balance]} {
  source $::env(FLOW_DIR)/clock_tree.tcl
  check_placement
  set balance [settings balance $::env(FLOW_DIR)/clock_tree.toml]
  set skew_bounds [dict get [settings clock $::env(FLOW_DIR)/clock_limits.toml] max_skew_ns]
  proc read_extraction {} {
    global out input
    foreach corner {slow fast} {
      read_spef -corner $corner $out/${input}_$corner.spef
    }
  }
  foreach clock_name {core_clk smp_clk fab_clk} {
    puts "clock balance buffers on the extraction $clock_name: [balance_tree $clock_name \
      [dict get $skew_bounds $clock_name] [dict get $balance margin_ns] [dict get $balance buffer] \
      [dict get $balance step_ns] [dict get $balance late_quantile] read_extraction]"
  }
  puts "clock lead balance buffers on the extraction: [balance_leads core_clk \
    [dict get [settings clock $::env(FLOW_DIR)/clock_limits.toml] macro_lead_min_ns] \
    [dict get $balance lead_margin_ns] [dict get $balance buffer] [dict get $balance step_ns] read_extraction]"

  # Sites for the balance buffers, before the repair adds its cells. A buffer goes in
  # at a clock gate's or leaf driver's input, often among registers and clock cells,
  # which the ECO's legalization keeps in place: in the pick check build, the hold
  # ECO's balance buffers beside the lanes' clock gates found no site within the
  # bound, and all eight were undone. They are legalized alone first, every other cell
  # locked, within a wider bound (balance_site_um in flow/eco.toml); a buffer that
  # finds no site there is taken out.
  set moved_from [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set moved_from [$inst getName] [$inst getLocation] }
  }
  if {[dict size $moved_from]} {
    set held {}
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    set sited 0
    set dropped 0
    for {set attempt 1} {$attempt <= [dict get $eco legalize_attempts]} {incr attempt} {
      if {![legalize_apart [dict get $eco balance_site_um]]} {
        set sited 1
        break
      }
      set taken 0
      foreach {- name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $placement_log] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [dict exists $moved_from $name] && [remove_new_buffer $inst]} { incr taken }
      }
      if {!$taken} { error "balance buffers: legalization failed, and no balance buffer to take out: $message" }
      incr dropped $taken
    }
    if {!$sited} { error "balance buffers: no legal sites after [dict get $eco legalize_attempts] attempts: $message" }
    foreach inst $held { $inst setPlacementStatus PLACED }
    set largest 0.0
    dict for {name point} $moved_from {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      lassign $point x0 y0
      lassign [$inst getLocation] x1 y1
      set largest [expr {max($largest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
    }
    puts [format "balance buffers: %d sited, %d taken out, largest move %.2f um" \
      [expr {[dict size $moved_from] - $dropped}] $dropped $largest]
  }
}

set hold_margin [dict get $eco hold_margin_ns]
if {$kind eq "setup"} { set hold_margin [dict get $eco setup_hold_margin_ns] }
# The sizing reads the nets that it changes, and others with them, from the global
# routes (see flow/eco.toml), so the extraction is read again for every net after each
# round, and rounds go on while setup on the extraction misses the target and the last
# round gained. Sizing and pin swaps make no new net.
set rounds 0
set last [worst_slack -corner slow -max]
while {$last < [dict get $eco setup_target_ns] && $rounds < [dict get $eco setup_rounds]} {
  incr rounds
  repair_timing -setup -setup_margin [dict get $eco setup_margin_ns] \
    -sequence [join [dict get $eco setup_moves] ,] -repair_tns [dict get $eco repair_tns_pct] \
    -max_utilization [dict get $eco max_utilization_pct]
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${input}_$corner.spef
  }
  set now [worst_slack -corner slow -max]
  puts [format "sizing round %d, on the extraction: setup %.3f ns (was %.3f ns), hold %.3f ns slow, %.3f ns fast" \
    $rounds $now $last [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
  if {$now < $last + 0.005} break
  set last $now
}

# Hold by delay cells
# repair_timing -hold judged run 7's hold on the same re-estimated wires and left the
# fast corner's scan links as they were (-0.050 ns before and after). Each endpoint
# below the margin instead gets one cell in front of it, on the extracted wires: the
# smallest of a buffer and the three delay gates that brings its hold to the margin,
# or the largest that keeps its setup slack at the guard (or at its own slack, where
# that is lower) and the endpoint's slew under the bound (or under its own slew, where
# that is higher), since a delay gate is a weak driver and a macro input allows
# 0.595 ns. Rounds repeat for endpoints still short.
proc hold_endpoints {margin} {
  set pins [dict create]
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      dict set pins [get_full_name [$path_end pin]] 1
    }
  }
  return [dict keys $pins]
}

# Where the cell goes: at its endpoint, or for a macro pin just outside the macro's halo,
# straight out from the edge that carries the pin. At the pin itself the nearest site lies
# a halo's width away, at the displacement bound, and run 8's first hold ECO lost the
# cells of bank 2's data inputs to the legalization's undo there.
proc hold_cell_point {iterm} {
  global eco floorplan
  lassign [iterm_point $iterm] x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { return [list $x $y] }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clearance [expr {round(([dict get $floorplan halo] + [dict get $eco hold_macro_offset_um]) * $dbu)}]
  set box [$inst getBBox]
  set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance}] $y] \
                  [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
                  [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance}]] \
                  [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

proc fix_hold {margin guard slew_bound cells rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set endpoints [hold_endpoints $margin]
    set fixed 0
    set short 0
    set blocked 0
    foreach name $endpoints {
      set pin [get_pins $name]
      set hold [get_property $pin slack_min]
      if {$hold >= $margin} continue
      set setup [get_property $pin slack_max]
      set floor [expr {min($setup, $guard)}]
      set ceiling [expr {max([get_property $pin slew_max], $slew_bound)}]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [hold_cell_point $iterm] x y
      insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_delay -net_name hold_delay_net
      set cell [[[$iterm getNet] getFirstOutput] getInst]
      set chosen ""
      foreach master $cells {
        if {[[$cell getMaster] getName] ne $master} { replace_cell [get_cells [$cell getName]] $master }
        if {[get_property $pin slack_max] < $floor || [get_property $pin slew_max] > $ceiling} break
        set chosen $master
        if {[get_property $pin slack_min] >= $margin} break
      }
      if {$chosen eq ""} {
        remove_new_buffer $cell
        incr blocked
        continue
      }
      if {[[$cell getMaster] getName] ne $chosen} { replace_cell [get_cells [$cell getName]] $chosen }
      incr added
      if {[get_property $pin slack_min] >= $margin} { incr fixed } else { incr short }
    }
    puts "hold round $round: [llength $endpoints] endpoints below $margin ns, $fixed mended, $short still short, $blocked left for setup"
    if {!$short} break
  }
  return $added
}

set hold_cells [dict get $eco hold_cells]
foreach mode {func shift} {
  test_case $mode
  puts "hold cells in $mode: [fix_hold $hold_margin [dict get $eco hold_setup_guard_ns] \
    [dict get $eco hold_slew_bound_ns] \
    $hold_cells [dict get $eco hold_rounds]]"
}
puts [format "after hold, in this session: setup %.3f ns, hold %.3f ns slow, %.3f ns fast" \
  [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
test_case func

# Test hook: ECO_TEST_DOWNSIZE=N takes the cells of the N worst setup paths down to
# their smallest drive after the repair, a harmful change that the comparison must reject
if {[info exists ::env(ECO_TEST_DOWNSIZE)]} {
  set downsized 0
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack \
                      -group_path_count $::env(ECO_TEST_DOWNSIZE) -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
      }
      set master [[$inst getMaster] getName]
      set smallest [regsub {_[0-9]+$} $master _1]
      if {$on_clock || $smallest eq $master || [[ord::get_db] findMaster $smallest] eq "NULL"} continue
      replace_cell [$pin instance] $smallest
      incr downsized
    }
  }
  puts "test hook: $downsized cells on the $::env(ECO_TEST_DOWNSIZE) worst setup paths downsized"
}

# Legalization
# New and resized cells move together with the unchanged cells within a window round
# them, and every other cell is locked. A cell whose pins were only swapped keeps its
# site. Registers and clock cells stay where they are, so that no clock wire is
# rerouted for a neighbour.
proc lock_far_cells {before current window} {
  set grown {}
  set movable [dict create]
  set reach 0
  set kinds [dict create new 0 resized 0 moved 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange [dict get $current $name] 0 2]} {
      if {![dict exists $before $name]} {
        dict incr kinds new
      } elseif {[lindex [dict get $before $name] 0] ne [lindex [dict get $current $name] 0]} {
        dict incr kinds resized
      } else {
        dict incr kinds moved
      }
      set box [$inst getBBox]
      lappend grown [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                          [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isSequential]} continue
    # Antenna cells beside the macro pins stay put: freed, the legalizer found no site
    # for some of them (DPL-0036 on run 6).
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set box [$inst getBBox]
    dict lappend movable "[expr {[$box xMin] / $window}] [expr {[$box yMin] / $window}]" \
      [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set reach [expr {max($reach, [$box getDX], [$box getDY])}]
  }
  set free [dict create]
  foreach box $grown {
    lassign $box x0 y0 x1 y1
    for {set i [expr {($x0 - $reach) / $window}]} {$i <= $x1 / $window} {incr i} {
      for {set j [expr {($y0 - $reach) / $window}]} {$j <= $y1 / $window} {incr j} {
        if {![dict exists $movable "$i $j"]} continue
        foreach entry [dict get $movable "$i $j"] {
          lassign $entry inst xa ya xb yb
          if {$xb > $x0 && $xa < $x1 && $yb > $y0 && $ya < $y1} { dict set free [$inst getName] 1 }
        }
      }
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lrange [dict get $before $name] 0 2] eq [lrange [dict get $current $name] 0 2]
        && ![dict exists $free $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "legalization: [llength $grown] new or resized cells ([dict get $kinds new] new, [dict get $kinds resized] resized, [dict get $kinds moved] moved only), [dict size $free] neighbours free, [llength $locked] cells locked"
  return $locked
}


# Cells that legalization moved further than the bound in x or in y from where the
# repair put them
proc moved_beyond {after_repair limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set beyond {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $after_repair $name]} continue
    lassign [dict get $after_repair $name] - x0 y0
    lassign [$inst getLocation] x1 y1
    if {max(abs($x1 - $x0), abs($y1 - $y0)) > $limit * $dbu} { lappend beyond $name }
  }
  return $beyond
}


set window [expr {round([dict get $eco legalize_window_um] * $dbu)}]
set limit [dict get $eco max_displacement_um]
set after_repair [snapshot]
set undone 0
set attempts 0
while 1 {
  set locked [lock_far_cells $before $after_repair $window]
  set failed [legalize_apart]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$failed} {
    # The placer can place a cell a little beyond the bound (run 7: a hold buffer
    # 30 um from where the repair put it, with a bound of 20 um). Such a cell counts
    # as one without a site.
    set beyond [moved_beyond $after_repair $limit]
    if {![llength $beyond]} break
    set failures {}
    foreach name $beyond { lappend failures - $name }
    set message "[llength $beyond] cells moved beyond $limit um: [lrange $beyond 0 9]"
  } else {
    set failures [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $placement_log]
  }
  if {![llength $failures] || [incr attempts] > [dict get $eco legalize_attempts]} {
    error "legalization within $limit um failed: $message"
  }

  # Where a cell found no site or went beyond the bound, the changes near it are
  # undone, since a region that full has no room for them: resized cells get their
  # input cell back, and new buffers are taken out again. Every cell then goes back to
  # where the repair put it, in the orientation it had there: the placer flips a cell
  # that it moves to a row of the other orientation, and a cell put back on its own row
  # flipped has its supply pins on the wrong rails (run 7: 17 cells with VDD off the
  # grid after the setup ECO).
  foreach inst [$block getInsts] {
    lassign [dict get $after_repair [$inst getName]] - x y - orient
    # The orientation goes first: setOrient keeps the origin, so a cell flipped after
    # setLocation would leave its box a row height away (run 8's setup ECO: 24, then
    # 38, then 55 cells counted as moved after each attempt).
    if {[$inst getOrient] ne $orient} { $inst setOrient $orient }
    if {[$inst getLocation] ne [list $x $y]} { $inst setLocation $x $y }
  }
  set reach [expr {$window + $limit * $dbu}]
  set boxes {}
  foreach {- name} $failures {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  # Balance buffers that are not themselves without a site are kept in a first pass,
  # since they hold sites of their own (see the clock balance above); they are undone
  # only where nothing else near the failures can be. The pick check build's setup ECO,
  # without this, undid 26 changes next to repair buffers that found no site, and 37
  # leaf groups (128 registers) that its balance had found early kept no buffer.
  set failing [lmap {- name} $failures {set name}]
  set reverted 0
  foreach pass {spare all} {
    dict for {name state} $after_repair {
      if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {$pass eq "spare" && ![dict exists $before $name] && [string match clock_balance* $name]
          && $name ni $failing} continue
      set box [$inst getBBox]
      set near 0
      foreach failure $boxes {
        lassign $failure x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set near 1 }
      }
      if {!$near} continue
      if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y - orient
        if {[[$inst getMaster] getName] eq $master} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation $x $y
        incr reverted
      } elseif {[remove_new_buffer $inst]} {
        incr reverted
      }
    }
    if {$reverted} break
  }
  if {!$reverted} { error "legalization within $limit um failed, and no change near it to undo: $message" }
  puts "legalization: $reverted changes undone next to [llength $boxes] cells without a site or beyond the bound"
  incr undone $reverted
  set after_repair [snapshot]
}
check_placement -verbose
# Every supply pin on the grid: a cell in the wrong orientation for its row has its
# pins on the other rail
check_power_grid -net VDD
check_power_grid -net VSS

# Largest move, from where the repair put each cell
set after [snapshot]
set largest 0.0
set largest_name none
set moved 0
set beyond {}
dict for {name state} $after {
  if {![dict exists $after_repair $name]} continue
  lassign [dict get $after_repair $name] - x0 y0
  lassign $state - x1 y1
  set dx [expr {abs($x1 - $x0) / double($dbu)}]
  set dy [expr {abs($y1 - $y0) / double($dbu)}]
  if {$dx + $dy > 0} { incr moved }
  if {$dx + $dy > $largest} {
    set largest [expr {$dx + $dy}]
    set largest_name $name
  }
  if {max($dx, $dy) > $limit} { lappend beyond $name }
}
set largest [format %.2f $largest]
puts "legalization: $moved cells moved, largest displacement $largest um ($largest_name)"
if {[llength $beyond]} {
  error "legalization moved [llength $beyond] cells beyond $limit um: [lrange $beyond 0 9]"
}

# Nets of every new, changed or moved cell lose their wires and are routed again
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} { incr removed }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco $kind: $changed cells new, changed or moved, $removed removed, [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $out/${output}_congestion.rpt
global_connect

# Wires of every net on a macro pin or a port, whose pins are off the routing grid
proc destroy_edge_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set on_edge [expr {[llength [$net getBTerms]] > 0}]
    if {!$on_edge} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set on_edge 1; break }
      }
    }
    if {$on_edge} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc route_changes {} {
  global out output route
  set options [list -output_drc $out/${output}_drc.rpt -droute_end_iter [dict get $route detail_iterations] -verbose 1]
  # Should the router still fail to read a wire back, the nets on off-grid pins, where
  # it was seen, are routed again from their guides
  if {[catch {detailed_route {*}$options} message]} {
    if {![string match *DRT-1010* $message]} { error $message }
    puts "detailed_route stopped on a wire it can't read ($message); [destroy_edge_wires] nets on macro pins or ports routed again"
    detailed_route {*}$options
  }
}

# Routing
# A round that changed nothing keeps the input's routing and figures.
set rounds 0
set markers 0
if {$changed || $removed} {
  route_changes
  while {[check_antennas -report_file $out/${output}_antennas.txt] && $rounds < [dict get $route antenna_rounds]} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [dict get $route antenna_margin_pct]
    route_changes
    incr rounds
  }
  foreach line [split [read [open $out/${output}_drc.rpt]] "\n"] {
    if {[regexp {^violation type} $line]} { incr markers }
  }
}
if {![design_is_routed]} { error "nets left unrouted" }
if {$markers} { error "routing left $markers markers, listed in ${output}_drc.rpt" }

write_db $out/${output}_unchecked.odb
if {$changed || $removed} {
  set output_figures [extract_figures ${output}_unchecked]

  # Nets written back open
  # Release 1.2's first setup ECO wrote four rerouted clock branch nets back with a
  # Metal5 run reduced to a single point, so that their extraction left loads unreached
  # (clock_branch_core_clk_north_3_6_net lost 22 um). Such nets lose their wires and
  # are routed again from their guides, and the result is extracted once more.
  set reroutes 0
  while {[dict get $output_figures open_nets] > 0 && $reroutes < [dict get $eco open_net_rounds]} {
    incr reroutes
    set names {}
    foreach line [split [read [open $out/${output}_unchecked_opens.txt]] "\n"] {
      if {[llength $line]} { lappend names [lindex $line 0] }
    }
    puts "reroute round $reroutes: [llength $names] open nets, $names"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "open net $name has no wire in the database" }
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_changes
    set markers 0
    foreach line [split [read [open $out/${output}_drc.rpt]] "\n"] {
      if {[regexp {^violation type} $line]} { incr markers }
    }
    if {![design_is_routed]} { error "nets left unrouted" }
    if {$markers} { error "routing left $markers markers, listed in ${output}_drc.rpt" }
    write_db $out/${output}_unchecked.odb
    set output_figures [extract_figures ${output}_unchecked]
  }
} else {
  foreach suffix {slow.spef fast.spef figures.txt electrical.txt antennas.txt opens.txt} {
    file copy -force $out/${input}_$suffix $out/${output}_unchecked_$suffix
  }
  set output_figures $input_figures
}

# Comparison with the input
# A slack that meets in the input may fall as long as it still meets ("met"), since
# rerouting any net moves the clock wires' coupling by a picosecond or so.
set worse {}
set table [list [format "%-28s %12s %12s" figure $input $output]]
foreach name [concat $slack_figures $count_figures] {
  set old [dict get $input_figures $name]
  set new [dict get $output_figures $name]
  if {$name in $slack_figures} {
    if {$new < $old} {
      set verdict [expr {$new >= 0 ? "met" : "worse"}]
    } else {
      set verdict [expr {$new > $old ? "better" : "same"}]
    }
    set label ${name}_ns
  } else {
    set verdict [expr {$new > $old ? "worse" : $new < $old ? "better" : "same"}]
    set label ${name}_count
  }
  if {$verdict eq "worse"} { lappend worse $name }
  lappend table [format "%-28s %12s %12s  %s" $label $old $new $verdict]
}

set summary [open $out/$output.txt w]
puts $summary "cells_changed $changed"
puts $summary "cells_removed $removed"
puts $summary "nets_rerouted [dict size $nets]"
puts $summary "cells_moved $moved"
puts $summary "largest_displacement_um $largest"
puts $summary "changes_undone $undone"
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $rounds"
puts $summary "reroute_rounds [expr {[info exists reroutes] ? $reroutes : 0}]"
puts $summary ""
puts $summary [join $table "\n"]
puts $summary ""
if {[llength $worse]} {
  puts $summary "result rejected: worse in [join $worse {, }]"
} else {
  puts $summary "result accepted"
}
close $summary
puts [read [open $out/$output.txt]]

# Only a result that is nowhere worse becomes the stage database. A rejected one is
# kept under its own name for inspection.
if {[llength $worse]} {
  file rename -force $out/${output}_unchecked.odb $out/${output}_rejected.odb
  error "$output is worse than $input in [join $worse {, }]; kept as ${output}_rejected.odb"
}
foreach suffix {slow.spef fast.spef figures.txt electrical.txt antennas.txt opens.txt} {
  file rename -force $out/${output}_unchecked_$suffix $out/${output}_$suffix
}
file rename -force $out/${output}_unchecked.odb $out/$output.odb
