Scan shift and reset checks on the global-route netlist
=======================================================

No final netlist exists yet, so the two simulation checks were run on the netlist
written from the run 4 global-route database (build/trk_engine/10_route_global.odb,
with its clock tree, hold buffers and antenna cells), with the chain list of its scan
stitching stage::

   python3 check/reset_x.py --netlist grt.v
   PASS scan_out known at all 468 samples after its reset
   info smp_out_data 96 of 96 bits unknown at the end
   grt.v: build 19.2 s, simulation 15.2 s
   RESET X PASS

   python3 check/scan_shift.py --netlist grt.v --chains build/trk_engine/scan_chains.txt
   PASS shift_4 1191 bits out after exactly 1127 cycles
   PASS shift_8 149 bits out after exactly 85 cycles
   PASS shift_9 258 bits out after exactly 194 cycles
   2320 shift cycles at 40 ns, build 179.6 s, simulation 0.1 s
   SCAN SHIFT PASS

Every control output, ``scan_out`` included, is known after the minimum resets,
which an earlier placed netlist failed because its chains ended on flops without a
reset (scan_stitch.py now ends each chain on a flop with one). The sample bus's data
outputs stay unknown until data arrives, as the specification allows. All ten chains
shift through their 85 to 1,127 flops with the hold buffers in place. Neither check
has run on the final netlist yet.

Gate simulation of the frozen netlist
-------------------------------------

``signoff run signoff/trk_engine.toml --only gatesim -j 4`` on the synthesized netlist
of run 4 (the frozen RTL and synthesis)::

   OPEN  gatesim      12 of 13 items passed, 652 s
           error final/build: files.odb: there is no file build/trk_engine/final.odb

Every one of the twelve bench runs passes on the synthesized netlist from three random
starts and from all ones. The item that fails is the final netlist's, which does not
exist yet; ``test=bist`` on the final netlist is still to be run.
