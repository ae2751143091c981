include = "signoff/acq_lane.limits.toml"
design = "designs/acq_lane.json"

[files]
synth = "build/acq_lane/synth/acq_lane.v"
def = "build/acq_lane/final/acq_lane.def"
gds = "build/acq_lane/final/acq_lane.gds"

[[mode]]
name = "w"
sdc = ["constraints/acq_lane.sdc"]

[[mode]]
name = "n"
sdc = ["constraints/acq_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_lane.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
