source flow/platform.tcl
source flow/rxe_tile/config.tcl
suppress_msg 1111 1212 198
foreach library [liberty_files SS [concat $vt_flavours $final_flavours]] {
  read_liberty $library
}
read_verilog $::env(TILE_FINAL).v
link_design rxe_tile
read_sdc constraints/rxe_tile.model.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TILE_FINAL).spef
write_timing_model -library_name rxe_tile_slow -cell_name rxe_tile $::env(UNDERATED_LIB)
