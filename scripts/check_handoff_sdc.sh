#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --level LEVEL [--level LEVEL] [--handoff DIR] [--modes 'func shift'] [--corners 'SS FF'] [--work DIR]"
  exit 2
}

levels=()
handoff=build/handoff
modes=""
corners=""
work=build/checks/handoff_sdc
while [[ $# -gt 0 ]]; do
  case $1 in
    --level) levels+=("$2"); shift 2 ;;
    --handoff) handoff=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ ${#levels[@]} -gt 0 ]] || usage

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
command -v openroad >/dev/null || { echo "FAIL the check can't run: openroad is not installed"; exit 2; }
rm -rf "$work"
mkdir -p "$work"

cannot_run=0
failed=0
skip() {
  echo "FAIL the check can't run: $1"
  cannot_run=1
}

# SETTINGS
# Corners, flavours, SRAMs, hardened blocks and modes as the level's make sets them.
flow_setting() {
  make --no-print-directory -s -f flow/settings/common.mk -f flow/settings/$1.mk --eval "show: ; @echo \$($2)" show
}

load_settings() {
  local level=$1 name value
  [[ -f flow/settings/$level.mk ]] || { skip "no flow settings for $level"; return 1; }
  for name in KIT_DIR KIT_CORNERS KIT_VTS KIT_WITHDRAWN SYNTH_BLACKBOXES HANDOFF_MODES; do
    value=$(flow_setting $level $name) || { skip "the flow settings of $level can't be read"; return 1; }
    export "$name=$value"
  done
  [[ -n $KIT_CORNERS && -n $KIT_VTS && -n $HANDOFF_MODES ]] || { skip "the flow settings of $level name no corners, flavours or modes"; return 1; }
}

# SESSIONS
# Each SDC is timed in an OpenROAD session of its own with one corner loaded,
# the committed one first, and the hand-off's session compares the two.
session() {
  local level=$1 mode=$2 corner=$3 side=$4 sdc=$5 against=$6
  local name=$level.$mode.$corner.$side
  local start=$SECONDS
  env CHECK_LEVEL=$level CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SIDE=$side CHECK_SDC=$sdc CHECK_BUILD=build/$level \
    CHECK_HANDOFF=$handoff/$level CHECK_LIBERTY=$work/liberty CHECK_FIGURES=$work/$name.figures CHECK_AGAINST=$against \
    timeout 1800 openroad -no_init -no_splash -threads 4 -exit scripts/check_handoff_sdc.tcl > "$work/$name.log" 2>&1
  local result=$?
  grep -E "^(PASS|FAIL|  |$level )" "$work/$name.log"
  echo "$level $mode $side SDC at $corner: $((SECONDS - start)) s"
  if [[ $result -eq 1 && $side == hand-off ]] && grep -q "^FAIL $level $mode at $corner: " "$work/$name.log"; then
    failed=1
  elif [[ $result -ne 0 ]]; then
    cannot_run=1
    echo "FAIL $level $mode at $corner, $side SDC: openroad stopped with $result, see $work/$name.log"
  fi
  return $result
}

for level in "${levels[@]}"; do
  load_settings "$level" || continue
  [[ -f build/$level/final.odb ]] || { skip "build/$level/final.odb is missing"; continue; }
  level_corners=${corners:-$KIT_CORNERS}
  unknown=$(for corner in $level_corners; do [[ " $KIT_CORNERS " == *" $corner "* ]] || echo "$corner"; done)
  [[ -z $unknown ]] || { skip "$(echo $unknown) not among the corners $KIT_CORNERS of $level"; continue; }
  compared=()
  for mode in ${modes:-$HANDOFF_MODES}; do
    committed=constraints/$level.$mode.sdc
    [[ -f $committed ]] || { skip "$committed is missing"; continue; }
    for corner in $level_corners; do
      written=$handoff/$level/$level.$mode.$corner.sdc
      compared+=("$written")
      [[ -f $written ]] || { skip "$written is missing"; continue; }
      session "$level" "$mode" "$corner" committed "$committed" "" || continue
      session "$level" "$mode" "$corner" hand-off "$written" "$work/$level.$mode.$corner.committed.figures"
    done
  done

  # An SDC of an earlier hand-off would go out unchecked.
  [[ -n $modes || -n $corners ]] && continue
  for file in "$handoff/$level"/*.sdc; do
    [[ -e $file ]] || continue
    [[ " ${compared[*]} " == *" $file "* ]] && continue
    echo "FAIL $file is in the hand-off, but is no SDC of a mode and corner of $level"
    failed=1
  done
done

if [[ $cannot_run -eq 1 ]]; then
  echo "hand-off SDC: FAIL, a session could not complete"
  exit 2
elif [[ $failed -eq 1 ]]; then
  echo "hand-off SDC: FAIL"
  exit 1
fi
echo "hand-off SDC: PASS"
