#!/bin/bash
set -u

out=${XPROP_BUILD:-build/xprop}/cases
rm -rf $out
mkdir -p $out
if ! python3 tests/cases/xprop/make_cases.py rtl/tile/rxe_rule_image.sv ${CLUSTER_NETLIST:-build/rxe_cluster/7_final.v} $out; then
  echo "FAIL  the cases were not written"
  exit 1
fi
failures=0

# A case passes when the check exits non-zero, gives the FAIL verdict and names the expected cause
expect_failure() {
  local name=$1 run=$2 reason=$3
  shift 3
  env "$@" XPROP_BUILD=$out/$name tests/xprop/run.sh $run > $out/$name.log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^xprop: FAIL" $out/$name.log && grep -q -E "$reason" $out/$name.log; then
    echo "ok    $name: exit $status, $(grep -m 1 -E "$reason" $out/$name.log)"
  else
    echo "FAIL  $name: exit $status, no FAIL verdict with '$reason' (see $out/$name.log)"
    failures=$((failures + 1))
  fi
}

# CASES
tile_rtl="$(ls rtl/common/*.sv rtl/tile/*.sv | grep -v /rxe_rule_image.sv) $out/rxe_rule_image.sv"
expect_failure enable_reset tile-rtl "^cv_ready is x in run cycle 0" TILE_RTL="$tile_rtl"
expect_failure tile0_reset cluster-netlist "^u_tile0\..* is x in reset cycle 8" CLUSTER_NETLIST=$out/rxe_cluster.v
expect_failure no_simulator tile-rtl "^xprop tile-rtl: FAIL, Icarus did not compile" IVERILOG=/nonexistent/iverilog

[ $failures -eq 0 ]
