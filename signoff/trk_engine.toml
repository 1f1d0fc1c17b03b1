include = "signoff/trk_engine.limits.toml"
design = "$design"

[vars]
design = "design.json"
out = "build/trk_engine"

[files]
synth = "$out/1_synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Each reset is released by the chip from a flop of its own clock, so it is timed as a
# synchronous input with 40% of that clock's period, as constraints/func.sdc sets it
[[timing.port]]
name = ["core_rst_n", "fab_rst_n", "smp_rst_n"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Outline frozen at RTL freeze (doc/specification.rst, Floorplan)
[[goal]]
figure = "die_width_um"
min = 2952.47
max = 2952.49

[[goal]]
figure = "die_height_um"
min = 1844.63
max = 1844.65
