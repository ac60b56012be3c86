include = ["signoff/rxe_cluster.limits.toml", "signoff/rxe_cluster.sources.toml"]
design = "design.json"

# CI gives views of the placed tile for the early run on the synthesized cluster
[vars]
tile_views = "build/rxe_tile/views"

[files]
synth = "build/rxe_cluster/1_synth.v"
odb = "build/rxe_cluster/7_final.odb"
gds = "build/rxe_cluster/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxe_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_cluster.shift.sdc"]

# Parser and result queue: a strong buffer and a short wire to a register.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "rxe_tile"
lef = "$tile_views/rxe_tile.lef"
gds = "build/rxe_tile/7_final.gds"
lib = { slow = "$tile_views/rxe_tile_slow.lib", typical = "$tile_views/rxe_tile_typical.lib", fast = "$tile_views/rxe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after the floorplan"

# Scan ports in functional mode: held by case analysis, timed like the stream.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan shift: half of the 5 ns period outside the cluster on every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In functional mode the scan inputs stand still: the chip holds its test pins, and the SDC cuts
# their setup, since each reaches only a chain head's SI pin, which a scan flop loads only with SE
# at 1 and the mode holds scan_en at 0 (flat timing checks both halves on the netlist)
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan inputs are held constant in functional mode, and no scan flop loads SI with scan_en at 0 (constraints, functional mode)"

# The reset enters without a clock and is released through the two-flop synchronizer, which
# test_mode bypasses in scan
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
modes = ["func"]
reason = "asynchronous assertion, release synchronized by two DFFASRHQNx1 stages (specification, Clocking and reset)"
