#!/bin/sh
set -u

database=${IR_ODB:-build/rxe_cluster/7_final.odb}
run=${IR_SIGNOFF:-build/signoff/rxe_cluster}
out=${IR_CASES_OUT:-build/ir/cases}
mkdir -p $out
failures=0

# The analysis must exit non-zero, and its log must give the expected reason
expect_failure() {
  name=$1
  reason=$2
  shift 2
  if env "$@" openroad -no_init -no_splash -exit scripts/ir.tcl > $out/$name.log 2>&1; then
    echo "FAIL  $name: the analysis passed"
    failures=$((failures + 1))
  elif ! grep -q -E "$reason" $out/$name.log; then
    echo "FAIL  $name: the analysis failed without '$reason' (see $out/$name.log)"
    failures=$((failures + 1))
  else
    echo "ok    $name: $(grep -m 1 -E "$reason" $out/$name.log)"
  fi
}

# TILE
# The cluster's analysis adds the tile's drop, taken here from a tile analysis of its own
LEVEL=rxe_tile IR_ODB=build/rxe_tile/7_final.odb IR_SIGNOFF=${IR_TILE_SIGNOFF:-build/signoff/rxe_tile} IR_OUT=$out/tile \
  openroad -no_init -no_splash -exit scripts/ir.tcl > $out/tile.log 2>&1
if [ ! -f $out/tile/rxe_tile.txt ]; then
  echo "FAIL  the tile's analysis gave no results (see $out/tile.log)"
  exit 1
fi
tile_results=$out/tile/rxe_tile.txt

# CASES
# The M8 to M9 vias under one VDD bump column removed from a copy of the database, and a power far
# over what the grid can carry
if ! SOURCE=$database TARGET=$out/m9_vias_removed.odb \
  openroad -no_init -no_splash -exit tests/cases/ir/remove_m9_vias.tcl > $out/m9_vias_removed_edit.log 2>&1; then
  echo "FAIL  m9_vias_removed: the copy was not written"
  exit 1
fi
expect_failure m9_vias_removed "PSM-0069" LEVEL=rxe_cluster IR_ODB=$out/m9_vias_removed.odb \
  IR_TILE_RESULTS=$tile_results IR_OUT=$out/m9_vias_removed
expect_failure power_over_limit "^VDD 1.25 .* FAIL" LEVEL=rxe_cluster IR_ODB=$database IR_POWER_MW=2000 \
  IR_TILE_RESULTS=$tile_results IR_OUT=$out/power_over_limit

# A sign-off power report that lacks one instance of the database
mkdir -p $out/power_report_short/power
cp $run/report.json $out/power_report_short/
head -n -1 $run/power/instances.tsv > $out/power_report_short/power/instances.tsv
expect_failure power_report_short "instances have no power" LEVEL=rxe_cluster IR_ODB=$database \
  IR_SIGNOFF=$out/power_report_short IR_TILE_RESULTS=$tile_results IR_OUT=$out/power_report_short

exit $failures
