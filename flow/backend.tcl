# Procedures shared by the stages from the clock tree on
package require json

# One table of flow/backend.toml, or of another settings file, as a dict
proc settings {table {file ""}} {
  if {$file eq ""} { set file $::env(FLOW_DIR)/backend.toml }
  set text [exec python3 -c {
import json, sys, tomllib
print(json.dumps(tomllib.load(open(sys.argv[1], "rb"))[sys.argv[2]]))
} $file $table]
  return [json::json2dict $text]
}

# Slow and fast corners in one session, for repair. A generated or divided clock would
# get mixed latencies here, so port and clock figures are judged one corner at a time.
proc read_corners {} {
  global kit macros
  define_corners slow fast
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib
    set macro_name [string map {fast_1p32V_m40C fast_1p32V_m55C} $name]
    foreach macro $macros {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_name.lib
    }
  }
}

# Test ports by mode
# Both are held low in capture. In shift, test_mode is held high and scan_en is left
# free, as constraints/shift.sdc does, so that hold from the scan_en port is repaired.
# Its setup is timed against the 40 ns shift period at sign-off. Against the
# functional period of these sessions it would read as a miss of several ns and block
# hold repair on its tree, so it is taken out of setup while the round runs.
proc test_case {mode} {
  if {[info exists ::scan_en_setup_off]} {
    unset_path_exceptions -setup -from [get_ports scan_en]
    unset ::scan_en_setup_off
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_false_path -setup -from [get_ports scan_en]
    set ::scan_en_setup_off 1
  }
}

# Setup and hold at both corners, one line each
proc write_slack {file_name stage} {
  set summary [open $file_name w]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set wns [worst_slack -corner $corner -$side]
      set tns [total_negative_slack -corner $corner -$side]
      puts $summary [format "%s %s %s wns_ns %.3f tns_ns %.3f" $stage $corner $check $wns $tns]
    }
  }
  close $summary
  puts [read [open $file_name]]
}

# Instances named repair_timing's rebuffer cells that drive another one. repair_timing
# can string dozens of these along a side path and then stall on it.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Registers that launch into a macro's data and control inputs, found through the
# logic in between. A_DLY and A_BIST_BM are tied and lead to none.
proc channel_registers {macro {depth 8}} {
  set found {}
  set seen {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      lappend front [$iterm getNet]
    }
  }
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set front $next
  }
  return $found
}

# The clock pin of a register instance, as an STA pin name
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] has no clock pin"
}

# Tree of one clock: its buffers and gates, and the register and macro clock pins below
proc clock_tree {port} {
  set cells {}
  set sinks {}
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        set pin [[$load getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]] && $pin in {A CLK}} {
          lappend cells $inst
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
          }
        } elseif {[$master isBlock] || [$master isSequential]} {
          lappend sinks [$inst getName]/$pin
        }
      }
    }
    set front $next
  }
  return [list $cells $sinks]
}

# Register clock pins of a clock, each with the clock gate above it ("" for none) and
# the net that drives it. Macro clock pins are left out.
proc clock_sinks {port} {
  set sinks {}
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      set pin [[$load getMTerm] getName]
      if {[$master isBlock]} continue
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] && $pin eq "A"} {
        set below $gate
      } elseif {[regexp {^sg13g2_(slgcp|lgcp)_} [$master getName]] && $pin eq "CLK"} {
        set below $inst
      } elseif {[$master isSequential]} {
        lappend sinks [list [$inst getName]/$pin $gate $net]
        continue
      } else {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [list [$iterm getNet] $below] }
      }
    }
  }
  return $sinks
}

