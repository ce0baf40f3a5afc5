# nce_tile: the specification's limits for one tile
kind = "block"
kit = "asap7"
cells = 56000                  # twice the 28,000-cell estimate

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% static drop; the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904              # 1.10592 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

# outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 14700                    # 58% utilization after routing: 85.968 x 169.560 um (14,577 um2) for 8,110 um2 of cells
