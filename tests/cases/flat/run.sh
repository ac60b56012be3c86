#!/bin/bash
set -u

# INPUTS
# Sign-off's slack files made consistent with the last flat run's boundary table, then one slack
# made 10 ps larger, then one line made unreadable and the hold corner's file left out. All derive
# from that table, so make flat runs first.
cases=build/flat/cases
table=build/flat/boundary_func.txt
signoff_timing=build/signoff/rxe_cluster/timing
rm -rf $cases
mkdir -p $cases
if [ ! -r $table ]; then
  echo "FAIL  no $table: run make flat first"
  exit 1
fi
changed=$(python3 tests/cases/flat/make_cases.py $signoff_timing $table $cases func) || exit 1
failures=0

# CONSISTENT
MODE=func SIGNOFF_TIMING=$cases/consistent FLAT_OUT=$cases/consistent \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/consistent.log 2>&1
status=$?
if [ $status -eq 0 ] && [ -r $cases/consistent/boundary_func.txt ] && ! grep -q -P '^problem\t' $cases/consistent/boundary_func.txt; then
  echo "ok    consistent: exit 0, $(grep -c -v -P '^(list|problem)\t' $cases/consistent/boundary_func.txt) paths within 5 ps"
else
  echo "FAIL  consistent: exit $status, see $cases/consistent/boundary_func.txt"
  failures=$((failures + 1))
fi

# ONE SLACK CHANGED
MODE=func SIGNOFF_TIMING=$cases/changed FLAT_OUT=$cases/changed \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/changed.log 2>&1
status=$?
line=$(grep -F "$changed" $cases/changed/boundary_func.txt 2>/dev/null | grep -P '\tSS\t' | head -1)
if [ $status -ne 0 ] && [ -n "$line" ] && awk -F'\t' '{exit !($10 > 5.0)}' <<< "$line"; then
  echo "ok    changed: exit $status, $(tr '\t' ' ' <<< "$line")"
else
  echo "FAIL  changed: exit $status, no path at $changed over 5 ps in $cases/changed/boundary_func.txt"
  failures=$((failures + 1))
fi

# UNREADABLE
# The slack of the first setup line is not a number, and the hold corner's file is missing
mkdir -p $cases/unreadable/func/SS
awk -F'\t' -v OFS='\t' '$1 == "slack" && $2 == "max" && !done {$5 = "none"; done = 1} {print}' \
  $cases/consistent/func/SS/sta.tsv > $cases/unreadable/func/SS/sta.tsv
MODE=func SIGNOFF_TIMING=$cases/unreadable FLAT_OUT=$cases/unreadable \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/unreadable.log 2>&1
status=$?
problems=$(grep -P '^problem\t' $cases/unreadable/boundary_func.txt 2>/dev/null | cut -f2)
if [ $status -ne 0 ] && grep -q '^cannot read line' <<< "$problems" && grep -q "^cannot read .*/FF/sta.tsv" <<< "$problems"; then
  echo "ok    unreadable: exit $status, $(tr '\n' ';' <<< "$problems")"
else
  echo "FAIL  unreadable: exit $status, the unreadable line or the missing file is not listed in $cases/unreadable/boundary_func.txt"
  failures=$((failures + 1))
fi

# SCAN INPUTS
# A copy of the constraints whose functional SDC holds scan_en at 1: the false path from scan_in
# then has no proof, and the run must fail on it
mkdir -p $cases/scan_enable
cp -r constraints $cases/scan_enable/constraints
sed -i 's/^set_case_analysis 0 \[get_ports scan_en\]$/set_case_analysis 1 [get_ports scan_en]/' \
  $cases/scan_enable/constraints/rxe_cluster.func.sdc
MODE=func SIGNOFF_TIMING=$signoff_timing FLAT_OUT=$cases/scan_enable FLAT_CONSTRAINTS=$cases/scan_enable/constraints \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/scan_enable.log 2>&1
status=$?
line=$(grep -o 'scan_in reaches [0-9]* pins that are not .*' $cases/scan_enable.log | head -1)
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "ok    scan_enable: exit $status, ${line:0:160}"
else
  echo "FAIL  scan_enable: exit $status, no failing scan_in line in $cases/scan_enable.log"
  failures=$((failures + 1))
fi

# A SETUP MISS
# A copy of the constraints whose functional clock has a 600 ps period: flat setup misses, and the
# run must fail on it
mkdir -p $cases/short_period
cp -r constraints $cases/short_period/constraints
sed -i 's/^create_clock -name core_clk -period 1000 /create_clock -name core_clk -period 600 /' \
  $cases/short_period/constraints/rxe_cluster.func.sdc
MODE=func SIGNOFF_TIMING=$signoff_timing FLAT_OUT=$cases/short_period FLAT_CONSTRAINTS=$cases/short_period/constraints \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/short_period.log 2>&1
status=$?
line=$(grep -o 'flat timing misses setup .*' $cases/short_period.log | head -1)
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "ok    short_period: exit $status, ${line:0:160}"
else
  echo "FAIL  short_period: exit $status, no failing setup line in $cases/short_period.log"
  failures=$((failures + 1))
fi

# SHIFT MODE HELD AT THE PORT
# A copy of the constraints whose shift SDC holds scan_en at its port as well: the constant reaches
# the clock gates' SE pins and leaves the registers behind them without a clock
mkdir -p $cases/port_held
cp -r constraints $cases/port_held/constraints
echo 'set_case_analysis 1 [get_ports scan_en]' >> $cases/port_held/constraints/rxe_cluster.shift.sdc
MODE=shift SIGNOFF_TIMING=$signoff_timing FLAT_OUT=$cases/port_held FLAT_CONSTRAINTS=$cases/port_held/constraints \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/port_held.log 2>&1
status=$?
line=$(grep -o 'mode shift: [0-9]* registers without a clock.*' $cases/port_held.log | head -1)
if [ $status -ne 0 ] && [ -n "$line" ]; then
  echo "ok    port_held: exit $status, ${line:0:160}"
else
  echo "FAIL  port_held: exit $status, no line on registers without a clock in $cases/port_held.log"
  failures=$((failures + 1))
fi

exit $failures
