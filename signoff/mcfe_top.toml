include = "signoff/mcfe_top.limits.toml"
design = "designs/mcfe_top.json"
patience = 4

# The idle-power ratio runs power again on the idle run's window.
[vars]
workload = "workload"
power_from = "load_start_ns"
power_to = "load_end_ns"
port_views = "build/mcfe_port/views"   # CI reads the placed partition's views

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
lef = "$port_views/mcfe_port.lef"
gds = "build/mcfe_port/final/mcfe_port.gds"
lib = { slow = "$port_views/mcfe_port_slow.lib", fast = "$port_views/mcfe_port_fast.lib", typical = "$port_views/mcfe_port_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into its two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.clk_req", "u_registers.u_update.request", "u_registers.u_update.acknowledge", "u_registers.u_update.boot"]
reason = "each partition's clock request, and the configuration update handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ring_slot_valid", "u_registers.ring_slot_port", "u_registers.ring_port_enable", "u_registers.ring_throttle_enable", "u_registers.ring_read_threshold", "u_registers.ring_write_threshold", "u_registers.ring_idle_gate", "u_registers.ring_control"]
reason = "ring registers, read into the core only on the shadow load, which follows from the synchronized request; the MBIST start is taken on the same load"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_status", "u_registers.held_port_status", "u_registers.held_mbist_cycles"]
reason = "status held in the core, copied into the ring registers only when the synchronized acknowledge completes the handshake"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data into the partitions' chains, which take it only in shift; in func and mbist scan_en holds every flop on its functional input, as the gate-level scan check asserts"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi*_bresp", "axi*_rresp"]
reason = "every port answers every transfer OKAY"

