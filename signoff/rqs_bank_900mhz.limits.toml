kind = "block"
kit = "asap7"
cells = 34600

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro powers at 900 MHz: the 800 MHz figures of the specification scaled by the clock.
[power]
macro_mw = { fakeregfile_32x46 = 1.35, fakeregfile_128x64 = 2.8125 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"
min = 9240
max = 9250
