include = "signoff/rpe_lane.limits.toml"
design = "designs/rpe_lane.json"

[files]
synth = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base/1_2_yosys.v"
odb = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base-spares/6_final.odb"
gds = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base-spares/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after placement"

# Lane port budgets
# The top drives and captures the lane's pins from flops in the spine, so a
# lane path gets 3.0 ns of the 7.0 ns period and the top keeps the rest for
# the wire across the band.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
