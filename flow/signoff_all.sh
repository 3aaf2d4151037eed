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

[[ $CHECK_JOBS =~ ^[1-9][0-9]*$ ]] || { echo "signoff: SIGNOFF_CHECK_JOBS must be a count of lanes, not '$CHECK_JOBS'"; exit 1; }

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

# OWN CHECKS
# Many checks reach the same stamped inputs (the steppings' RTL copies, A0's netlists, the cell
# models, the B1 top's GDS), whose stamps are rewritten on every call, so two makes would write
# them at once. They are built once, serially, and each check's make takes them as they lie (-o).
old_inputs=()
for input in $CHECK_INPUTS; do
  old_inputs+=(-o "$input")
done

own_check() {
  local target=$1
  local log=$out/own_$target.log
  if $MAKE --no-print-directory "${old_inputs[@]}" "$target" > "$log" 2>&1; then
    note "own check $target: pass ($(elapsed))"
  else
    note "own check $target: FAILED ($(elapsed)), see $log"
    return 1
  fi
}

# A lane holds the checks that share a build folder, in their listed order: those of the stepping
# that a target names (c0-checks, eq-b1, check-d0-gating), or of A0 when it names none. The
# hand-off and the checks that read its views form a lane of their own.
lane_of() {
  local stepping='-([a-z][0-9])-'
  case $1 in
    *handoff*|check-*-pins|check-*-pins-selftest|check-*-unchanged) echo handoff ;;
    *) if [[ -$1- =~ $stepping ]]; then echo "${BASH_REMATCH[1]}"; else echo a0; fi ;;
  esac
}

run_lane() {
  local target
  for target in "$@"; do
    own_check "$target"
  done
}

# A check passes only on its own pass line, so one that never ran counts as failed.
own_checks() {
  local -A lane_targets=()
  local lanes=() lane target running=0 sizes=""
  for target in $OWN_CHECKS; do
    lane=$(lane_of "$target")
    [ -n "${lane_targets[$lane]:-}" ] || lanes+=("$lane")
    lane_targets[$lane]+=" $target"
  done
  for lane in "${lanes[@]}"; do
    set -- ${lane_targets[$lane]}
    sizes+=" $lane ($#)"
  done
  note "own checks: ${#lanes[@]} lanes, $CHECK_JOBS at a time:$sizes"

  if [ -z "$CHECK_INPUTS" ] || $MAKE --no-print-directory $CHECK_INPUTS > "$out/own_inputs.log" 2>&1; then
    for lane in "${lanes[@]}"; do
      if [ $running -ge "$CHECK_JOBS" ]; then
        wait -n
        running=$((running - 1))
      fi
      run_lane ${lane_targets[$lane]} &
      running=$((running + 1))
    done
    wait
  else
    note "own checks: their shared inputs FAILED, see $out/own_inputs.log"
  fi

  local list="" passed=0 count=0
  for target in $OWN_CHECKS; do
    count=$((count + 1))
    if grep -q "^own check $target: pass " "$summary"; then
      list+=$'\n'"  $target: pass"
      passed=$((passed + 1))
    elif grep -q "^own check $target: FAILED " "$summary"; then
      list+=$'\n'"  $target: FAILED"
    else
      list+=$'\n'"  $target: FAILED, did not run"
    fi
  done
  note "own checks in their listed order:$list"
  note "own checks: $passed of $count passed ($(elapsed))"
  [ $passed -eq $count ]
}

# OWN CHECKS ALONE
# On a build that a whole run has left: OWN_CHECKS_ONLY=1 make signoff. Its layouts must be
# current, or a lane that finds one stale rebuilds it while other lanes read it.
if [ -n "${OWN_CHECKS_ONLY:-}" ]; then
  own_checks || failed=1
  note "own checks alone: $(elapsed), $( [ $failed -eq 0 ] && echo "every check passed" || echo "FAILED")"
  exit $failed
fi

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
# checks run in their lanes beside the tops' runs.
threads=$SIGNOFF_THREADS
signoff_runs $PARTITION_CONFIGS || failed=1
note "sign-off: partitions done ($(elapsed))"

own_checks &
checks=$!
threads=$SIGNOFF_TOP_THREADS
signoff_runs $TOP_CONFIGS || failed=1
note "sign-off: tops done ($(elapsed))"
wait $checks || failed=1
note "own checks done ($(elapsed))"

note "whole sign-off: $(elapsed), $( [ $failed -eq 0 ] && echo "every level and check passed" || echo "FAILED")"
exit $failed
