include = "signoff/perentie_tbr.limits.toml"
name = "perentie_tbr-$revision"
design = "designs/perentie_tbr-$revision.json"

[vars]
revision = "base"

[files]
synth = "build/perentie_tbr-$revision/1_synth.v"
odb = "build/perentie_tbr-$revision/final.odb"
gds = "build/perentie_tbr-$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/perentie_tbr_func.sdc", "constraints/perentie_tbr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/perentie_tbr_shift.sdc", "constraints/perentie_tbr.sdc"]

# hardened partitions, from their own builds
[[macro]]
name = "pool_slice"
lef = "build/pool_slice-$revision/abstract/pool_slice.lef"
gds = "build/pool_slice-$revision/final.gds"
lib = { slow = "build/pool_slice-$revision/abstract/pool_slice_ss.lib", typical = "build/pool_slice-$revision/abstract/pool_slice_tt.lib", fast = "build/pool_slice-$revision/abstract/pool_slice_ff.lib" }

[[macro]]
name = "resolve_engine"
lef = "build/resolve_engine-$revision/abstract/resolve_engine.lef"
gds = "build/resolve_engine-$revision/final.gds"
lib = { slow = "build/resolve_engine-$revision/abstract/resolve_engine_ss.lib", typical = "build/resolve_engine-$revision/abstract/resolve_engine_tt.lib", fast = "build/resolve_engine-$revision/abstract/resolve_engine_ff.lib" }

# memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Asynchronous reset pins, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives the resets only between shifts"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["ring_request", "ring_saw_down"]
reason = "Ring node request and its record of the core reset, each through a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge", "core_up"]
reason = "Core acknowledge and core-out-of-reset flag, each through a two-stage synchronizer into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["ring_address", "ring_write", "ring_write_data"]
reason = "Held steady by the ring node from before its request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["core_read_data"]
reason = "Held steady by the core with its acknowledge until the request falls"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan and are stitched into chains after global placement. The RTL ties the top's scan_out bits low."

# Bump sites, one per rail every 50 um (VDD from 25 um, VSS from 50 um, in x and y). Each site feeds the
# M9 straps of its rail under a 16 um pad. The integration notes give this pitch as an assumption for
# the SoC.
[power]
sources.VDD = [["M9", 19.68, 25.0], ["M9", 30.48, 25.0], ["M9", 73.68, 25.0], ["M9", 127.68, 25.0], ["M9", 170.88, 25.0], ["M9", 181.68, 25.0], ["M9", 19.68, 75.0], ["M9", 30.48, 75.0], ["M9", 73.68, 75.0], ["M9", 127.68, 75.0], ["M9", 170.88, 75.0], ["M9", 181.68, 75.0], ["M9", 19.68, 125.0], ["M9", 30.48, 125.0], ["M9", 73.68, 125.0], ["M9", 127.68, 125.0], ["M9", 170.88, 125.0], ["M9", 181.68, 125.0], ["M9", 19.68, 175.0], ["M9", 30.48, 175.0], ["M9", 73.68, 175.0], ["M9", 127.68, 175.0], ["M9", 170.88, 175.0], ["M9", 181.68, 175.0], ["M9", 19.68, 225.0], ["M9", 30.48, 225.0], ["M9", 73.68, 225.0], ["M9", 127.68, 225.0], ["M9", 170.88, 225.0], ["M9", 181.68, 225.0], ["M9", 19.68, 275.0], ["M9", 30.48, 275.0], ["M9", 73.68, 275.0], ["M9", 127.68, 275.0], ["M9", 170.88, 275.0], ["M9", 181.68, 275.0], ["M9", 19.68, 325.0], ["M9", 30.48, 325.0], ["M9", 73.68, 325.0], ["M9", 127.68, 325.0], ["M9", 170.88, 325.0], ["M9", 181.68, 325.0], ["M9", 19.68, 375.0], ["M9", 30.48, 375.0], ["M9", 73.68, 375.0], ["M9", 127.68, 375.0], ["M9", 170.88, 375.0], ["M9", 181.68, 375.0]]
sources.VSS = [["M9", 49.68, 50.0], ["M9", 92.88, 50.0], ["M9", 103.68, 50.0], ["M9", 146.88, 50.0], ["M9", 157.68, 50.0], ["M9", 49.68, 100.0], ["M9", 92.88, 100.0], ["M9", 103.68, 100.0], ["M9", 146.88, 100.0], ["M9", 157.68, 100.0], ["M9", 49.68, 150.0], ["M9", 92.88, 150.0], ["M9", 103.68, 150.0], ["M9", 146.88, 150.0], ["M9", 157.68, 150.0], ["M9", 49.68, 200.0], ["M9", 92.88, 200.0], ["M9", 103.68, 200.0], ["M9", 146.88, 200.0], ["M9", 157.68, 200.0], ["M9", 49.68, 250.0], ["M9", 92.88, 250.0], ["M9", 103.68, 250.0], ["M9", 146.88, 250.0], ["M9", 157.68, 250.0], ["M9", 49.68, 300.0], ["M9", 92.88, 300.0], ["M9", 103.68, 300.0], ["M9", 146.88, 300.0], ["M9", 157.68, 300.0], ["M9", 49.68, 350.0], ["M9", 92.88, 350.0], ["M9", 103.68, 350.0], ["M9", 146.88, 350.0], ["M9", 157.68, 350.0]]

# reserved command bits
[[allow]]
what = "unread_input"
names = ["tile_tuser[22]", "tile_tuser[23]"]
reason = "Reserved bits of the tile command, which the interface specification (tile stream, command fields) says are sent as zero and ignored"
