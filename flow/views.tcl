# Hand-off views of trk_engine at one corner (CORNER = slow or fast)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend.tcl
set route [settings route]
set corner $::env(CORNER)
set library [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set views $out/views
file mkdir $views

read_db $out/final.odb
read_libraries $library

# Parasitics
# The kit's extraction rules give nominal wires. They are scaled to the corner's
# resistance and capacitance spread.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
set scale [dict get $::rc_scale $corner]
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# Timing model
# The ports' driving cell would count into every arc of the model, so the model is
# written from the functional constraints without it.
set text {}
foreach line [split [read [open constraints/func.sdc]] "\n"] {
  if {![string match "set_driving_cell *" $line]} { lappend text $line }
}
set model_sdc [open $views/func_model.sdc w]
puts $model_sdc [join $text "\n"]
close $model_sdc
set ::clock_tree_built 1
read_constraints $views/func_model.sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# Supply pins of the model
# write_timing_model gives VDD and VSS as signal inputs, which a chip netlist would leave
# open. They are rewritten as the supply pins of the corner's voltage.
set file [open $views/${top}_$corner.lib]
set model [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> supply]} { error "${top}_$corner.lib: no nom_voltage" }
set voltages {}
foreach {net type volts} [list VDD primary_power $supply VSS primary_ground 0.0] {
  set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0.]+;\s*\}} $net]
  if {![regexp -indices $pattern $model span]} { error "${top}_$corner.lib: no supply pin $net" }
  set model [string replace $model {*}$span "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"]
  append voltages "  voltage_map ($net, $volts);\n"
}
regexp -indices {nom_voltage[^\n]*\n} $model span
set model [string replace $model [lindex $span 1] [lindex $span 1] "\n$voltages"]
set file [open $views/${top}_$corner.lib w]
puts -nonewline $file $model
close $file

# Abstract and netlists, once
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The abstract goes to the build folder first: flow/lef_antenna.py adds the pins'
  # antenna areas and writes the view (make/views.mk).
  write_abstract_lef -bloat_occupied_layers $out/abstract.lef

  # Every signal pin and every supply tap of the database must be a pin or port of the
  # abstract, because the chip's straps drop in at the taps.
  set lef [read [open $out/abstract.lef]]
  set lef_pins [regexp -all -line {^  PIN } $lef]
  set ports [llength [$block getBTerms]]
  if {$lef_pins != $ports} { error "$top.lef has $lef_pins pins, the database $ports ports" }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $lef -> pin_text]} { error "$top.lef has no pin $name" }
    set lef_taps {}
    foreach {match layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin_text] {
      lappend lef_taps [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    }
    set taps {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend taps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $lef_taps] ne [lsort $taps]} { error "$top.lef: the ports of $name differ from its taps" }
    puts "$top.lef: $name with [llength $taps] taps"
  }

  # Fill, decap, well tap and antenna cells are left out of the logical netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_pg.v
}
