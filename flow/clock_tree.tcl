# Procedures of the planned clock tree

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Macro outlines with their halos and a small clearance
proc keepouts {} {
  set block [ord::get_db_block]
  set clear [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] xMin]}]
    lappend boxes [list [expr {[$box xMin] - $halo - $clear}] [expr {[$box yMin] - $halo - $clear}] \
      [expr {[$box xMax] + $halo + $clear}] [expr {[$box yMax] + $halo + $clear}]]
  }
  return $boxes
}

# A point moved out of every macro and its halo, to the nearest side, and into the core
proc free_point {x y} {
  if {![info exists ::clock_keepouts]} { set ::clock_keepouts [keepouts] }
  set block [ord::get_db_block]
  set clear [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach box $::clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $clear), [$core xMax] - $clear)}]
  set y [expr {min(max($y, [$core yMin] + $clear), [$core yMax] - $clear)}]
  return [list $x $y]
}

# Items {x y ...} split in halves across their longer side until each part holds at most
# max_count items within max_span of half-perimeter
proc bisect {items max_count max_span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_count && $width + $height <= $max_span} { return [list $items] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [bisect [lrange $sorted $half end] $max_count $max_span]]
}

# Items split into the given number of parts of nearly equal count, by position
proc split_even {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low_parts / $parts}]
  return [concat [split_even [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [split_even [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Cells that the floorplan holds in place (the sample pockets' cells) stay where they are
proc place_at {inst x y} {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} return
  lassign [free_point $x $y] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at x y between the input net and a new output net
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y
  set output [clock_net ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc move_loads {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Buffers in a chain of equal segments from x0 y0 to x1 y1, up first and then across;
# returns the net at the far end
proc trunk_chain {master prefix input x0 y0 x1 y1 segments} {
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set net $input
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set along [expr {$length * $segment / $segments}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [clock_buffer $master ${prefix}_$segment $net $x $y]
  }
  return $net
}

# Loads {x y iterm} hung below a net through the given number of branch levels, each
# buffer driving at most eight
proc branch {net items levels master prefix} {
  if {$levels == 0} {
    if {[llength $items] > 8} { error "$prefix: [llength $items] loads on one branch net" }
    move_loads $items $net
    return
  }
  set index 0
  foreach group [split_even $items [expr {min(8, [llength $items])}]] {
    lassign [centroid $group] x y
    set name ${prefix}_[incr index]
    branch [clock_buffer $master $name $net $x $y] $group [expr {$levels - 1}] $master $name
  }
}

# Early branches of a clock delayed towards its late registers. The late bound is the
# arrival that the given share of the registers meets at the slow corner; a branch whose
# earliest register is more than the skew bound (less a margin) ahead of it gets a buffer
# in front, as long as its latest register stays within the late bound. Whole gated
# groups go first (a buffer at the gate's clock input), then single leaf nets (a buffer
# at the input of their driver). Rounds repeat with the arrivals measured again.
proc balance_tree {port bound margin cell step quantile {update {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach level {gate net} {
    for {set round 1} {$round <= 10} {incr round} {
      set arrivals {}
      set groups {}
      foreach sink [clock_sinks $port] {
        lassign $sink pin gate net
        set value [get_property [get_pins $pin] arrival_max_rise]
        lappend arrivals $value
        set key [expr {$level eq "gate" ? $gate : $net}]
        if {$key ne ""} { dict lappend groups $key $value }
      }
      set arrivals [lsort -real $arrivals]
      set high [lindex $arrivals [expr {min([llength $arrivals] - 1, int([llength $arrivals] * $quantile))}]]
      set low [expr {$high - $bound + $margin}]
      set count 0
      dict for {key values} $groups {
        set need [expr {min($low - [tcl::mathfunc::min {*}$values], $high - [tcl::mathfunc::max {*}$values])}]
        if {$need < $step} continue
        set inst [expr {$level eq "gate" ? $key : [[$key getFirstOutput] getInst]}]
        set input [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lassign [iterm_point [$inst findITerm $input]] x y
        set pin [get_pins [$inst getName]/$input]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_balance -net_name clock_balance_net
        incr count
      }
      puts [format "clock balance %s %s round %d: late bound %.3f ns, early bound %.3f ns, %d buffers" \
        $port $level $round $high $low $count]
      if {!$count} break
      incr added $count
      uplevel #0 $update
    }
  }
  return $added
}

# Root buffers of the leaf trees that hold the latest registers, within the margin of
# the latest one, made one size stronger; returns their number. Stronger leaf buffers
# instead loaded the root and made the group later still (run 10, trial e).
proc speed_late {port margin {update {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach sink [clock_sinks $port] {
    lassign $sink pin gate net
    lappend arrivals [list [get_property [get_pins $pin] arrival_max_rise] $net]
  }
  set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 0}]]
  set drivers {}
  foreach item $arrivals {
    lassign $item value net
    if {$value < $latest - $margin} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [[$driver getInst] findITerm A]
    if {$pin eq "NULL"} continue
    set input [$pin getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
    set root [[$input getFirstOutput] getInst]
    dict set drivers [$root getName] $root
  }
  set resized 0
  dict for {name inst} $drivers {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
    replace_cell $name sg13g2_buf_16
    incr resized
  }
  uplevel #0 $update
  return $resized
}

# Macros whose clock pins lead their channel registers by less than the least lead plus
# a margin. The tap of a column's macros serves up to five macros over a long net, and
# the furthest gate's clock comes 0.2 ns after the nearest's (run 10, trial h, bank 2:
# 0.575 ns on the global routes). The leaf nets that hold such a macro's channel
# registers get a buffer in front of their driver, as long as their latest register
# stays at or below the clock's latest register, so that the spread does not grow.
# Rounds repeat with the arrivals measured again; returns the number of buffers.
proc balance_leads {port min_lead margin cell step {update {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    dict set channels $macro [lmap inst [channel_registers $macro] {$inst getName}]
  }
  set added 0
  for {set round 1} {$round <= 10} {incr round} {
    set leaf [dict create]
    set arrival [dict create]
    set net_late [dict create]
    set high -1e9
    foreach sink [clock_sinks $port] {
      lassign $sink pin gate net
      set value [get_property [get_pins $pin] arrival_max_rise]
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      dict set leaf $name $net
      dict set arrival $name $value
      set high [expr {max($high, $value)}]
      if {![dict exists $net_late $net] || [dict get $net_late $net] < $value} { dict set net_late $net $value }
    }
    set count 0
    set short 0
    set done [dict create]
    dict for {macro names} $channels {
      set values {}
      set nets {}
      foreach name $names {
        if {![dict exists $leaf $name]} continue
        lappend values [dict get $arrival $name]
        dict set nets [dict get $leaf $name] 1
      }
      if {![llength $values]} continue
      set macro_arrival [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
      set lead [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $macro_arrival}]
      if {$lead >= $min_lead + $margin} continue
      incr short
      foreach net [dict keys $nets] {
        # A buffer in front of a leaf buffer delays it by up to twice the least step
        # (0.086 ns on trial h's global routes, where a bound of one step let the latest
        # register move 0.026 ns)
        if {[dict exists $done $net] || [dict get $net_late $net] + 2 * $step > $high} continue
        set inst [[$net getFirstOutput] getInst]
        set input [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lassign [iterm_point [$inst findITerm $input]] x y
        set pin [get_pins [$inst getName]/$input]
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_balance -net_name clock_balance_net
        dict set done $net 1
        incr count
      }
    }
    puts [format "clock lead balance %s round %d: %d macros short of %.2f ns, late bound %.3f ns, %d buffers" \
      $port $round $short [expr {$min_lead + $margin}] $high $count]
    if {!$count} break
    incr added $count
    uplevel #0 $update
  }
  return $added
}
