include = "signoff/tl_port.limits.toml"
patience = 6

[files]
synth = "build/tl_port/synth.v"
odb = "build/tl_port/final.odb"
gds = "build/tl_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl_port_shift.sdc"]

[[macro]]
name = "tl_link"
lef = "build/tl_link/tl_link.lef"
gds = "build/tl_link/final.gds"
lib = { slow = "build/tl_link/tl_link_slow.lib", typical = "build/tl_link/tl_link_typical.lib", fast = "build/tl_link/tl_link_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement; the RTL declares the ports and ties the outputs low"
