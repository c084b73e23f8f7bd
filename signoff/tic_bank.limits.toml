kind = "block"
kit = "asap7"
cells = 40000                      # planned 20,000 cells, held at twice that

[limits]
ir_drop_pct = 1.0                  # the bank's share of the 3% static drop on each rail

[[corner]]
name = "SS"                        # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                        # hold
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937                  # 1.067 GHz
uncertainty_ns = [0.008, 0.028]
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_256x34 = 1.2
fakeram_32x46 = 0.4

# Outline at RTL freeze: 54% start utilization
[[goal]]
figure = "die_area_um2"
max = 11485
