include = "signoff/mcfe_top.limits.toml"
design = "designs/mcfe_top.json"
patience = 4

[files]
synth = "build/mcfe_top/synth/mcfe_top.v"
odb = "build/mcfe_top/final/mcfe_top.odb"
gds = "build/mcfe_top/final/mcfe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcfe_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mcfe_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/lib/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/lib/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "mcfe_port"
lef = "build/mcfe_port/views/mcfe_port.lef"
gds = "build/mcfe_port/final/mcfe_port.gds"
lib = { slow = "build/mcfe_port/views/mcfe_port_slow.lib", fast = "build/mcfe_port/views/mcfe_port_fast.lib", typical = "build/mcfe_port/views/mcfe_port_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

[power]
workload = "test=workload"
