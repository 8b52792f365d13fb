# Pool slice partition (placed four times): the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                      # twice the 18,000-cell estimate

[limits]
ir_drop_pct = 0.4                  # the partition's share of the 2.5% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.6           # 1R1W macro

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
figure = "die_area_um2"            # outline fixed at RTL freeze: 155 x 61.02 um, final drop at 56%
max = 9458.2
