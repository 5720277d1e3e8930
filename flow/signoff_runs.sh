#!/bin/bash
# make signoff and make release (argument: signoff or release).
#
# Each level's runs start as soon as its layout is built, so that they
# overlap the next step: the partition's beside the top's flow, the top's
# beside the hand-off and the project's checks, two of which read the
# hand-off. The top's levels check reads the partition's run, so the top's
# runs start after the partition's end. Every step runs; the script fails if
# any does.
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
step "hand-off"
$make handoff || status=1
step "project checks"
$make checks || status=1
finish etm_top
step "end, status $status"
exit $status
