include = "signoff/rpe_lane.limits.toml"
design = "designs/rpe_lane.json"

[files]
synth = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base/1_synth.v"
odb = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base/6_final.odb"
gds = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after placement"
