#!/usr/bin/env bash
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$model_dir/.." && pwd)/build/model
mode=${1:-check}
threads=4
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build"

# Copies a model to build/model/NAME.m with constants overridden (CONSTANT=VALUE).
prepare() {
  local name=$1 source=$2
  shift 2
  cp "$model_dir/$source.m" "$build/$name.m"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if [ "$(grep -c "^  $constant : " "$build/$name.m")" != 1 ]; then
      echo "model: $source.m has no single constant $constant" >&2
      return 1
    fi
    sed -i "s/^\(  $constant : \)[^;]*;/\1$value;/" "$build/$name.m"
  done
}

# Generates, compiles and runs one model. Sets status to pass, fail or error.
verify() {
  local name=$1
  shift
  status=error
  states=0
  seconds=0
  message=""
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off "$@" \
      "$build/$name.m" -o "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
    message="rumur failed, see build/model/$name.rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -pthread "$build/$name.c" -o "$build/$name" > "$build/$name.cc.log" 2>&1; then
    message="cc failed, see build/model/$name.cc.log"
    return
  fi

  local start end code=0
  start=$(date +%s.%N)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || code=$?
  end=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' "$build/$name.log" | tail -n 1)
  states=${states:-0}

  if [ "$code" = 124 ]; then
    message="stopped after $limit s"
  elif [ "$code" = 0 ] && grep -q "No error found" "$build/$name.log"; then
    status=pass
  elif grep -q "error(s) found" "$build/$name.log"; then
    status=fail
    message=$(grep -m 1 -E "Assertion failed|invariant .* failed|liveness property|deadlock|read of undefined|out of range|not hit" \
      "$build/$name.log" | sed 's/^[[:space:]]*//; s/^.*: \([^:]*\)$/\1/; s/:$//' || true)
  else
    message="verifier exit $code, see build/model/$name.log"
  fi
}

failures=0

case "$mode" in
  check)
    # name; model; constant settings
    while IFS=';' read -r name source settings; do
      # shellcheck disable=SC2086
      prepare "$name" "$source" $settings
      verify "$name"
      if [ "$status" = pass ]; then
        printf '%-18s pass  %8s states  %6s s\n' "$name" "$states" "$seconds"
      else
        printf '%-18s %s  %8s states  %6s s  %s\n' "$name" "$status" "$states" "$seconds" "$message"
        failures=$((failures + 1))
      fi
    done << 'MODELS'
pointer;pointer;
link;link;
credit;credit;
credit_two_ports;credit;PORTS=2 UNICAST_SHARE=1 FILL_THRESHOLD=1 MULTICAST_SHARE=1 MULTICAST_THRESHOLD=1 MAX_COPIES=1 MAX_BUCKET=1 STAGING_DEPTH=2 CREDIT_LIMIT=2
credit_floor;credit;MULTICAST_SHARE=3 MULTICAST_THRESHOLD=3 MAX_COPIES=3
MODELS
    ;;

  broken)
    # name; model; expected failure; constant settings
    while IFS=';' read -r name source expected settings; do
      # shellcheck disable=SC2086
      prepare "$name" "$source" $settings
      verify "$name" --symmetry-reduction off
      if [ "$status" = fail ] && grep -q -E "$expected" "$build/$name.log"; then
        printf '%-30s fails as expected  %8s states  %6s s  %s\n' "$name" "$states" "$seconds" "$message"
      else
        printf '%-30s NOT SHOWN (%s)  %s\n' "$name" "$status" "$message"
        failures=$((failures + 1))
      fi
    done << 'VARIANTS'
pointer_no_r1;pointer;pop reads an undefined head|popped slot is not in its;FIX_R1=false
pointer_no_r2;pointer;pop reads an undefined head|popped slot is not in its;FIX_R2=false
pointer_no_r3;pointer;popped slot is not in its|out of order;FIX_R3=false
pointer_list_before_pop;pointer;popped slot is not in its;ADMIT_AFTER_POP=false
pointer_not_full_claim;pointer;in a store that is not full;CLAIM_NOT_FULL=true
link_no_r4;link;watched descriptor;FIX_R4=false
link_no_r5;link;liveness property "every descriptor leaves" violated;FIX_R5=false
link_three_copies;link;liveness property "every descriptor leaves" violated;MAX_COPIES=3
credit_no_outstanding;credit;credited unicast descriptor dropped;COUNT_OUTSTANDING=false CHECK_BOUNDS=false
credit_headroom_before_credit;credit;credited unicast descriptor dropped;HEADROOM_AFTER_CREDIT=false CHECK_BOUNDS=false
credit_fill_late;credit;credited unicast descriptor dropped;CREDIT_FILL_ON_TIME=false CHECK_BOUNDS=false
credit_threshold_above_share;credit;credited unicast descriptor dropped;FILL_THRESHOLD=3
walker_no_space;credit;multicast copy dropped;SPACE_CHECK=false CHECK_BOUNDS=false
walker_space_before_issue;credit;multicast copy dropped;SPACE_AFTER_ISSUE=false CHECK_BOUNDS=false
walker_fill_late;credit;multicast copy dropped;WALKER_FILL_ON_TIME=false CHECK_BOUNDS=false
walker_threshold_above_share;credit;multicast copy dropped;MULTICAST_THRESHOLD=3
walker_threshold_below_copies;credit;liveness property "every descriptor leaves and both loops return to rest" violated;MAX_COPIES=3
VARIANTS
    ;;

  *)
    echo "usage: model/run.sh [check|broken]" >&2
    exit 2
    ;;
esac

exit $((failures > 0))
