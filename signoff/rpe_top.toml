include = "signoff/rpe_top.limits.toml"
design = "designs/rpe_top.json"

# The flow variant that the run judges (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$variant/1_2_yosys.v"
odb = "build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$variant/6_final.odb"
gds = "build/flow/rpe_top/results/ihp-sg13g2/rpe_top/$variant/6_final.gds"

# The lane is hardened once and placed twice
[[macro]]
name = "rpe_lane"
lef = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base-spares/rpe_lane.lef"
gds = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base-spares/6_final.gds"
lib = { slow = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base-spares/rpe_lane_slow.lib", typical = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base-spares/rpe_lane_typ.lib", fast = "build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base-spares/rpe_lane_fast.lib" }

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

# Clock-domain crossings between the ring node (ring_clk) and the engine (clk)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.stage1"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters only the first stage of its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ctrl.ctl_enable", "u_ring.u_ctrl.engine_idle", "u_ring.u_ctrl.link_ack", "u_ring.u_ctrl.link_down", "u_ring.u_ctrl.readback_ack", "u_ring.u_ctrl.update_ack", "u_ring.u_ctrl.running", "u_ring.u_fifo.g_read_sync[*].u_sync.d", "u_ring.u_fifo.g_write_sync[*].u_sync.d", "u_ring.u_fifo.read_gray[0]", "u_ring.u_fifo.write_gray[0]", "u_ring.u_node.link_state[1]", "u_ring.u_node.readback_toggle", "u_ring.u_node.update_toggle"]
reason = "single-bit levels and handshake toggles between the ring node and the engine, and the table FIFO's Gray pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.update_word", "u_ring.u_node.readback_request"]
reason = "held in the ring node until the engine's synchronized copy of the update or read-back toggle takes them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ctrl.readback_answer", "u_ring.u_ctrl.readback_refused"]
reason = "held by the engine until the ring node's synchronized copy of the read-back acknowledge takes them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_fifo.slot"]
reason = "table FIFO words, read only behind the synchronized Gray write pointer"
