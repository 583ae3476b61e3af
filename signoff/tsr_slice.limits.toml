kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_128x64 = 3.0, fakeram_256x128 = 3.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 17860
