# Constraints of one mode (MODE) as read on the final layout, for hand-off
source $::env(FLOW_DIR)/kit.tcl
set mode $::env(MODE)
file mkdir $out/views

read_db $out/final.odb
read_libraries slow_1p08V_125C
read_spef $out/views/${top}_slow.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp $out/views/${top}_$mode.sdc
