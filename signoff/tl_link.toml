include = "signoff/tl_link.limits.toml"
design = "designs/tl_link.json"
patience = 3

[files]
synth = "build/tl_link/synth.v"
odb = "build/tl_link/final.odb"
gds = "build/tl_link/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl_link_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# the partition is tested where it stands, so the top's register files need their model too
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement; the RTL declares the ports and ties the outputs low"

# port budgets of the partition, derived from the top's in the constraints document
[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "top_*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.25]
output_ns = [0.0, 5.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clock-domain crossings of the ring node and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "asynchronous core reset, asserted at once and released through the two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "asynchronous ring reset, asserted at once and released through the two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "four-phase handshake between the ring shell and the core register file, each level through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_assertion.stage2"]
reason = "the core-in-reset level, read by the ring shell through sync_2ff to answer with an error"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "held by the ring shell from before the request rises until the acknowledge is seen, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data", "u_ring_node.response_fault"]
reason = "response_data changes only at the core edge that raises the acknowledge, while the shell still reads it low, and a core reset keeps it. response_fault is also set by a core reset, which the shell can miss for two ring_clk edges, so the shell samples it into response_error alone and either value gives a correct response, an error with data 0 or the completed access with its data"
