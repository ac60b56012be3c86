set level $::env(LEVEL)
set view $::env(VIEW)
source flow/platform.tcl
source flow/$level/config.tcl
set build build/$level
# CI takes views of the placed block (VIEW_SOURCE, VIEW_DIR), with placement's parasitic estimate
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build/7_final.odb"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views
set_thread_count $threads

# LIBRARIES
# A session loads one corner only, so that the timing model takes that corner's delays
suppress_message STA 1111
if {$view ne "abstract"} {
  set corner [dict get {slow SS typical TT fast FF} $view]
  foreach library [liberty_files $corner $vt_flavours] {
    read_liberty $library
  }
}
read_db $source

# ABSTRACT
# Every layer that the block uses is blocked whole, and only the pins stay open
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# TIMING MODEL
# The clock is propagated through the routed tree, so that each arc carries the block's own insertion
read_sdc constraints/$level.model.sdc
set_propagated_clock [all_clocks]
if {$source eq "$build/7_final.odb"} {
  read_spef $build/7_final.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
