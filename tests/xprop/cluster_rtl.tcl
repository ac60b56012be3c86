yosys -import

# Icarus 13 does not elaborate the cluster's scan stitching, which selects a bit of a packed array
# element indexed by a loop variable (tile_scan_in[tile][0]). The cluster's RTL is therefore
# simulated as Yosys's generic cells after elaboration and process conversion, with no optimization
# or mapping.

# CELLS AND MACROS
# The kit's cells and the SRAM macros stay black boxes; the simulation reads their models
read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog -lib {*}$::env(XPROP_SRAM_MODELS)

# RTL
read_slang --top rxe_cluster --ignore-assertions --keep-hierarchy {*}$::env(XPROP_RTL)
hierarchy -check -top rxe_cluster
yosys proc
opt_clean
write_verilog -noattr $::env(XPROP_NETLIST)
