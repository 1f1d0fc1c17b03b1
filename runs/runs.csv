run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_hierarchy,synthesis,,,,,,534736
pdn_channels,pdn,,,,,,
place_repair,place_detail,-10.941,-2789.484,-0.547,,,711693
early_resets,early,,,,,,
grt_trial,global_route (stopped),,,,not reached,,711693
rail_vias,pdn,,,,,,
flow_first_pass,place_detail,-13.138,-3075.847,-0.566,,,709779
rtl_first_floorplan,global_place (failed),,,,,,1151852
rtl_first_place,place_detail,-7.871,-6442.320,-0.683,,,1347243
rtl_early,early,,,,,,1347243
ir_estimate,place_detail,,,,,,1347243
rtl_landing_targets,place_detail,-5.721,-2891.908,-0.683,,,1454086
rtl_pipelined_place,place_detail,-3.873,-3319.376,-0.680,,,1453483
place_timing_repair,place_detail,-2.236,-1683.395,-0.677,,,1462310
place_reset_tree,place_detail,-1.698,-41.402,-0.678,,,1507440
place_phase_gen_apart,place_detail,-0.639,-6.668,-0.677,,,1531390
cts_trial_run3,cts,-1.238,-38.821,-0.015,,,
grt_trial_run3,global_route,-2.231,-344.722,0.105,0,,
place_units_apart,place_detail,-0.537,-23.006,-0.678,,,1537664
cts_run4,cts,-0.687,-57.886,-0.131,,,
grt_run4,global_route,-1.582,-348.069,-0.042,0,,
drt_run4,route_detail (antenna repair running),,,,0,0,1537664
place_top_bit,place_detail,0.191,0.000,-0.680,,,1562755
place_top_bit_no_wireload,place_detail,0.160,0.000,-0.676,,,1564439
place_run5_frozen_outline,place_detail,0.051,0.000,-0.677,,,1568233
cts_run5,cts,-0.057,-0.178,-0.086,,,
grt_run5,global_route,-1.746,-128.917,-0.003,0,,
drt_run5,route_detail,,,,0,0,
eco_setup_run5_extracted_before,eco_setup,-1.848,-141.138,-0.008,,,
signoff_run4,signoff (no ECO),-2.111,,-0.056,0,0,1741300
eco_setup_run5_after,eco_setup,-5.361,-193.801,-0.027,,0,
place_run6,place_detail,0.046,0.000,-0.672,,,1593243
cts_run6_repeat_300um,cts,-0.879,-82.177,-0.065,,,
grt_run6_repeat_300um_before_repair,global_route,-1.317,-270.842,-0.282,0,,
cts_run6,cts,-0.267,-5.277,-0.073,,,
grt_run6,global_route,-0.169,-1.318,-0.013,0,,
drt_run6,route_detail,,,,0,0,
signoff_timing_run6_routed_no_eco,signoff --only timing,-0.794,-59.32,0.005,0,0,
eco_setup_run6_repair_estimate,eco_setup (not legalized),0.056,0.000,0.002,,,
place_run7,place_detail,-0.014,-0.022,,,,1623884
cts_run7,cts,-0.505,-33.643,-0.210,,,
cts_run7b_density80,cts,-0.271,-14.764,-0.012,,,
grt_run7,global_route,-0.166,-0.627,0.033,0,,
grt_run7b_density80,global_route (stopped: GRT-0228 in repair_timing),-1.113,-246.177,,,,
drt_run7,route_detail,,,,0,0,
signoff_timing_run7_routed_no_eco,signoff --only timing,-0.588,-1.757,-0.208,0,0,
eco_setup_run7,eco_setup (flow extraction),-0.340,-2.859,-0.105,,0,
eco_hold_run7,eco_hold (flow extraction; rejected: setup 7 ps worse),-0.347,-2.751,-0.049,,0,
eco_setup_run7_second,eco_setup (flow extraction),-0.368,-0.762,-0.173,,0,
eco_hold_run7_second,eco_hold (stopped: 3 cells beyond the legalization bound),,,,,,
signoff_full_run7_eco_setup,make signoff --record (SIGNOFF FAIL: slack clocks electrical open),-0.216,,-0.148,0,0,1816700
cts_run8,cts,-0.377,-32.564,-0.210,,,
grt_run8,global_route,-0.150,-0.382,0.046,0,,
drt_run8,route_detail (flow extraction),-0.806,-8.203,-0.198,0,0,
eco_setup_run8,eco_setup (flow extraction),-0.248,-0.837,-0.140,,0,
eco_hold_run8,eco_hold (flow extraction; rejected: slow hold TNS 5 ps worse),-0.190,-0.239,-0.128,,0,
signoff_timing_run8_eco_setup,signoff --only timing clocks electrical,-0.132,,-0.115,0,0,
eco_setup_run8_rounds,eco_setup with sizing rounds (flow extraction),-0.153,-0.153,-0.144,,0,
signoff_timing_run8_eco_setup_rounds,signoff --only timing clocks electrical,0.101,,-0.118,0,0,
eco_setup_run9,eco_setup (flow extraction),-0.147,-0.147,-0.020,,0,
signoff_timing_run9_eco_setup,signoff --only timing clocks electrical,0.107,,-0.004,0,0,
eco_hold_run9,eco_hold (flow extraction),-0.100,-0.100,-0.008,,0,
signoff_release_run9,signoff --release (every check; fails only record: runs/signoff.csv held run 7),0.134,,0.013,0,0,
signoff_release3_run9,signoff --release (every check; clean checkout b9af513),0.134,,0.013,0,0,
rebuild_run9_eco_setup,eco_setup (flow extraction; empty build folder rebuild of ddf0987 at 7 threads),-0.150,-0.150,-0.020,,0,
rebuild_run9_eco_hold,eco_hold (flow extraction; empty build folder rebuild of ddf0987 at 7 threads),-0.120,-0.120,-0.009,,0,
release10_rebuild_route_detail,route_detail (commit 2441e0b from an empty folder; power 73.51 mW at sign-off's --only power),,,,0,0,
cts_run10a_gate_groups,cts,-0.391,-19.073,0.035,,,
cts_run10b_groups64,cts,-0.475,-20.656,0.013,,,
cts_run10c_macro_taps,cts,-0.474,-26.741,0.039,,,
grt_run10c_clock_layers_free,global_route (stopped: core_clk 2.31 to 3.98 ns before balance),-1.785,-295.451,-1.081,0,,
cts_run10d_upper_layers,cts,-0.414,-30.311,0.043,,,
grt_run10d_upper_layers,global_route,-0.090,-0.255,-0.009,0,,
cts_run10e_macro_drivers,cts,-0.469,-28.260,0.043,,,
grt_run10e_macro_drivers,global_route,-0.458,-52.104,0.028,0,,
cts_run10f_late_roots,cts (own folder),-0.469,-30.035,0.043,,,
grt_run10f_late_roots,global_route (own folder),-0.152,-0.266,-0.011,0,,
drt_run10e_macro_drivers,route_detail (not extracted),,,,0,0,
cts_release11,cts (release 1.1 build from an empty folder),-0.469,-28.224,0.043,,,
grt_release11,global_route (release 1.1 build; after repair),-0.319,-1.265,0.005,0,,
drt_release11,route_detail (release 1.1 build; ECO stage's extraction),-0.227,-0.456,0.025,,0,
eco_setup_release11,eco_setup (release 1.1 build; flow extraction),0.071,0.000,0.029,,0,
eco_hold_release11,eco_hold (release 1.1 build; flow extraction),0.071,0.000,0.032,,0,
signoff_release11,signoff record run and release run (release 1.1),0.223,,0.042,,0,1800523
signoff_release11_second,signoff second make of 84321c5 (release 1.1; every step passed),0.223,,0.042,,0,1800523
cts_pick_check,cts (pick check and scan_en build from an empty folder),-0.388,-32.490,0.039,,,
grt_pick_check,global_route (same build; after repair),-0.101,-0.410,0.051,0,,
drt_pick_check,route_detail (same build; ECO stage's extraction),-0.232,-0.613,0.003,,0,
eco_setup_pick_check,eco_setup (same build resumed with the open-net reroute; flow extraction),0.174,0.000,0.035,,0,
signoff_release12,signoff record make of ff95c62 (release 1.2; SIGNOFF PASS; check-clock and check-pin-map failed),0.331,,0.051,,0,1823610
eco_setup_balance_sites,eco_setup (balance buffers sited alone; by hand from the pick check build's 11_route_detail; flow extraction),0.197,0.000,0.014,,0,
eco_hold_balance_sites,eco_hold (balance in the hold ECO too; same trial; flow extraction; core_clk skew 0.359 ns),0.207,0.000,0.022,,0,
signoff_release13,signoff record make of b7911dd (release 1.3; SIGNOFF PASS; check-pin-map failed in it and passed in the own-check make),0.346,,0.014,,0,1824118
signoff_release14_first,signoff record step of a make at 147391c on stages built from empty at 4c89162 (SIGNOFF PASS; build lost before its own checks and release run ended),0.346,,0.014,,0,1824118
