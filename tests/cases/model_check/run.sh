#!/bin/sh
set -u

# INPUTS
views=${TILE_VIEWS:-build/rxe_tile/views}
out=${MODEL_CHECK_CASES:-build/model_check/cases}
rm -rf $out
mkdir -p $out
failures=0

# A case passes when the check exits non-zero and its table has the expected failing line
expect_failure() {
  name=$1
  line=$2
  shift 2
  env "$@" CORNER=SS THREADS=2 MODEL_CHECK_OUT=$out/$name \
    sta -no_init -no_splash -exit scripts/model_check.tcl > $out/$name.log 2>&1
  status=$?
  found=$(grep -m 1 -E "$line" $out/$name/SS.txt 2>/dev/null)
  if [ $status -ne 0 ] && [ -n "$found" ]; then
    echo "ok    $name: exit $status, $found"
  else
    echo "FAIL  $name: exit $status, no line '$line' in $out/$name/SS.txt"
    failures=$((failures + 1))
  fi
}

# ONE ARC CHANGED
# The setup of cv_valid for a rising input, 20 ps more than the slow model gives
awk '
  /^ *pin\("/ { pin = $0 }
  /timing_type/ { type = $3 }
  /rise_constraint|fall_constraint/ { table = $1 }
  pin ~ /"cv_valid"/ && type == "setup_rising;" && table ~ /^rise_constraint/ && /values\(/ {
    match($0, /-?[0-9.]+/)
    value = substr($0, RSTART, RLENGTH)
    sub(/-?[0-9.]+/, sprintf("%.5f", value + 20))
    changed++
  }
  { print }
  END { if (changed != 1) exit 1 }
' $views/rxe_tile_slow.lib > $out/setup_changed.lib || { echo "FAIL  setup_changed: the arc was not found"; exit 1; }
expect_failure setup_changed '^cv_valid +setup +rise .* FAIL$' MODEL_CHECK_LIB=$out/setup_changed.lib

# ANOTHER CORNER
# The fast model checked at SS
expect_failure fast_model_at_ss '^cv_valid +setup +rise .* FAIL$' MODEL_CHECK_LIB=$views/rxe_tile_fast.lib

if [ $failures -ne 0 ]; then
  echo "$failures cases did not fail"
  exit 1
fi
