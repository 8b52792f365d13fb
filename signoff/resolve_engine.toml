include = "signoff/resolve_engine.limits.toml"
name = "resolve_engine-$revision"
design = "designs/resolve_engine-$revision.json"

[vars]
revision = "base"

[files]
synth = "build/resolve_engine-$revision/1_synth.v"
odb = "build/resolve_engine-$revision/final.odb"
gds = "build/resolve_engine-$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/resolve_engine_func.sdc", "constraints/resolve_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/resolve_engine_shift.sdc", "constraints/resolve_engine.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# scan_en has no register inside: it reaches every scan enable through a buffer tree, and the top takes
# the SoC's 2 ns and its own distribution within half the period.
[[timing.port]]
name = ["scan_en"]
input_pct = [2.2, 50]

# A quarter of the period on each crossing belongs to the partition. The earliest input comes at least
# 20 ps after the mean arrival (derived from flat timing at FF, see the constraints).
[[timing.port]]
name = ["*"]
input_pct = [2.2, 75]
output_pct = [0, 75]
# The top drives every partition input through its own buffers (a BUFx12 on the clock pin); BUFx8,
# the strongest driver that the port check takes, stands for them.
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan and are stitched into chains after global placement. The RTL ties scan_out low."
