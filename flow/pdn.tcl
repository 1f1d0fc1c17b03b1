# Power grid of trk_engine
source $::env(FLOW_DIR)/kit.tcl

read_db $out/4_pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 pair pitch divides half the die width, so that a VDD strap lies on each
# quarter point of the north and south edges, where the chip's straps drop in.
# TopMetal1 carries no signals, so the grid's width is put there and Metal5 is kept narrow
# for routing.
set top_pitch [expr {round($die_width / 50.0 * 100) / 100.0}]
set top_width 14.0
set top_offset [expr {fmod($die_width / 4 - $core_x0, $top_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {15.0 15.0} -spacings {3.0 3.0} -core_offsets {3.0 3.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Metal5 straps run midway between two cell rails. Over a rail they would block its via
# stack to TopMetal1, and pdngen then reports the rail as an unconnected channel.
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 30.24 -spacing 13.92 -offset 13.23 -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -starts_with POWER -extend_to_core_ring
# A full-width rail stack puts a Metal2 to Metal4 pad across the whole strap at every rail,
# which closes those vertical tracks under the strap. Eight cuts leave about 3 um of pad
# and cost about 0.1 point of drop at the workload's power.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid
# The SRAM supply pins run upright on Metal4, and the VDD! pins cover only the 38.8 um
# beside the pin edge. The core Metal5 straps repeat every 30.24 um, so each pin is crossed.
define_pdn_grid -name macros -macro -cells $macros -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 Metal5}

pdngen

# Supply taps
# Five TopMetal1 taps per rail are the only supply pins: x = W/4 and 3W/4 on the north
# and south edges, y = H/2 on the west edge. Each VSS tap is on the strap or ring next to its VDD tap.
proc top_boxes {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} { lappend boxes $box }
    }
  }
  return $boxes
}

proc add_tap {bterm box} {
  set pin [odb::dbBPin_create $bterm]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
}

set tap_length [expr {10 * $dbu}]
set taps [open $out/tap_map.txt w]
puts $taps "# net edge x_um y_um (tap centre on TopMetal1)"
foreach net_name {VDD VSS} shift {0 1} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set boxes [top_boxes $net_name]
  foreach edge {south north} {
    foreach quarter {0.25 0.75} {
      set target [expr {round(($die_width * $quarter + $shift * $top_pitch / 2) * $dbu)}]
      set box {}
      foreach candidate $boxes {
        if {[$candidate getDX] > 2 * $top_width * $dbu} continue
        if {abs(([$candidate xMin] + [$candidate xMax]) / 2 - $target) > $top_pitch / 4 * $dbu} continue
        if {$box eq {} || ($edge eq "south" && [$candidate yMin] < [$box yMin])
            || ($edge eq "north" && [$candidate yMax] > [$box yMax])} {
          set box $candidate
        }
      }
      if {$box eq {}} { error "no $net_name strap near x = [expr {$target / double($dbu)}] um on the $edge edge" }
      if {$edge eq "south"} {
        set y_low [$box yMin]
        set y_high [expr {$y_low + $tap_length}]
      } else {
        set y_high [$box yMax]
        set y_low [expr {$y_high - $tap_length}]
      }
      add_tap $bterm [list [$box xMin] $y_low [$box xMax] $y_high]
      puts $taps [format "%s %s %.3f %.3f" $net_name $edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {($y_low + $y_high) / 2.0 / $dbu}]]
    }
  }
  # West ring side, the ring segment with the least x
  set ring {}
  foreach box $boxes {
    if {[$box getDY] < $die_height / 2 * $dbu} continue
    if {$ring eq {} || [$box xMin] < [$ring xMin]} { set ring $box }
  }
  set y_middle [expr {round($die_height / 2 * $dbu)}]
  add_tap $bterm [list [$ring xMin] [expr {$y_middle - $tap_length / 2}] [$ring xMax] [expr {$y_middle + $tap_length / 2}]]
  puts $taps [format "%s west %.3f %.3f" $net_name [expr {([$ring xMin] + [$ring xMax]) / 2.0 / $dbu}] [expr {$y_middle / double($dbu)}]]
}
close $taps

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $out/5_pdn.odb