[power]
workload = "test=$workload"
from_ns = "$power_from"
to_ns = "$power_to"
# Bump feed points, written by tools/bump_sources.py
sources.VDD = [
  ["M9", 33.64, 19.0], ["M9", 33.64, 22.0], ["M9", 33.64, 25.0], ["M9", 33.64, 28.0], ["M9", 33.64, 31.0],
  ["M9", 33.64, 69.0], ["M9", 33.64, 72.0], ["M9", 33.64, 75.0], ["M9", 33.64, 78.0], ["M9", 33.64, 81.0],
  ["M9", 33.64, 119.0], ["M9", 33.64, 122.0], ["M9", 33.64, 125.0], ["M9", 33.64, 128.0], ["M9", 33.64, 131.0],
  ["M9", 33.64, 169.0], ["M9", 33.64, 172.0], ["M9", 33.64, 175.0], ["M9", 33.64, 178.0], ["M9", 33.64, 181.0],
  ["M9", 33.64, 219.0], ["M9", 33.64, 222.0], ["M9", 33.64, 225.0], ["M9", 33.64, 228.0], ["M9", 33.64, 231.0],
  ["M9", 33.64, 269.0], ["M9", 33.64, 272.0], ["M9", 33.64, 275.0], ["M9", 33.64, 278.0], ["M9", 33.64, 281.0],
  ["M9", 33.64, 319.0], ["M9", 33.64, 322.0], ["M9", 33.64, 325.0], ["M9", 33.64, 328.0], ["M9", 33.64, 331.0],
  ["M9", 33.64, 369.0], ["M9", 33.64, 372.0], ["M9", 33.64, 375.0], ["M9", 33.64, 378.0], ["M9", 33.64, 381.0],
  ["M9", 83.64, 19.0], ["M9", 83.64, 22.0], ["M9", 83.64, 25.0], ["M9", 83.64, 28.0], ["M9", 83.64, 31.0],
  ["M9", 83.64, 69.0], ["M9", 83.64, 72.0], ["M9", 83.64, 75.0], ["M9", 83.64, 78.0], ["M9", 83.64, 81.0],
  ["M9", 83.64, 119.0], ["M9", 83.64, 122.0], ["M9", 83.64, 125.0], ["M9", 83.64, 128.0], ["M9", 83.64, 131.0],
  ["M9", 83.64, 169.0], ["M9", 83.64, 172.0], ["M9", 83.64, 175.0], ["M9", 83.64, 178.0], ["M9", 83.64, 181.0],
  ["M9", 83.64, 219.0], ["M9", 83.64, 222.0], ["M9", 83.64, 225.0], ["M9", 83.64, 228.0], ["M9", 83.64, 231.0],
  ["M9", 83.64, 269.0], ["M9", 83.64, 272.0], ["M9", 83.64, 275.0], ["M9", 83.64, 278.0], ["M9", 83.64, 281.0],
  ["M9", 83.64, 319.0], ["M9", 83.64, 322.0], ["M9", 83.64, 325.0], ["M9", 83.64, 328.0], ["M9", 83.64, 331.0],
  ["M9", 83.64, 369.0], ["M9", 83.64, 372.0], ["M9", 83.64, 375.0], ["M9", 83.64, 378.0], ["M9", 83.64, 381.0],
  ["M9", 133.64, 19.0], ["M9", 133.64, 22.0], ["M9", 133.64, 25.0], ["M9", 133.64, 28.0], ["M9", 133.64, 31.0],
  ["M9", 133.64, 69.0], ["M9", 133.64, 72.0], ["M9", 133.64, 75.0], ["M9", 133.64, 78.0], ["M9", 133.64, 81.0],
  ["M9", 133.64, 119.0], ["M9", 133.64, 122.0], ["M9", 133.64, 125.0], ["M9", 133.64, 128.0], ["M9", 133.64, 131.0],
  ["M9", 133.64, 169.0], ["M9", 133.64, 172.0], ["M9", 133.64, 175.0], ["M9", 133.64, 178.0], ["M9", 133.64, 181.0],
  ["M9", 133.64, 219.0], ["M9", 133.64, 222.0], ["M9", 133.64, 225.0], ["M9", 133.64, 228.0], ["M9", 133.64, 231.0],
  ["M9", 133.64, 269.0], ["M9", 133.64, 272.0], ["M9", 133.64, 275.0], ["M9", 133.64, 278.0], ["M9", 133.64, 281.0],
  ["M9", 133.64, 319.0], ["M9", 133.64, 322.0], ["M9", 133.64, 325.0], ["M9", 133.64, 328.0], ["M9", 133.64, 331.0],
  ["M9", 133.64, 369.0], ["M9", 133.64, 372.0], ["M9", 133.64, 375.0], ["M9", 133.64, 378.0], ["M9", 133.64, 381.0],
  ["M9", 183.64, 19.0], ["M9", 183.64, 22.0], ["M9", 183.64, 25.0], ["M9", 183.64, 28.0], ["M9", 183.64, 31.0],
  ["M9", 183.64, 69.0], ["M9", 183.64, 72.0], ["M9", 183.64, 75.0], ["M9", 183.64, 78.0], ["M9", 183.64, 81.0],
  ["M9", 183.64, 119.0], ["M9", 183.64, 122.0], ["M9", 183.64, 125.0], ["M9", 183.64, 128.0], ["M9", 183.64, 131.0],
  ["M9", 183.64, 169.0], ["M9", 183.64, 172.0], ["M9", 183.64, 175.0], ["M9", 183.64, 178.0], ["M9", 183.64, 181.0],
  ["M9", 183.64, 219.0], ["M9", 183.64, 222.0], ["M9", 183.64, 225.0], ["M9", 183.64, 228.0], ["M9", 183.64, 231.0],
  ["M9", 183.64, 269.0], ["M9", 183.64, 272.0], ["M9", 183.64, 275.0], ["M9", 183.64, 278.0], ["M9", 183.64, 281.0],
  ["M9", 183.64, 319.0], ["M9", 183.64, 322.0], ["M9", 183.64, 325.0], ["M9", 183.64, 328.0], ["M9", 183.64, 331.0],
  ["M9", 183.64, 369.0], ["M9", 183.64, 372.0], ["M9", 183.64, 375.0], ["M9", 183.64, 378.0], ["M9", 183.64, 381.0],
  ["M9", 233.64, 19.0], ["M9", 233.64, 22.0], ["M9", 233.64, 25.0], ["M9", 233.64, 28.0], ["M9", 233.64, 31.0],
  ["M9", 233.64, 69.0], ["M9", 233.64, 72.0], ["M9", 233.64, 75.0], ["M9", 233.64, 78.0], ["M9", 233.64, 81.0],
  ["M9", 233.64, 119.0], ["M9", 233.64, 122.0], ["M9", 233.64, 125.0], ["M9", 233.64, 128.0], ["M9", 233.64, 131.0],
  ["M9", 233.64, 169.0], ["M9", 233.64, 172.0], ["M9", 233.64, 175.0], ["M9", 233.64, 178.0], ["M9", 233.64, 181.0],
  ["M9", 233.64, 219.0], ["M9", 233.64, 222.0], ["M9", 233.64, 225.0], ["M9", 233.64, 228.0], ["M9", 233.64, 231.0],
  ["M9", 233.64, 269.0], ["M9", 233.64, 272.0], ["M9", 233.64, 275.0], ["M9", 233.64, 278.0], ["M9", 233.64, 281.0],
  ["M9", 233.64, 319.0], ["M9", 233.64, 322.0], ["M9", 233.64, 325.0], ["M9", 233.64, 328.0], ["M9", 233.64, 331.0],
  ["M9", 233.64, 369.0], ["M9", 233.64, 372.0], ["M9", 233.64, 375.0], ["M9", 233.64, 378.0], ["M9", 233.64, 381.0],
  ["M9", 283.64, 19.0], ["M9", 283.64, 22.0], ["M9", 283.64, 25.0], ["M9", 283.64, 28.0], ["M9", 283.64, 31.0],
  ["M9", 283.64, 69.0], ["M9", 283.64, 72.0], ["M9", 283.64, 75.0], ["M9", 283.64, 78.0], ["M9", 283.64, 81.0],
  ["M9", 283.64, 119.0], ["M9", 283.64, 122.0], ["M9", 283.64, 125.0], ["M9", 283.64, 128.0], ["M9", 283.64, 131.0],
  ["M9", 283.64, 169.0], ["M9", 283.64, 172.0], ["M9", 283.64, 175.0], ["M9", 283.64, 178.0], ["M9", 283.64, 181.0],
  ["M9", 283.64, 219.0], ["M9", 283.64, 222.0], ["M9", 283.64, 225.0], ["M9", 283.64, 228.0], ["M9", 283.64, 231.0],
  ["M9", 283.64, 269.0], ["M9", 283.64, 272.0], ["M9", 283.64, 275.0], ["M9", 283.64, 278.0], ["M9", 283.64, 281.0],
  ["M9", 283.64, 319.0], ["M9", 283.64, 322.0], ["M9", 283.64, 325.0], ["M9", 283.64, 328.0], ["M9", 283.64, 331.0],
  ["M9", 283.64, 369.0], ["M9", 283.64, 372.0], ["M9", 283.64, 375.0], ["M9", 283.64, 378.0], ["M9", 283.64, 381.0],
]
sources.VSS = [
  ["M9", 55.44, 44.0], ["M9", 55.44, 47.0], ["M9", 55.44, 50.0], ["M9", 55.44, 53.0], ["M9", 55.44, 56.0],
  ["M9", 55.44, 94.0], ["M9", 55.44, 97.0], ["M9", 55.44, 100.0], ["M9", 55.44, 103.0], ["M9", 55.44, 106.0],
  ["M9", 55.44, 144.0], ["M9", 55.44, 147.0], ["M9", 55.44, 150.0], ["M9", 55.44, 153.0], ["M9", 55.44, 156.0],
  ["M9", 55.44, 194.0], ["M9", 55.44, 197.0], ["M9", 55.44, 200.0], ["M9", 55.44, 203.0], ["M9", 55.44, 206.0],
  ["M9", 55.44, 244.0], ["M9", 55.44, 247.0], ["M9", 55.44, 250.0], ["M9", 55.44, 253.0], ["M9", 55.44, 256.0],
  ["M9", 55.44, 294.0], ["M9", 55.44, 297.0], ["M9", 55.44, 300.0], ["M9", 55.44, 303.0], ["M9", 55.44, 306.0],
  ["M9", 55.44, 344.0], ["M9", 55.44, 347.0], ["M9", 55.44, 350.0], ["M9", 55.44, 353.0], ["M9", 55.44, 356.0],
  ["M9", 55.44, 394.0], ["M9", 55.44, 397.0], ["M9", 55.44, 400.0], ["M9", 55.44, 403.0], ["M9", 55.44, 406.0],
  ["M9", 105.44, 44.0], ["M9", 105.44, 47.0], ["M9", 105.44, 50.0], ["M9", 105.44, 53.0], ["M9", 105.44, 56.0],
  ["M9", 105.44, 94.0], ["M9", 105.44, 97.0], ["M9", 105.44, 100.0], ["M9", 105.44, 103.0], ["M9", 105.44, 106.0],
  ["M9", 105.44, 144.0], ["M9", 105.44, 147.0], ["M9", 105.44, 150.0], ["M9", 105.44, 153.0], ["M9", 105.44, 156.0],
  ["M9", 105.44, 194.0], ["M9", 105.44, 197.0], ["M9", 105.44, 200.0], ["M9", 105.44, 203.0], ["M9", 105.44, 206.0],
  ["M9", 105.44, 244.0], ["M9", 105.44, 247.0], ["M9", 105.44, 250.0], ["M9", 105.44, 253.0], ["M9", 105.44, 256.0],
  ["M9", 105.44, 294.0], ["M9", 105.44, 297.0], ["M9", 105.44, 300.0], ["M9", 105.44, 303.0], ["M9", 105.44, 306.0],
  ["M9", 105.44, 344.0], ["M9", 105.44, 347.0], ["M9", 105.44, 350.0], ["M9", 105.44, 353.0], ["M9", 105.44, 356.0],
  ["M9", 105.44, 394.0], ["M9", 105.44, 397.0], ["M9", 105.44, 400.0], ["M9", 105.44, 403.0], ["M9", 105.44, 406.0],
  ["M9", 155.44, 44.0], ["M9", 155.44, 47.0], ["M9", 155.44, 50.0], ["M9", 155.44, 53.0], ["M9", 155.44, 56.0],
  ["M9", 155.44, 94.0], ["M9", 155.44, 97.0], ["M9", 155.44, 100.0], ["M9", 155.44, 103.0], ["M9", 155.44, 106.0],
  ["M9", 155.44, 144.0], ["M9", 155.44, 147.0], ["M9", 155.44, 150.0], ["M9", 155.44, 153.0], ["M9", 155.44, 156.0],
  ["M9", 155.44, 194.0], ["M9", 155.44, 197.0], ["M9", 155.44, 200.0], ["M9", 155.44, 203.0], ["M9", 155.44, 206.0],
  ["M9", 155.44, 244.0], ["M9", 155.44, 247.0], ["M9", 155.44, 250.0], ["M9", 155.44, 253.0], ["M9", 155.44, 256.0],
  ["M9", 155.44, 294.0], ["M9", 155.44, 297.0], ["M9", 155.44, 300.0], ["M9", 155.44, 303.0], ["M9", 155.44, 306.0],
  ["M9", 155.44, 344.0], ["M9", 155.44, 347.0], ["M9", 155.44, 350.0], ["M9", 155.44, 353.0], ["M9", 155.44, 356.0],
  ["M9", 155.44, 394.0], ["M9", 155.44, 397.0], ["M9", 155.44, 400.0], ["M9", 155.44, 403.0], ["M9", 155.44, 406.0],
  ["M9", 205.44, 44.0], ["M9", 205.44, 47.0], ["M9", 205.44, 50.0], ["M9", 205.44, 53.0], ["M9", 205.44, 56.0],
  ["M9", 205.44, 94.0], ["M9", 205.44, 97.0], ["M9", 205.44, 100.0], ["M9", 205.44, 103.0], ["M9", 205.44, 106.0],
  ["M9", 205.44, 144.0], ["M9", 205.44, 147.0], ["M9", 205.44, 150.0], ["M9", 205.44, 153.0], ["M9", 205.44, 156.0],
  ["M9", 205.44, 194.0], ["M9", 205.44, 197.0], ["M9", 205.44, 200.0], ["M9", 205.44, 203.0], ["M9", 205.44, 206.0],
  ["M9", 205.44, 244.0], ["M9", 205.44, 247.0], ["M9", 205.44, 250.0], ["M9", 205.44, 253.0], ["M9", 205.44, 256.0],
  ["M9", 205.44, 294.0], ["M9", 205.44, 297.0], ["M9", 205.44, 300.0], ["M9", 205.44, 303.0], ["M9", 205.44, 306.0],
  ["M9", 205.44, 344.0], ["M9", 205.44, 347.0], ["M9", 205.44, 350.0], ["M9", 205.44, 353.0], ["M9", 205.44, 356.0],
  ["M9", 205.44, 394.0], ["M9", 205.44, 397.0], ["M9", 205.44, 400.0], ["M9", 205.44, 403.0], ["M9", 205.44, 406.0],
  ["M9", 255.44, 44.0], ["M9", 255.44, 47.0], ["M9", 255.44, 50.0], ["M9", 255.44, 53.0], ["M9", 255.44, 56.0],
  ["M9", 255.44, 94.0], ["M9", 255.44, 97.0], ["M9", 255.44, 100.0], ["M9", 255.44, 103.0], ["M9", 255.44, 106.0],
  ["M9", 255.44, 144.0], ["M9", 255.44, 147.0], ["M9", 255.44, 150.0], ["M9", 255.44, 153.0], ["M9", 255.44, 156.0],
  ["M9", 255.44, 194.0], ["M9", 255.44, 197.0], ["M9", 255.44, 200.0], ["M9", 255.44, 203.0], ["M9", 255.44, 206.0],
  ["M9", 255.44, 244.0], ["M9", 255.44, 247.0], ["M9", 255.44, 250.0], ["M9", 255.44, 253.0], ["M9", 255.44, 256.0],
  ["M9", 255.44, 294.0], ["M9", 255.44, 297.0], ["M9", 255.44, 300.0], ["M9", 255.44, 303.0], ["M9", 255.44, 306.0],
  ["M9", 255.44, 344.0], ["M9", 255.44, 347.0], ["M9", 255.44, 350.0], ["M9", 255.44, 353.0], ["M9", 255.44, 356.0],
  ["M9", 255.44, 394.0], ["M9", 255.44, 397.0], ["M9", 255.44, 400.0], ["M9", 255.44, 403.0], ["M9", 255.44, 406.0],
  ["M9", 305.44, 44.0], ["M9", 305.44, 47.0], ["M9", 305.44, 50.0], ["M9", 305.44, 53.0], ["M9", 305.44, 56.0],
  ["M9", 305.44, 94.0], ["M9", 305.44, 97.0], ["M9", 305.44, 100.0], ["M9", 305.44, 103.0], ["M9", 305.44, 106.0],
  ["M9", 305.44, 144.0], ["M9", 305.44, 147.0], ["M9", 305.44, 150.0], ["M9", 305.44, 153.0], ["M9", 305.44, 156.0],
  ["M9", 305.44, 194.0], ["M9", 305.44, 197.0], ["M9", 305.44, 200.0], ["M9", 305.44, 203.0], ["M9", 305.44, 206.0],
  ["M9", 305.44, 244.0], ["M9", 305.44, 247.0], ["M9", 305.44, 250.0], ["M9", 305.44, 253.0], ["M9", 305.44, 256.0],
  ["M9", 305.44, 294.0], ["M9", 305.44, 297.0], ["M9", 305.44, 300.0], ["M9", 305.44, 303.0], ["M9", 305.44, 306.0],
  ["M9", 305.44, 344.0], ["M9", 305.44, 347.0], ["M9", 305.44, 350.0], ["M9", 305.44, 353.0], ["M9", 305.44, 356.0],
  ["M9", 305.44, 394.0], ["M9", 305.44, 397.0], ["M9", 305.44, 400.0], ["M9", 305.44, 403.0], ["M9", 305.44, 406.0],
]
