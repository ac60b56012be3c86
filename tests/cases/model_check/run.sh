#!/bin/sh
set -u

# INPUTS
views=${TILE_VIEWS:-build/rxe_tile/views}
final=${TILE_FINAL:-build/rxe_tile/7_final}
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

# ONE TABLE POINT CHANGED
# The same setup 20 ps more at the last point of its table, the model's max_transition alone
awk '
  /^ *pin\("/ { pin = $0 }
  /timing_type/ { type = $3 }
  /rise_constraint|fall_constraint/ { table = $1 }
  pin ~ /"cv_valid"/ && type == "setup_rising;" && table ~ /^rise_constraint/ && /values\(/ {
    match($0, /-?[0-9.]+"/)
    value = substr($0, RSTART, RLENGTH - 1)
    sub(/-?[0-9.]+"/, sprintf("%.5f\"", value + 20))
    changed++
  }
  { print }
  END { if (changed != 1) exit 1 }
' $views/rxe_tile_slow.lib > $out/last_point_changed.lib || { echo "FAIL  last_point_changed: the arc was not found"; exit 1; }
expect_failure last_point_changed '^cv_valid +setup +rise +[1-9][0-9]*ps .* FAIL$' MODEL_CHECK_LIB=$out/last_point_changed.lib

# WITHOUT MAX TRANSITION
# The slow model with its inputs' max_transition removed
grep -v 'max_transition' $views/rxe_tile_slow.lib > $out/no_max_transition.lib
expect_failure no_max_transition '^cv_valid +max_transition .* FAIL$' MODEL_CHECK_LIB=$out/no_max_transition.lib

# ANOTHER CORNER
# The fast model checked at SS
expect_failure fast_model_at_ss '^cv_valid +setup +rise .* FAIL$' MODEL_CHECK_LIB=$views/rxe_tile_fast.lib

# WITHOUT DERATES
# The slow model as write_timing_model writes it from the routed tile: its setup and hold values
# lack the tile's derates
env TILE_FINAL=$final UNDERATED_LIB=$out/underated.lib \
  sta -no_init -no_splash -exit tests/cases/model_check/underated.tcl > $out/underated_written.log 2>&1
if [ ! -s $out/underated.lib ]; then
  echo "FAIL  underated: the model was not written"
  exit 1
fi
expect_failure underated '^[^ ]+ +setup +(rise|fall) .* FAIL$' MODEL_CHECK_LIB=$out/underated.lib TILE_FINAL=$final

if [ $failures -ne 0 ]; then
  echo "$failures cases did not fail"
  exit 1
fi
