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

# BIST_DONE across a core reset: the bench's run test=bist reads the registers after one
[[fault]]
name = "bist_done_no_reset"
patch = "tests/cases/bist_done_no_reset.patch"
fails = "bench"

# AHB inputs that the slave reads nowhere (doc/interface.rst, AHB-Lite slave)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "the slave answers 32-bit transfers at word addresses; a transfer with another size gets ERROR from ahb_hsize, so the byte offset is never needed"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "accepted and without effect: a burst is taken as a sequence of single transfers, and every access is treated alike"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] matters: NONSEQ and SEQ are served alike, IDLE and BUSY get a zero-wait OKAY"

# Clock-domain crossings, all in the AHB bridge (rtl/ahb_bridge.sv, constraints/crossings.sdc)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req_reg", "u_ahb_bridge.ack_reg"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer (u_sync_req into core_clk, u_sync_ack into fab_clk)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ahb_bridge.u_sync_core_reset.meta_reg", "u_ahb_bridge.core_reset_flag_reg"]
reason = "the core reset sets the fabric side's flag (u_sync_core_reset) asynchronously; the flag reaches fabric logic only through the second synchronizer u_sync_core_reset_seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.req_addr[*]_reg", "u_ahb_bridge.req_write_reg", "u_ahb_bridge.req_wdata[*]_reg"]
reason = "request fields, held while req is high and copied by the clock gate u_command_gate, whose enable (take) follows from the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.ack_rdata[*]_reg", "u_ahb_bridge.ack_error_reg"]
reason = "result, held while ack is high and taken by the slave only in the reply cycle, which follows from the synchronized ack"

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
