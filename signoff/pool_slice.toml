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

# The slice's own bench reaches lost resets and write enables that the top's synchronized reset and
# crossbar mask. It counts for mutants and coverage, but not at a release, where the top's bench alone
# catches 13 of 20 control mutants (bar 14). With the slice's bench as the design's bench the release
# bars passed, but the slice's power then came from its seeded random runs (71.2 mW against 65.5 mW
# from the top's workload), which the top's IR check takes for each slice: the top's base read 2.16%
# at VSS against 2.1%. The design's bench stays the top's.
[[extra_bench]]
top = "pool_slice_tb"
files = ["tb/perentie_tb_pkg.sv", "tb/pool_slice_tb.sv"]
plusargs = ["+revision=$revision +seed=1", "+revision=$revision +seed=2", "+revision=$revision +seed=3"]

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
