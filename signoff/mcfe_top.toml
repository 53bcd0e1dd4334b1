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
  ["M9", 33.74, 19.0], ["M9", 33.74, 22.0], ["M9", 33.74, 25.0], ["M9", 33.74, 28.0], ["M9", 33.74, 31.0],
  ["M9", 33.74, 69.0], ["M9", 33.74, 72.0], ["M9", 33.74, 75.0], ["M9", 33.74, 78.0], ["M9", 33.74, 81.0],
  ["M9", 33.74, 119.0], ["M9", 33.74, 122.0], ["M9", 33.74, 125.0], ["M9", 33.74, 128.0], ["M9", 33.74, 131.0],
  ["M9", 33.74, 169.0], ["M9", 33.74, 172.0], ["M9", 33.74, 175.0], ["M9", 33.74, 178.0], ["M9", 33.74, 181.0],
  ["M9", 33.74, 219.0], ["M9", 33.74, 222.0], ["M9", 33.74, 225.0], ["M9", 33.74, 228.0], ["M9", 33.74, 231.0],
  ["M9", 33.74, 269.0], ["M9", 33.74, 272.0], ["M9", 33.74, 275.0], ["M9", 33.74, 278.0], ["M9", 33.74, 281.0],
  ["M9", 33.74, 319.0], ["M9", 33.74, 322.0], ["M9", 33.74, 325.0], ["M9", 33.74, 328.0], ["M9", 33.74, 331.0],
  ["M9", 33.74, 369.0], ["M9", 33.74, 372.0], ["M9", 33.74, 375.0], ["M9", 33.74, 378.0], ["M9", 33.74, 381.0],
  ["M9", 33.74, 419.0], ["M9", 33.74, 422.0], ["M9", 33.74, 425.0], ["M9", 33.74, 428.0], ["M9", 33.74, 431.0],
  ["M9", 83.74, 19.0], ["M9", 83.74, 22.0], ["M9", 83.74, 25.0], ["M9", 83.74, 28.0], ["M9", 83.74, 31.0],
  ["M9", 83.74, 69.0], ["M9", 83.74, 72.0], ["M9", 83.74, 75.0], ["M9", 83.74, 78.0], ["M9", 83.74, 81.0],
  ["M9", 83.74, 119.0], ["M9", 83.74, 122.0], ["M9", 83.74, 125.0], ["M9", 83.74, 128.0], ["M9", 83.74, 131.0],
  ["M9", 83.74, 169.0], ["M9", 83.74, 172.0], ["M9", 83.74, 175.0], ["M9", 83.74, 178.0], ["M9", 83.74, 181.0],
  ["M9", 83.74, 219.0], ["M9", 83.74, 222.0], ["M9", 83.74, 225.0], ["M9", 83.74, 228.0], ["M9", 83.74, 231.0],
  ["M9", 83.74, 269.0], ["M9", 83.74, 272.0], ["M9", 83.74, 275.0], ["M9", 83.74, 278.0], ["M9", 83.74, 281.0],
  ["M9", 83.74, 319.0], ["M9", 83.74, 322.0], ["M9", 83.74, 325.0], ["M9", 83.74, 328.0], ["M9", 83.74, 331.0],
  ["M9", 83.74, 369.0], ["M9", 83.74, 372.0], ["M9", 83.74, 375.0], ["M9", 83.74, 378.0], ["M9", 83.74, 381.0],
  ["M9", 83.74, 419.0], ["M9", 83.74, 422.0], ["M9", 83.74, 425.0], ["M9", 83.74, 428.0], ["M9", 83.74, 431.0],
  ["M9", 133.74, 19.0], ["M9", 133.74, 22.0], ["M9", 133.74, 25.0], ["M9", 133.74, 28.0], ["M9", 133.74, 31.0],
  ["M9", 133.74, 69.0], ["M9", 133.74, 72.0], ["M9", 133.74, 75.0], ["M9", 133.74, 78.0], ["M9", 133.74, 81.0],
  ["M9", 133.74, 119.0], ["M9", 133.74, 122.0], ["M9", 133.74, 125.0], ["M9", 133.74, 128.0], ["M9", 133.74, 131.0],
  ["M9", 133.74, 169.0], ["M9", 133.74, 172.0], ["M9", 133.74, 175.0], ["M9", 133.74, 178.0], ["M9", 133.74, 181.0],
  ["M9", 133.74, 219.0], ["M9", 133.74, 222.0], ["M9", 133.74, 225.0], ["M9", 133.74, 228.0], ["M9", 133.74, 231.0],
  ["M9", 133.74, 269.0], ["M9", 133.74, 272.0], ["M9", 133.74, 275.0], ["M9", 133.74, 278.0], ["M9", 133.74, 281.0],
  ["M9", 133.74, 319.0], ["M9", 133.74, 322.0], ["M9", 133.74, 325.0], ["M9", 133.74, 328.0], ["M9", 133.74, 331.0],
  ["M9", 133.74, 369.0], ["M9", 133.74, 372.0], ["M9", 133.74, 375.0], ["M9", 133.74, 378.0], ["M9", 133.74, 381.0],
  ["M9", 133.74, 419.0], ["M9", 133.74, 422.0], ["M9", 133.74, 425.0], ["M9", 133.74, 428.0], ["M9", 133.74, 431.0],
  ["M9", 183.74, 19.0], ["M9", 183.74, 22.0], ["M9", 183.74, 25.0], ["M9", 183.74, 28.0], ["M9", 183.74, 31.0],
  ["M9", 183.74, 69.0], ["M9", 183.74, 72.0], ["M9", 183.74, 75.0], ["M9", 183.74, 78.0], ["M9", 183.74, 81.0],
  ["M9", 183.74, 119.0], ["M9", 183.74, 122.0], ["M9", 183.74, 125.0], ["M9", 183.74, 128.0], ["M9", 183.74, 131.0],
  ["M9", 183.74, 169.0], ["M9", 183.74, 172.0], ["M9", 183.74, 175.0], ["M9", 183.74, 178.0], ["M9", 183.74, 181.0],
  ["M9", 183.74, 219.0], ["M9", 183.74, 222.0], ["M9", 183.74, 225.0], ["M9", 183.74, 228.0], ["M9", 183.74, 231.0],
  ["M9", 183.74, 269.0], ["M9", 183.74, 272.0], ["M9", 183.74, 275.0], ["M9", 183.74, 278.0], ["M9", 183.74, 281.0],
  ["M9", 183.74, 319.0], ["M9", 183.74, 322.0], ["M9", 183.74, 325.0], ["M9", 183.74, 328.0], ["M9", 183.74, 331.0],
  ["M9", 183.74, 369.0], ["M9", 183.74, 372.0], ["M9", 183.74, 375.0], ["M9", 183.74, 378.0], ["M9", 183.74, 381.0],
  ["M9", 183.74, 419.0], ["M9", 183.74, 422.0], ["M9", 183.74, 425.0], ["M9", 183.74, 428.0], ["M9", 183.74, 431.0],
  ["M9", 233.74, 19.0], ["M9", 233.74, 22.0], ["M9", 233.74, 25.0], ["M9", 233.74, 28.0], ["M9", 233.74, 31.0],
  ["M9", 233.74, 69.0], ["M9", 233.74, 72.0], ["M9", 233.74, 75.0], ["M9", 233.74, 78.0], ["M9", 233.74, 81.0],
  ["M9", 233.74, 119.0], ["M9", 233.74, 122.0], ["M9", 233.74, 125.0], ["M9", 233.74, 128.0], ["M9", 233.74, 131.0],
  ["M9", 233.74, 169.0], ["M9", 233.74, 172.0], ["M9", 233.74, 175.0], ["M9", 233.74, 178.0], ["M9", 233.74, 181.0],
  ["M9", 233.74, 219.0], ["M9", 233.74, 222.0], ["M9", 233.74, 225.0], ["M9", 233.74, 228.0], ["M9", 233.74, 231.0],
  ["M9", 233.74, 269.0], ["M9", 233.74, 272.0], ["M9", 233.74, 275.0], ["M9", 233.74, 278.0], ["M9", 233.74, 281.0],
  ["M9", 233.74, 319.0], ["M9", 233.74, 322.0], ["M9", 233.74, 325.0], ["M9", 233.74, 328.0], ["M9", 233.74, 331.0],
  ["M9", 233.74, 369.0], ["M9", 233.74, 372.0], ["M9", 233.74, 375.0], ["M9", 233.74, 378.0], ["M9", 233.74, 381.0],
  ["M9", 233.74, 419.0], ["M9", 233.74, 422.0], ["M9", 233.74, 425.0], ["M9", 233.74, 428.0], ["M9", 233.74, 431.0],
  ["M9", 283.74, 19.0], ["M9", 283.74, 22.0], ["M9", 283.74, 25.0], ["M9", 283.74, 28.0], ["M9", 283.74, 31.0],
  ["M9", 283.74, 69.0], ["M9", 283.74, 72.0], ["M9", 283.74, 75.0], ["M9", 283.74, 78.0], ["M9", 283.74, 81.0],
  ["M9", 283.74, 119.0], ["M9", 283.74, 122.0], ["M9", 283.74, 125.0], ["M9", 283.74, 128.0], ["M9", 283.74, 131.0],
  ["M9", 283.74, 169.0], ["M9", 283.74, 172.0], ["M9", 283.74, 175.0], ["M9", 283.74, 178.0], ["M9", 283.74, 181.0],
  ["M9", 283.74, 219.0], ["M9", 283.74, 222.0], ["M9", 283.74, 225.0], ["M9", 283.74, 228.0], ["M9", 283.74, 231.0],
  ["M9", 283.74, 269.0], ["M9", 283.74, 272.0], ["M9", 283.74, 275.0], ["M9", 283.74, 278.0], ["M9", 283.74, 281.0],
  ["M9", 283.74, 319.0], ["M9", 283.74, 322.0], ["M9", 283.74, 325.0], ["M9", 283.74, 328.0], ["M9", 283.74, 331.0],
  ["M9", 283.74, 369.0], ["M9", 283.74, 372.0], ["M9", 283.74, 375.0], ["M9", 283.74, 378.0], ["M9", 283.74, 381.0],
  ["M9", 283.74, 419.0], ["M9", 283.74, 422.0], ["M9", 283.74, 425.0], ["M9", 283.74, 428.0], ["M9", 283.74, 431.0],
]
sources.VSS = [
  ["M9", 55.54, 44.0], ["M9", 55.54, 47.0], ["M9", 55.54, 50.0], ["M9", 55.54, 53.0], ["M9", 55.54, 56.0],
  ["M9", 55.54, 94.0], ["M9", 55.54, 97.0], ["M9", 55.54, 100.0], ["M9", 55.54, 103.0], ["M9", 55.54, 106.0],
  ["M9", 55.54, 144.0], ["M9", 55.54, 147.0], ["M9", 55.54, 150.0], ["M9", 55.54, 153.0], ["M9", 55.54, 156.0],
  ["M9", 55.54, 194.0], ["M9", 55.54, 197.0], ["M9", 55.54, 200.0], ["M9", 55.54, 203.0], ["M9", 55.54, 206.0],
  ["M9", 55.54, 244.0], ["M9", 55.54, 247.0], ["M9", 55.54, 250.0], ["M9", 55.54, 253.0], ["M9", 55.54, 256.0],
  ["M9", 55.54, 294.0], ["M9", 55.54, 297.0], ["M9", 55.54, 300.0], ["M9", 55.54, 303.0], ["M9", 55.54, 306.0],
  ["M9", 55.54, 344.0], ["M9", 55.54, 347.0], ["M9", 55.54, 350.0], ["M9", 55.54, 353.0], ["M9", 55.54, 356.0],
  ["M9", 55.54, 394.0], ["M9", 55.54, 397.0], ["M9", 55.54, 400.0], ["M9", 55.54, 403.0], ["M9", 55.54, 406.0],
  ["M9", 105.54, 44.0], ["M9", 105.54, 47.0], ["M9", 105.54, 50.0], ["M9", 105.54, 53.0], ["M9", 105.54, 56.0],
  ["M9", 105.54, 94.0], ["M9", 105.54, 97.0], ["M9", 105.54, 100.0], ["M9", 105.54, 103.0], ["M9", 105.54, 106.0],
  ["M9", 105.54, 144.0], ["M9", 105.54, 147.0], ["M9", 105.54, 150.0], ["M9", 105.54, 153.0], ["M9", 105.54, 156.0],
  ["M9", 105.54, 194.0], ["M9", 105.54, 197.0], ["M9", 105.54, 200.0], ["M9", 105.54, 203.0], ["M9", 105.54, 206.0],
  ["M9", 105.54, 244.0], ["M9", 105.54, 247.0], ["M9", 105.54, 250.0], ["M9", 105.54, 253.0], ["M9", 105.54, 256.0],
  ["M9", 105.54, 294.0], ["M9", 105.54, 297.0], ["M9", 105.54, 300.0], ["M9", 105.54, 303.0], ["M9", 105.54, 306.0],
  ["M9", 105.54, 344.0], ["M9", 105.54, 347.0], ["M9", 105.54, 350.0], ["M9", 105.54, 353.0], ["M9", 105.54, 356.0],
  ["M9", 105.54, 394.0], ["M9", 105.54, 397.0], ["M9", 105.54, 400.0], ["M9", 105.54, 403.0], ["M9", 105.54, 406.0],
  ["M9", 155.54, 44.0], ["M9", 155.54, 47.0], ["M9", 155.54, 50.0], ["M9", 155.54, 53.0], ["M9", 155.54, 56.0],
  ["M9", 155.54, 94.0], ["M9", 155.54, 97.0], ["M9", 155.54, 100.0], ["M9", 155.54, 103.0], ["M9", 155.54, 106.0],
  ["M9", 155.54, 144.0], ["M9", 155.54, 147.0], ["M9", 155.54, 150.0], ["M9", 155.54, 153.0], ["M9", 155.54, 156.0],
  ["M9", 155.54, 194.0], ["M9", 155.54, 197.0], ["M9", 155.54, 200.0], ["M9", 155.54, 203.0], ["M9", 155.54, 206.0],
  ["M9", 155.54, 244.0], ["M9", 155.54, 247.0], ["M9", 155.54, 250.0], ["M9", 155.54, 253.0], ["M9", 155.54, 256.0],
  ["M9", 155.54, 294.0], ["M9", 155.54, 297.0], ["M9", 155.54, 300.0], ["M9", 155.54, 303.0], ["M9", 155.54, 306.0],
  ["M9", 155.54, 344.0], ["M9", 155.54, 347.0], ["M9", 155.54, 350.0], ["M9", 155.54, 353.0], ["M9", 155.54, 356.0],
  ["M9", 155.54, 394.0], ["M9", 155.54, 397.0], ["M9", 155.54, 400.0], ["M9", 155.54, 403.0], ["M9", 155.54, 406.0],
  ["M9", 205.54, 44.0], ["M9", 205.54, 47.0], ["M9", 205.54, 50.0], ["M9", 205.54, 53.0], ["M9", 205.54, 56.0],
  ["M9", 205.54, 94.0], ["M9", 205.54, 97.0], ["M9", 205.54, 100.0], ["M9", 205.54, 103.0], ["M9", 205.54, 106.0],
  ["M9", 205.54, 144.0], ["M9", 205.54, 147.0], ["M9", 205.54, 150.0], ["M9", 205.54, 153.0], ["M9", 205.54, 156.0],
  ["M9", 205.54, 194.0], ["M9", 205.54, 197.0], ["M9", 205.54, 200.0], ["M9", 205.54, 203.0], ["M9", 205.54, 206.0],
  ["M9", 205.54, 244.0], ["M9", 205.54, 247.0], ["M9", 205.54, 250.0], ["M9", 205.54, 253.0], ["M9", 205.54, 256.0],
  ["M9", 205.54, 294.0], ["M9", 205.54, 297.0], ["M9", 205.54, 300.0], ["M9", 205.54, 303.0], ["M9", 205.54, 306.0],
  ["M9", 205.54, 344.0], ["M9", 205.54, 347.0], ["M9", 205.54, 350.0], ["M9", 205.54, 353.0], ["M9", 205.54, 356.0],
  ["M9", 205.54, 394.0], ["M9", 205.54, 397.0], ["M9", 205.54, 400.0], ["M9", 205.54, 403.0], ["M9", 205.54, 406.0],
  ["M9", 255.54, 44.0], ["M9", 255.54, 47.0], ["M9", 255.54, 50.0], ["M9", 255.54, 53.0], ["M9", 255.54, 56.0],
  ["M9", 255.54, 94.0], ["M9", 255.54, 97.0], ["M9", 255.54, 100.0], ["M9", 255.54, 103.0], ["M9", 255.54, 106.0],
  ["M9", 255.54, 144.0], ["M9", 255.54, 147.0], ["M9", 255.54, 150.0], ["M9", 255.54, 153.0], ["M9", 255.54, 156.0],
  ["M9", 255.54, 194.0], ["M9", 255.54, 197.0], ["M9", 255.54, 200.0], ["M9", 255.54, 203.0], ["M9", 255.54, 206.0],
  ["M9", 255.54, 244.0], ["M9", 255.54, 247.0], ["M9", 255.54, 250.0], ["M9", 255.54, 253.0], ["M9", 255.54, 256.0],
  ["M9", 255.54, 294.0], ["M9", 255.54, 297.0], ["M9", 255.54, 300.0], ["M9", 255.54, 303.0], ["M9", 255.54, 306.0],
  ["M9", 255.54, 344.0], ["M9", 255.54, 347.0], ["M9", 255.54, 350.0], ["M9", 255.54, 353.0], ["M9", 255.54, 356.0],
  ["M9", 255.54, 394.0], ["M9", 255.54, 397.0], ["M9", 255.54, 400.0], ["M9", 255.54, 403.0], ["M9", 255.54, 406.0],
  ["M9", 305.54, 44.0], ["M9", 305.54, 47.0], ["M9", 305.54, 50.0], ["M9", 305.54, 53.0], ["M9", 305.54, 56.0],
  ["M9", 305.54, 94.0], ["M9", 305.54, 97.0], ["M9", 305.54, 100.0], ["M9", 305.54, 103.0], ["M9", 305.54, 106.0],
  ["M9", 305.54, 144.0], ["M9", 305.54, 147.0], ["M9", 305.54, 150.0], ["M9", 305.54, 153.0], ["M9", 305.54, 156.0],
  ["M9", 305.54, 194.0], ["M9", 305.54, 197.0], ["M9", 305.54, 200.0], ["M9", 305.54, 203.0], ["M9", 305.54, 206.0],
  ["M9", 305.54, 244.0], ["M9", 305.54, 247.0], ["M9", 305.54, 250.0], ["M9", 305.54, 253.0], ["M9", 305.54, 256.0],
  ["M9", 305.54, 294.0], ["M9", 305.54, 297.0], ["M9", 305.54, 300.0], ["M9", 305.54, 303.0], ["M9", 305.54, 306.0],
  ["M9", 305.54, 344.0], ["M9", 305.54, 347.0], ["M9", 305.54, 350.0], ["M9", 305.54, 353.0], ["M9", 305.54, 356.0],
  ["M9", 305.54, 394.0], ["M9", 305.54, 397.0], ["M9", 305.54, 400.0], ["M9", 305.54, 403.0], ["M9", 305.54, 406.0],
]
