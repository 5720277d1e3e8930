#!/bin/bash
# make signoff and make release (argument: signoff or release).
#
# Builds 1.1's partition and top and the fix, runs `signoff run` on each of
# the three configurations (and `signoff run --release` beside each in a
# release), the project's checks on 1.1 and on the fix, and the fix's
# hand-off. Each level's runs start as soon as its layout is built, so that
# they overlap the next level's flow:
#   1. the partition's layout;
#   2. the partition's runs, beside the top's flow;
#   3. 1.1's top's runs, beside the fix stage and then 1.1's checks;
#   4. the fix's runs, beside the fix's checks and then its hand-off.
# The top's levels check reads the partition's run, so step 3 starts after
# the partition's runs end. Every step runs; the script fails if any does.
set -uo pipefail
mode=$1
case $mode in
  signoff | release) ;;
  *) echo "signoff_runs.sh: signoff or release, not '$mode'" >&2; exit 2 ;;
esac
jobs=${SIGNOFF_JOBS:?}
make="make --no-print-directory"
status=0
declare -A runs

step() {
  echo "=== $(date -u '+%H:%M:%S') $*"
}

# Starts a level's run, and its release run beside it in a release.
start() {
  local level=$1
  step "signoff run $level"
  signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" > "build/signoff/$level.log" 2>&1 &
  runs[$level]=$!
  if [ "$mode" = release ]; then
    signoff run "signoff/$level.toml" -j "$jobs" --release --out "build/signoff/$level-release" \
      > "build/signoff/$level-release.log" 2>&1 &
    runs[$level-release]=$!
  fi
}

# Waits for a level's runs and prints their verdicts.
finish() {
  local level=$1 run
  for run in "$level" $([ "$mode" = release ] && echo "$level-release"); do
    wait "${runs[$run]}" || status=1
    echo "$run: $(tail -n 1 "build/signoff/$run.log")"
  done
}

mkdir -p build/signoff

step "partition layout"
$make part-final part-abstract || exit 1

start etm_partition
step "top layout"
$make top-final || { finish etm_partition; exit 1; }
finish etm_partition

$make bump-check || exit 1
start etm_top
step "fix stage"
if $make fix; then
  step "checks of 1.1"
  $make checks || status=1
  finish etm_top
  start etm_top_mcast_floor
  step "checks of the fix"
  $make fix-checks || status=1
  step "hand-off of the fix"
  $make fix-handoff || status=1
  finish etm_top_mcast_floor
else
  status=1
  finish etm_top
fi
step "end, status $status"
exit $status
