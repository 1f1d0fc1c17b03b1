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
set scale [dict get $route rc_scale $corner]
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

# Abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
