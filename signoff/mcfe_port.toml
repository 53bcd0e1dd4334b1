include = "signoff/mcfe_port.limits.toml"
design = "designs/mcfe_port.json"

# The idle-power ratio runs power again on the idle run's window.
[vars]
workload = "workload"
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "build/mcfe_port/synth/mcfe_port.v"
odb = "build/mcfe_port/final/mcfe_port.odb"
gds = "build/mcfe_port/final/mcfe_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcfe_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcfe_port.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mcfe_port.sdc"]

# PORT BUDGETS
# Spine-side inputs arrive by 60% of the period and outputs leave by 25% of it,
# so the top keeps 15% for the wire across the spine at the far partition.
[[timing.port]]
name = ["req_*", "gnt_*", "wd_*", "rd_*", "orow_*", "bist_*", "port_enable", "sleep_*", "port_idle", "rst_n"]
modes = ["func", "mbist"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 75.0]

# AXI ports meet the top's pins through one port buffer, taken as 50 ps; inputs
# keep 50 ps more for the top's registers, whose clock arrives after the
# partitions' (constraints/mcfe_port.sdc)
[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.725]
output_ns = [0.0, 0.675]

[[timing.port]]
name = ["ring_*", "clk_req", "scan_*", "test_mode"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_handshake.request", "u_ring_node.u_handshake.acknowledge", "u_ring_node.u_handshake.boot"]
reason = "the configuration update handshake: the request into the core, the acknowledge and the owed boot load back to the ring, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_port_type", "u_ring_node.ring_read_timeout", "u_ring_node.ring_write_timeout", "u_ring_node.ring_age_limit", "u_ring_node.ring_credit_period", "u_ring_node.ring_credit_max"]
reason = "ring registers, copied into the core shadows only on load, whose clock gate follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_idle", "u_ring_node.held_fail"]
reason = "status held in the core, copied into the ring registers only on done, which follows from the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "the port answers every transfer OKAY"

[power]
workload = "test=$workload"
from_ns = "$power_from"
to_ns = "$power_to"
