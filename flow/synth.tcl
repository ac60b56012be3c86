yosys -import
set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level/config.tcl
set build build/$level
file mkdir $build/reports

# LIBRARIES
set libraries [liberty_files SS $vt_flavours]
foreach library $libraries {
  read_liberty -lib -overwrite $library
}
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Hardened blocks and SRAMs are black boxes with the pins of their timing models
if {[info exists macro_libraries]} {
  foreach library [dict get $macro_libraries SS] {
    read_liberty -lib $library
  }
}

# READ
set parameter_args {}
foreach {name value} $parameters {
  lappend parameter_args -G $name=$value
}
read_slang --top $design {*}$parameter_args --ignore-assertions --keep-hierarchy {*}$rtl_files
hierarchy -check -top $design
foreach pattern $keep_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# GENERIC SYNTHESIS
# Arrays become registers word by word before synthesis, with no ports widened: a widened port
# joins words, and its flops would be named by the joined word (older[2][3] holding older[4][3]), so
# that the netlist's flop names would no longer follow the RTL's indices
yosys proc
opt_expr
opt_clean
memory -nowiden
# Carries use a parallel prefix: the default ripple carry made the tile's 26-bit offset increment
# a chain of 14 gates. State machines keep the RTL's encoding (-nofsm): the recoding made the
# configuration unit's 4-bit state a one-hot register named state[0] to state[12], beside four
# unnamed flops of the old code, so that the flop names no longer matched the RTL's registers
synth -top $design -flatten -noabc -nofsm -extra-map +/choices/kogge-stone.v
opt -purge
# Flops take the names of the registers that they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}

# MAPPING
set flop_library [lsearch -inline -glob [liberty_files SS [lindex $vt_flavours 0]] *_SEQ_*]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_flavours 0]"
puts $file "set_load 3.9"
close $file
abc -D $clock_period {*}$liberty_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0] H -locell TIELOx1_ASAP7_75t_[lindex $vt_flavours 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $vt_flavours 0] A Y
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

# REPORTS
tee -q -o $build/reports/synth_stat.txt stat -top $design {*}$liberty_args
setattr -mod -unset keep_hierarchy
flatten
proc count_cells {patterns} {
  global design
  return [llength [tee -q -s result.string select -list -module $design {*}$patterns]]
}
set total [count_cells {c:*}]
set flops [count_cells {t:DFF* t:SDF*}]
set gates [count_cells {t:ICG*}]
set buffers [count_cells {t:BUF* t:HB*}]
set ties [count_cells {t:TIE*}]
set slvt [count_cells {t:*_SL}]
set statistics [tee -q -s result.string stat {*}$liberty_args]
regexp {Chip area for (?:top )?module '\\?[^']*': ([0-9.]+)} $statistics -> area
set file [open $build/reports/synth_cells.txt w]
puts $file "cells       $total"
puts $file "flops       $flops"
puts $file "clock gates $gates"
puts $file "buffers     $buffers"
puts $file "ties        $ties"
puts $file "logic       [expr {$total - $flops - $gates - $buffers - $ties}]"
puts $file "area um2    [format %.1f $area]"
puts $file "slvt share  [format %.1f%% [expr {100.0 * $slvt / $total}]]"
close $file
