# Radomir-RXE regex match cluster (rxe_cluster): the specification's limits for sign-off.
# Targets at SS 0.63 V 100 C with on-chip variation; hold also at FF.
kind = "block"
kit = "asap7"
# Ceiling on the cluster's own synthesised logic cells (tiles are hardened blocks):
# twice its planned 14,000 instances.
cells = 28000

[limits]
# Static drop on each rail at the peak workload's own power: the cluster's share
# (bumps to tile pins and spine cells) of 2.4% at 1.0 times, which is 3% at 1.25 times.
ir_drop_pct = 1.8

[routing]
# Cluster signals on M1 to M7.
top_layer = "M7"

# SRAM power for IR analysis, at full access rate.
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5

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

# Stream from the adjacent packet parser: 450 ps outside the cluster, both directions.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Match reports to the result queue across the die: 500 ps outside the cluster, both directions.
[[timing.port]]
name = "m_rpt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Throughput: the cluster's 50 Gb/s share at 1.0 GHz is 6,250 bytes per 1,000 cycles,
# from the workload run's line 'FIGURE stream_bytes_per_kcycle N'.
[[goal]]
figure = "bench_stream_bytes_per_kcycle"
min = 6250

# Outline at RTL freeze: eight tiles of the frozen outline in one row with their
# channels, over the spine (feed band, channel band, store row): 356.0 x 356.9 um
# (127,059 um2); within 1%.
[[goal]]
figure = "die_area_um2"
min = 125800
max = 128300
