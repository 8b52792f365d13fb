# Resolve engine partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                      # twice the 21,000-cell estimate with four blend lanes

[limits]
ir_drop_pct = 0.4                  # the partition's share of the 2.5% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 0.9               # single-port mesh macro
fakeram7_64x28 = 0.9               # single-port descriptor macro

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

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 155 x 84.24 um, final drop at 56%
max = 13057.3
