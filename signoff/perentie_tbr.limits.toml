# Perentie-TBR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                      # twice the top's own 10,000-cell estimate

[limits]
ir_drop_pct = 2.1                  # the top's share of the 2.5% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.925                  # 1.08 GHz pixel clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on the core clock pin
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0                   # register ring, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["tile_t*"]                 # tile stream, north edge
modes = ["func", "shift"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["pix_t*"]                  # pixel stream, south edge
modes = ["func", "shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["ring_in*", "ring_out*"]   # register ring, on ring_clk
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_pixel_rate"        # FIGURE pixel_rate from the sustained workload run
min = 0.9
