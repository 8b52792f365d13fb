include = "signoff/pool_slice.limits.toml"
name = "pool_slice-$revision"
design = "designs/pool_slice-$revision.json"

[vars]
revision = "base"

[files]
synth = "build/pool_slice-$revision/1_synth.v"
odb = "build/pool_slice-$revision/final.odb"
gds = "build/pool_slice-$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pool_slice_func.sdc", "constraints/pool_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pool_slice_shift.sdc", "constraints/pool_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The slice is judged by its own bench (the design description's bench, tb/pool_slice_tb.sv), which
# sees its ports. The top's bench cannot see a sample that a lost reset leaves in the filter pipeline,
# nor a stray valid or odd-row write, because the top's reset synchronizer and gather crossbar mask
# them, and a release sign-off counts the design's bench alone (control mutants 13 of 20 through the
# top's bench, 18 of 20 through the slice's). An extra bench must place the slice itself as dut, so the
# top's bench cannot count here either; it still runs the four slices at the top.
# The workload run replays the inputs of u_slice_0 in the top's workload run, edge for edge, and gives
# the slice's power, which the top's IR check takes for each slice. It reads 65.5 mW in both revisions,
# as through the top's bench, where the seeded runs alone gave 71.2 mW.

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
