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

# the window data is held in two 64-bit halves, each a smaller macro at 1.5 mW
[power]
macro_mw.fakeram_256x64 = 1.5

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
