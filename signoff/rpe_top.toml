include = "signoff/rpe_top.limits.toml"
design = "designs/rpe_top.json"

[files]
synth = "build/flow/rpe_top/results/ihp-sg13g2/rpe_top/base/1_2_yosys.v"
odb = "build/flow/rpe_top/results/ihp-sg13g2/rpe_top/base/6_final.odb"
gds = "build/flow/rpe_top/results/ihp-sg13g2/rpe_top/base/6_final.gds"

# The lane is hardened once and placed twice
[[macro]]
name = "rpe_lane"
lef = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base/rpe_lane.lef"
gds = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base/6_final.gds"
lib = { slow = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base/rpe_lane_slow.lib", typical = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base/rpe_lane_typ.lib", fast = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base/rpe_lane_fast.lib" }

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

# Scan outputs in operation
# No limit names them outside shift. They get half the clk period.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.5]
