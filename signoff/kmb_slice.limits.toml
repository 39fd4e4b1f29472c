# kernel-map slice, hardened eight times in kmb_top
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.4

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# outline at RTL freeze: 54% starting utilization with four lanes
[[goal]]
figure = "die_area_um2"
max = 21400
