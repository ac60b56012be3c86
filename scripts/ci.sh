#!/bin/sh
set -u
# Yosys on one thread, as the Makefile sets it, for the sign-off runs that CI starts itself
export YOSYS_MAX_THREADS=1

# STEPS
# Each step runs in order, and the first failure ends the run
passed=0
step() {
  echo "CI step: $*"
  start=$(date +%s)
  if ! "$@"; then
    echo "CI step failed after $(( $(date +%s) - start )) s: $*"
    echo "$passed passed, 1 failed"
    exit 1
  fi
  echo "CI step passed in $(( $(date +%s) - start )) s: $*"
  passed=$((passed + 1))
}

# FUNCTION
step signoff lock
step signoff run signoff/rxe_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster-function
step signoff run signoff/rxe_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile-function
step make bench-states
step python3 model/test_model.py
step make -C tests/formal offset

# TILE FLOW
step make place LEVEL=rxe_tile
step make check LEVEL=rxe_tile
step signoff run signoff/rxe_tile.toml --early build/rxe_tile/4_place.odb --out build/ci/tile-early

# CLUSTER SYNTHESIS
# The cluster is synthesized against views of the placed tile, and its constraints are judged on
# that netlist
step make placed-views
step make synth LEVEL=rxe_cluster TILE_VIEW_DIR=build/ci/tile_views
step signoff run signoff/rxe_cluster.toml --early build/rxe_cluster/1_synth.v -D tile_views=build/ci/tile_views --out build/ci/cluster-early

# The tile's stages after placement (clock tree, routing, GDS, views) and the cluster's layout take
# about three hours on this machine and run outside CI; runs/ records them

echo "$passed passed, 0 failed"
