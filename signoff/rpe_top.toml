include = "signoff/rpe_top.limits.toml"
design = "designs/rpe_top.json"

[files]
synth = "build/flow/rpe_top/results/ihp-sg13g2/rpe_top/base/1_synth.v"
odb = "build/flow/rpe_top/results/ihp-sg13g2/rpe_top/base/6_final.odb"
gds = "build/flow/rpe_top/results/ihp-sg13g2/rpe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after placement"