# Clock pins over the slew bound at the slow corner get a buffer beside them, one for
# each group on a net. Where the net's driver is a tree buffer whose own input net has
# room under the fanout limit, the new buffer hangs on that input net instead, so that
# its sinks keep the number of stages of their neighbours: run 7's writer staging
# registers, one stage deeper behind such a buffer, were the latest sinks of the die
# (3.86 ns against a mean of 3.21 ns). Rounds repeat after UPDATE, which brings the
# parasitics up to date. Returns the number of buffers.
proc clock_slew_buffers {ports limit cell {update {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach round {1 2} {
    set groups {}
    foreach port $ports {
      lassign [clock_tree $port] cells sinks
      foreach pin $sinks {
        if {[get_property [get_pins $pin] slew_max] <= $limit} continue
        set split [string last / $pin]
        set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
    if {![dict size $groups]} break
    set earlier 0
    dict for {net_name iterms} $groups {
      set x 0
      set y 0
      set pins {}
      foreach iterm $iterms {
        lassign [iterm_point $iterm] px py
        incr x $px
        incr y $py
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [expr {$x / [llength $iterms] / double($dbu)}] [expr {$y / [llength $iterms] / double($dbu)}]] \
        -buffer_name clock_slew_$round -net_name clock_slew_net_$round
      # insert_buffer may number the name that it is given
      set new_net [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
      set buffer [[$new_net getFirstOutput] getInst]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL" || [llength [$upper getITerms]] >= 8} continue
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $upper
      incr earlier
    }
    puts "clock slew round $round: [dict size $groups] nets over $limit ns, $earlier buffers on the net above"
    incr added [dict size $groups]
    uplevel #0 $update
  }
  return $added
}

# Parasitics of the global routes brought up to date after clock buffers were added
# between -start_incremental and this call; routing is then open for the next change.
proc update_global_routes {} {
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

# Clock nets whose driver has more loads than Liberty's fanout limit of 8. The loads of
# each are split evenly over new buffers, so that every sink gets the same extra stage.
proc split_clock_fanout {ports buffer} {
  set count 0
  foreach port $ports {
    lassign [clock_tree $port] cells sinks
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
    foreach net $nets {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
      }
      if {[llength $loads] <= 8} continue
      set groups [expr {([llength $loads] + 7) / 8}]
      set size [expr {([llength $loads] + $groups - 1) / $groups}]
      for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins [get_pins $group] \
          -buffer_name clock_split_$count -net_name clock_split_net_$count
        incr count
      }
    }
  }
  return $count
}

# Antenna cells beside the macros
# The SRAM abstracts carry no antenna areas, so check_antennas never sees a net that
# crosses a macro edge. Every macro input gets an antenna cell beside it, and every net
# that a macro drives gets one beside each gate on it. Only missing cells are added, so
# that the same call after a repair covers the nets that the repair split.
proc add_macro_antennas {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set nets {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  set added 0
  dict for {name net} $nets {
    set diodes 0
    set places {}
    set driver [$net getFirstOutput]
    set macro_driven [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq $diode} {
        incr diodes
      } elseif {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend places [list [$box xMin] [$box yMin]]
      } elseif {[$iterm isInputSignal] && $macro_driven} {
        lappend places [$inst getLocation]
      }
    }
    foreach place [lrange $places $diodes end] {
      set name antenna_macro_[incr ::macro_antenna_count]
      while {[$block findInst $name] ne "NULL"} { set name antenna_macro_[incr ::macro_antenna_count] }
      set inst [odb::dbInst_create $block $diode $name]
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr added
    }
  }
  return $added
}

# Broadcast nets to the macros
# A register that feeds pins on several macros (the BIST data, address and controls)
# gets a planned tree: buffers of at most 8 loads beside each macro, levels of them up
# to 8 nodes a macro, and the macro groups joined towards the driver. repair_design
# then only repeats the long wires between levels. Left to repair_design, the BIST data
# net (640 macro pins and their antenna cells) came out as buf_1 cells 14 to 28 deep.
proc broadcast_nets {min_macros} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [broadcast_loads $net] loads buffers
    set macros {}
    foreach load $loads {
      if {[[[$load getInst] getMaster] isBlock]} { dict set macros [[$load getInst] getName] 1 }
    }
    if {[dict size $macros] >= $min_macros} { lappend nets $net }
  }
  return $nets
}

# Leaf loads of a net through buffers, and the buffers passed
proc broadcast_loads {net} {
  set loads {}
  set buffers {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  return [list $loads $buffers]
}

proc iterm_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most 8 points, in order along x then y
proc chunks {items} {
  set sorted [lsort -integer -index 1 [lsort -integer -index 2 $items]]
  set total [llength $sorted]
  set count [expr {($total + 7) / 8}]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    lappend groups [lrange $sorted [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
  }
  return $groups
}

# One level of buffers over groups of {pin_name x y} items on the driver's net; returns
# the new buffers' inputs as items
proc buffer_level {driver items cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inputs {}
  foreach group [chunks $items] {
    set x 0
    set y 0
    set pins {}
    foreach item $group {
      lassign $item pin px py
      lappend pins [get_pins $pin]
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name broadcast_[incr ::broadcast_count]
    insert_buffer -buffer_cell $cell -net [get_nets [[$driver getNet] getName]] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may number the name that it is given
    set new_net [get_nets -of_objects [lindex $pins 0]]
    set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]
    lappend inputs [list [get_full_name $buffer]/A $x $y]
  }
  return $inputs
}

proc build_broadcast_tree {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  lassign [broadcast_loads $net] loads buffers
  if {[llength $buffers]} { remove_buffers {*}$buffers }

  # Loads by the nearest macro. Antenna cells and registers within 100 um of a macro go
  # with it, others stay with the driver.
  set macros {}
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} { dict set macros [[$load getInst] getName] [[$load getInst] getBBox] }
  }
  set groups {}
  set tops {}
  foreach load $loads {
    lassign [iterm_point $load] x y
    set best ""
    dict for {name box} $macros {
      set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < $best_distance} { set best $name; set best_distance $distance }
    }
    set item [list [[$load getInst] getName]/[[$load getMTerm] getName] $x $y]
    if {$best_distance > 100 * $dbu} {
      lappend tops $item
    } else {
      dict lappend groups $best $item
    }
  }

  # Levels beside each macro, then across the macros
  dict for {name items} $groups {
    set cell sg13g2_buf_4
    while {[llength $items] > 8} {
      set items [buffer_level $driver $items $cell]
      set cell sg13g2_buf_8
    }
    lappend tops {*}$items
  }
  while {[llength $tops] > 8} {
    set tops [buffer_level $driver $tops sg13g2_buf_16]
  }
  return [llength $loads]
}

# Layers of a routing rule without a rule of their own get one at the layer's minimum
# width and spacing, so that the rule covers every routing layer. The detailed router
# writes a via of a net under a rule with the rule's entry for the via's lower layer,
# except where it tapers the via at a pin. Routing a database again, as the ECO stages
# do, it read the pin vias back without the taper, found no entry for Metal1 and
# stopped (a crash in dbWireEncoder::newPath, run 10, trial e). Returns the number of
# entries added.
proc complete_rule {rule} {
  set added 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$rule getLayerRule $layer] ne "NULL"} continue
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
    incr added
  }
  return $added
}
