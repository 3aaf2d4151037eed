#!/bin/bash
# Usage: make signoff (the variables come from the Makefile)
set -u

build=$BUILD
out=$build/signoff
summary=$out/summary.txt
mkdir -p "$out"
: > "$summary"
failed=0
start=$(date +%s)

note() {
  echo "$1" | tee -a "$summary"
}

elapsed() {
  local seconds=$(( $(date +%s) - start ))
  printf "%d min %02d s" $((seconds / 60)) $((seconds % 60))
}

# A sign-off run passes only on its verdict line.
signoff_run() {
  local name=$1
  local log=$out/$name.log
  $SIGNOFF run "signoff/$name.toml" -j "$threads" $SIGNOFF_FLAGS -D build="$BUILD_RELATIVE" \
    --out "$out/$name" > "$log" 2>&1
  local verdict
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" "$log" | tail -1)
  if [[ $verdict == "SIGNOFF PASS"* ]]; then
    note "level $name: $verdict"
  else
    note "level $name: FAILED (${verdict:-no verdict}), see $log"
    return 1
  fi
}

# Runs side by side, each with its own log; the step fails when any of them does.
signoff_runs() {
  local pids=() status=0
  for name in "$@"; do
    signoff_run "$name" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

own_check() {
  local target=$1
  local log=$out/own_$target.log
  if $MAKE --no-print-directory "$target" > "$log" 2>&1; then
    note "own check $target: pass"
  else
    note "own check $target: FAILED, see $log"
    return 1
  fi
}

# LAYOUT
# The partitions are built side by side, then the top against their views, and beside it
# the steppings that start from a partition's routed database.
note "layout: partitions ($PARTITIONS) side by side at $PNR_THREADS threads each"
if ! $MAKE --no-print-directory -j 2 $(for level in $PARTITIONS; do echo "gds-$level views-$level"; done) \
    > "$out/layout_partitions.log" 2>&1; then
  note "layout: partitions FAILED, see $out/layout_partitions.log"
  exit 1
fi
note "layout: partitions ($(elapsed))"

stepping_builds() {
  local target
  for target in $PARTITION_STEPPING_BUILDS; do
    if ! $MAKE --no-print-directory "$target" > "$out/layout_$target.log" 2>&1; then
      note "layout: $target FAILED, see $out/layout_$target.log"
      return 1
    fi
    note "layout: $target ($(elapsed))"
  done
}
stepping_builds &
steppings=$!
if ! $MAKE --no-print-directory gds-grd_top > "$out/layout_top.log" 2>&1; then
  note "layout: top FAILED, see $out/layout_top.log"
  wait $steppings
  exit 1
fi
note "layout: top ($(elapsed))"
wait $steppings || failed=1

# Steppings that need the top's layout.
for target in $TOP_STEPPING_BUILDS; do
  if ! $MAKE --no-print-directory "$target" > "$out/layout_$target.log" 2>&1; then
    note "layout: $target FAILED, see $out/layout_$target.log"
    failed=1
  else
    note "layout: $target ($(elapsed))"
  fi
done
note "layout: every level of every stepping to GDS ($(elapsed))"

# SIGN-OFF
# A top's run reads its partitions' reports, so the partitions come first. The project's own
# checks run beside the tops' runs, one after another.
threads=$SIGNOFF_THREADS
signoff_runs $PARTITION_CONFIGS || failed=1
note "sign-off: partitions done ($(elapsed))"

own_checks() {
  local status=0 target
  for target in $OWN_CHECKS; do
    own_check "$target" || status=1
  done
  return $status
}
own_checks &
checks=$!
threads=$SIGNOFF_TOP_THREADS
signoff_runs $TOP_CONFIGS || failed=1
note "sign-off: tops done ($(elapsed))"
wait $checks || failed=1
note "own checks done ($(elapsed))"

note "whole sign-off: $(elapsed), $( [ $failed -eq 0 ] && echo "every level and check passed" || echo "FAILED")"
exit $failed
