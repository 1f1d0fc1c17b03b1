# Early IR estimate of trk_engine
source $::env(FLOW_DIR)/kit.tcl

read_db $out/8_place_detail.odb
read_libraries slow_1p08V_125C
read_constraints constraints/func.sdc
set_wire_parasitics
estimate_parasitics -placement

# Activity
# The workload's pin activity comes from sign-off's gate-level run of +test=workload on
# this netlist (its activity/activity.tcl), named by ACTIVITY. Without it every input
# toggles at 10% of its clock, which overstates the lanes' power several times over.
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  if {![file readable $::env(ACTIVITY)]} { error "no activity file $::env(ACTIVITY)" }
  namespace eval ::so {}
  source $::env(ACTIVITY)
  set activity workload
} else {
  set_power_activity -input -activity 0.1
  set activity input_10pct
}
report_power > $out/power_estimate.txt
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read [open $out/power_estimate.txt]] -> power

# Drop from the ten supply taps, which are the only supply pins
set supply 1.08
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $out/ir_estimate.txt w]
puts $summary "activity $activity"
puts $summary "power_w $power"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/ir_$net.csv -enable_em -em_outfile $out/$net.current.csv
  set worst 0.0
  set file [open $out/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} { set worst $drop }
  }
  close $file
  puts $summary [format "%s_drop_mv %.2f" $net [expr {$worst * 1000}]]
  puts $summary [format "%s_drop_pct %.3f" $net [expr {$worst / $supply * 100}]]
}
close $summary
