#!/bin/bash
set -u

# INPUTS
cases=build/measure/cases
tile=${TILE_FINAL:-build/rxe_tile/7_final}
cluster=${CLUSTER_FINAL:-build/rxe_cluster/7_final}
floorplan=${TILE_FLOORPLAN:-build/rxe_tile/2_floorplan.odb}
openroad="openroad -no_init -no_splash -exit"
export THREADS=4
rm -rf $cases
mkdir -p $cases
failures=0

# A case passes when the measurement exits non-zero and its figure's line says FAIL
expect_failure() {
  local name=$1 level=$2 figure=$3
  shift 3
  env "$@" LEVEL=$level MEASURE_FLOORPLAN=$floorplan MEASURE_OUT=$cases/$name \
    $openroad scripts/measure.tcl > $cases/$name.log 2>&1
  local status=$?
  local line
  line=$(grep -E "^$figure .* FAIL$" $cases/$name/$level.txt 2>/dev/null | head -1)
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "ok    $name: exit $status, $line"
  else
    echo "FAIL  $name: exit $status, no failing $figure line in $cases/$name/$level.txt"
    failures=$((failures + 1))
  fi
}

# SLVT SHARE
mkdir -p $cases/slvt_share
DOCTOR_CASE=slvt DOCTOR_SOURCE=$tile.odb DOCTOR_OUT=$cases/slvt_share/final.odb \
  $openroad tests/cases/measure/doctor.tcl > $cases/slvt_share_doctor.log 2>&1
ln -sf $(realpath $tile.spef) $cases/slvt_share/final.spef
expect_failure slvt_share rxe_tile slvt_share_percent MEASURE_FINAL=$cases/slvt_share/final

# TILE OUTLINE
expect_failure start_utilization rxe_tile start_utilization_percent MEASURE_FINAL=$tile MEASURE_LIMITS="utilization 60.0"
expect_failure die_aspect rxe_tile die_aspect MEASURE_FINAL=$tile MEASURE_LIMITS="aspect 4.0"

# CHANNELS
mkdir -p $cases/channel
DOCTOR_CASE=channel DOCTOR_SOURCE=$cluster.odb DOCTOR_OUT=$cases/channel/final.odb \
  $openroad tests/cases/measure/doctor.tcl > $cases/channel_doctor.log 2>&1
ln -sf $(realpath $cluster.spef) $cases/channel/final.spef
expect_failure channel rxe_cluster 'channel_u_tile[0-9]_u_tile[0-9]_um' MEASURE_FINAL=$cases/channel/final

# CLOCK LATENCY
# The database without its SPEF: the clock figures cannot be measured
mkdir -p $cases/clock_latency
ln -sf $(realpath $tile.odb) $cases/clock_latency/final.odb
expect_failure clock_latency rxe_tile clock_mean_SS_func MEASURE_FINAL=$cases/clock_latency/final

# CLUSTER INSERTION
# The final cluster against a bound below its mean insertion at SS
expect_failure cluster_insertion rxe_cluster clock_mean_SS_func MEASURE_FINAL=$cluster MEASURE_LIMITS="insertion 500.0"

# CLOCK SLEW
# A copy of the constraints whose tile SDC limits the clock slew to 20 ps
mkdir -p $cases/clock_slew
cp -r constraints $cases/clock_slew/constraints
echo 'set_max_transition 20 -clock_path [get_clocks core_clk]' >> $cases/clock_slew/constraints/rxe_tile.func.sdc
expect_failure clock_slew rxe_tile clock_slew_SS_func MEASURE_FINAL=$tile MEASURE_CONSTRAINTS=$cases/clock_slew/constraints

# REGISTERS WITHOUT A CLOCK
# A copy of the constraints whose shift SDCs hold scan_en at its port as well, which reaches the
# clock gates' SE pins and leaves every register behind a gate without a clock
mkdir -p $cases/unclocked
cp -r constraints $cases/unclocked/constraints
for level in rxe_tile rxe_cluster; do
  echo 'set_case_analysis 1 [get_ports scan_en]' >> $cases/unclocked/constraints/$level.shift.sdc
done
expect_failure unclocked_tile rxe_tile unclocked_registers_shift MODE=shift MEASURE_FINAL=$tile MEASURE_CONSTRAINTS=$cases/unclocked/constraints
expect_failure unclocked_cluster rxe_cluster unclocked_registers_shift MODE=shift MEASURE_FINAL=$cluster MEASURE_CONSTRAINTS=$cases/unclocked/constraints

if [ $failures -ne 0 ]; then
  echo "$failures cases did not fail"
  exit 1
fi
