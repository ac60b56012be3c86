# Radomir-RXE NFA tile (rxe_tile): the specification's limits for sign-off.
# Targets at SS 0.63 V 100 C with on-chip variation; hold also at FF.
kind = "block"
kit = "asap7"
# Ceiling on synthesised logic cells: twice the tile's planned 27,000 instances.
cells = 54000

[limits]
# Static drop on each rail at the peak workload's own power.  The rail budget is
# 3% at 1.25 times that power, i.e. 2.4% at 1.0 times (drop is linear in current),
# shared between the levels: tile 0.6%, cluster 1.8%.
ir_drop_pct = 0.6

[routing]
# Tile signals on M1 to M6.
top_layer = "M6"

# Functional clock: 1.0 GHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock: 200 MHz, in shift mode only.
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Long and narrow at 5:1, long axis north-south.
[[goal]]
figure = "tile_aspect"
value = "die_height_um / die_width_um"
min = 4.75
max = 5.25

# Outline at RTL freeze: 54% starting utilization of the frozen synthesized and
# scan-replaced cells gives a die of 40.12 x 200.61 um (8,049 um2); within 1%.
[[goal]]
figure = "die_area_um2"
min = 7970
max = 8130
