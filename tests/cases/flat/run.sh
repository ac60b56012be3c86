#!/bin/bash
set -u

# INPUTS
# Sign-off's slack files made consistent with the last flat run's boundary tables (setup at SS,
# hold at FF), then one slack made 10 ps larger, then one line made unreadable and the hold
# corner's file left out. All derive from those tables, so make flat runs first. Each case runs
# flat timing one corner a session, as make flat does.
cases=build/flat/cases
signoff_timing=build/signoff/rxe_cluster/timing
rm -rf $cases
mkdir -p $cases
for corner in SS FF; do
  if [ ! -r build/flat/boundary_func_$corner.txt ]; then
    echo "FAIL  no build/flat/boundary_func_$corner.txt: run make flat first"
    exit 1
  fi
done
table=$cases/boundary_func.txt
{ cat build/flat/boundary_func_SS.txt; tail -n +2 build/flat/boundary_func_FF.txt; } > $table
changed=$(python3 tests/cases/flat/make_cases.py $signoff_timing $table $cases func) || exit 1
failures=0

# CONSISTENT
for corner in SS FF; do
  MODE=func CORNER=$corner SIGNOFF_TIMING=$cases/consistent FLAT_OUT=$cases/consistent \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/consistent_$corner.log 2>&1
  status=$?
  result=$cases/consistent/boundary_func_$corner.txt
  if [ $status -eq 0 ] && [ -r $result ] && ! grep -q -P '^problem\t' $result; then
    echo "ok    consistent at $corner: exit 0, $(grep -c -v -P '^(list|problem)\t' $result) paths within 5 ps"
  else
    echo "FAIL  consistent at $corner: exit $status, see $result"
    failures=$((failures + 1))
  fi
done

# ONE SLACK CHANGED
MODE=func CORNER=SS SIGNOFF_TIMING=$cases/changed FLAT_OUT=$cases/changed \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/changed.log 2>&1
status=$?
line=$(grep -F "$changed" $cases/changed/boundary_func_SS.txt 2>/dev/null | grep -P '\tSS\t' | head -1)
if [ $status -ne 0 ] && [ -n "$line" ] && awk -F'\t' '{exit !($10 > 5.0)}' <<< "$line"; then
  echo "ok    changed: exit $status, $(tr '\t' ' ' <<< "$line")"
else
  echo "FAIL  changed: exit $status, no path at $changed over 5 ps in $cases/changed/boundary_func_SS.txt"
  failures=$((failures + 1))
fi

# UNREADABLE
# The slack of the first setup line is not a number (the SS session), and the hold corner's file
# is missing (the FF session)
mkdir -p $cases/unreadable/func/SS
awk -F'\t' -v OFS='\t' '$1 == "slack" && $2 == "max" && !done {$5 = "none"; done = 1} {print}' \
  $cases/consistent/func/SS/sta.tsv > $cases/unreadable/func/SS/sta.tsv
for corner in SS FF; do
  MODE=func CORNER=$corner SIGNOFF_TIMING=$cases/unreadable FLAT_OUT=$cases/unreadable \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $cases/unreadable_$corner.log 2>&1
  status=$?
  problems=$(grep -P '^problem\t' $cases/unreadable/boundary_func_$corner.txt 2>/dev/null | cut -f2)
  expected=$([ $corner = SS ] && echo '^cannot read line' || echo '^cannot read .*/FF/sta.tsv')
  if [ $status -ne 0 ] && grep -q "$expected" <<< "$problems"; then
    echo "ok    unreadable at $corner: exit $status, $(tr '\n' ';' <<< "$problems")"
  else
    echo "FAIL  unreadable at $corner: exit $status, no problem line matching $expected in $cases/unreadable/boundary_func_$corner.txt"
    failures=$((failures + 1))
  fi
done

# SCAN INPUTS
# A copy of the constraints whose functional SDC holds scan_en at 1: the false path from scan_in
# then has no proof, and the run must fail on it
mkdir -p $cases/scan_enable
cp -r constraints $cases/scan_enable/constraints
sed -i 's/^set_case_analysis 0 \[get_ports scan_en\]$/set_case_analysis 1 [get_ports scan_en]/' \
  $cases/scan_enable/constraints/rxe_cluster.func.sdc
MODE=func CORNER=SS SIGNOFF_TIMING=$signoff_timing FLAT_OUT=$cases/scan_enable FLAT_CONSTRAINTS=$cases/scan_enable/constraints \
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
MODE=func CORNER=SS SIGNOFF_TIMING=$signoff_timing FLAT_OUT=$cases/short_period FLAT_CONSTRAINTS=$cases/short_period/constraints \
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
MODE=shift CORNER=SS SIGNOFF_TIMING=$signoff_timing FLAT_OUT=$cases/port_held FLAT_CONSTRAINTS=$cases/port_held/constraints \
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
