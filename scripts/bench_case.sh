#!/bin/bash
# The cluster's bench on one case, outside sign-off's runs: bench_case.sh CASE [STATES]. With STATES,
# the size package is copied with NUM_STATES at that figure and takes the place of the committed one.
# The bench is built as sign-off builds it, with the SRAMs' and the two kit cells' behavioural
# models. It passes when the run's last line is BENCH PASS, as sign-off's runs do. RTL_OVERRIDE names
# a folder whose files take the place of the RTL files of the same names, to see the check fail on
# an earlier RTL.
set -u
case=${1:?usage: bench_case.sh CASE [STATES]}
states=${2:-}
out=${BENCH_OUT:-build/bench_$case}
rm -rf "$out"
mkdir -p "$out/rtl"
package=rtl/common/rxe_size_pkg.sv
if [ -n "$states" ]; then
  sed "s/^\(  localparam int NUM_STATES = \)128;$/\1$states;/" $package > "$out/rtl/rxe_size_pkg.sv"
  if [ "$(grep -c "^  localparam int NUM_STATES = $states;$" "$out/rtl/rxe_size_pkg.sv")" != 1 ]; then
    echo "bench $case: FAIL, $package does not set NUM_STATES to 128 in the form this script changes"
    exit 1
  fi
else
  cp $package "$out/rtl/rxe_size_pkg.sv"
fi
rtl=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
rtl=$(for file in $rtl; do
  name=$(basename $file)
  if [ "$file" = "$package" ]; then
    echo "$out/rtl/$name"
  elif [ -n "${RTL_OVERRIDE:-}" ] && [ -f "$RTL_OVERRIDE/$name" ]; then
    echo "$RTL_OVERRIDE/$name"
  else
    echo "$file"
  fi
done)
if ! verilator --binary --timing --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -j 4 --Mdir "$out/obj" --top-module rxe_cluster_tb -o bench \
    tb/models/*.v $rtl tb/rxe_cluster_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "bench $case: FAIL, the bench did not build"
  exit 1
fi
timeout 120 "$out/obj/bench" +test=$case +period_ns=1 > "$out/run.log" 2>&1
status=$?
# Verilator's closing summary, whose lines start with '- ', follows the bench's last line
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
grep -v '^- ' "$out/run.log" | tail -n 3
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/run.log"; then
  echo "bench $case: FAIL (exit $status), see $out/run.log"
  exit 1
fi
echo "bench $case: pass"
