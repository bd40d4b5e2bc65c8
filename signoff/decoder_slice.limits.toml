kind = "block"
kit = "asap7"
cells = 48000                     # a ceiling: twice the slice's planned 24,000

[limits]
ir_drop_pct = 0.75                # the slice's share of 2.5% per rail; the top holds 1.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# OUTLINE
[[goal]]
figure = "die_area_um2"           # fixed at RTL freeze: 117.072 x 87.75 um
max = 10273.1
