kind = "block"
kit = "sky130hd"
cells = 32000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Outline at RTL freeze: the frozen synthesis area of 0.150 mm2 at a 50%
# start in a 389.16 um wide die gives 0.323 mm2; the bound allows 2% for rows
[[goal]]
figure = "die_area_um2"
max = 330000
