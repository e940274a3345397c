# Field mapper sign-off settings shared by every grade

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop at the floorplan and stitches the chains by location"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter only their own three-stage synchronizers"

# Handshake levels and each domain's reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_config.acknowledge", "u_clk_reset.stage", "u_ring_reset.stage"]
reason = "four-phase handshake levels and the reset state of each domain, each into a two-flop synchronizer"

# Payload held by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command", "u_ring_node.address", "u_ring_node.data", "u_config.reply_data", "u_config.reply_status"]
reason = "the ring side holds the command, address and data while it requests, and the clk side holds the reply while it acknowledges; each is captured under a gate that follows the synchronized request or acknowledge"
