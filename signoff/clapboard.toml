include = "signoff/clapboard.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/clapboard/base/1_synth.v"
odb = "build/flow/results/asap7/clapboard/base/6_final.odb"
gds = "build/flow/results/asap7/clapboard/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/clapboard_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/clapboard_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clapboard_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched after global placement"
