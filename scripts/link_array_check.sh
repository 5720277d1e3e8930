#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
work=build/checks/link_array
jobs=6
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--work DIR] [-j JOBS]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL the check can't run: $1"
  exit 2
}

command -v verilator >/dev/null || fail "verilator is not installed"
[[ -d $rtl ]] || fail "no RTL folder $rtl"
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# The top's file list, read from the RTL folder given, then the bench and its runs.
files=()
while read -r name; do
  [[ -f $rtl/$(basename "$name") ]] || fail "$rtl has no $(basename "$name")"
  files+=("$rtl/$(basename "$name")")
done < <(python3 flow/design_files.py etm_top) || fail "no file list for etm_top"
[[ ${#files[@]} -gt 0 ]] || fail "empty file list for etm_top"

mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[[ ${#bench[@]} -gt 0 && ${#runs[@]} -gt 0 ]] || fail "no bench in design.json"

checks=tests/cases/link_array/link_array_checks.sv
[[ -f $checks ]] || fail "no assertions $checks"


# BUILD
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j "$jobs" --Mdir "$work/obj" --top-module etm_tb -o bench \
  "${files[@]}" models/fakeregfile_64x64.sv models/fakeram_256x64.sv scripts/icg_model.sv "${bench[@]}" "$checks" \
  > "$work/build.log" 2>&1 || { grep -m 10 "%Error" "$work/build.log"; fail "verilator failed, see $work/build.log"; }

# RUNS
# The bench's own runs, with the assertions bound into every partition's queue table.
for index in "${!runs[@]}"; do
  echo "$index ${runs[$index]}"
done | xargs -P "$jobs" -L 1 bash -c \
  'index=$0; timeout 300 '"$work"'/obj/bench +verilator+seed+1 +verilator+rand+reset+1 "$@" +period_ns=1.111 \
     > '"$work"'/run$index.log 2>&1'

status=0
for index in "${!runs[@]}"; do
  log=$work/run$index.log
  if grep -q "Assertion failed" "$log"; then
    echo "FAIL ${runs[$index]}: $(grep -m 1 -o 'Assertion failed in [^:]*' "$log")"
    status=1
  elif [[ $(grep "^BENCH " "$log" | tail -1) != "BENCH PASS" ]]; then
    echo "FAIL ${runs[$index]}: no BENCH PASS, see $log"
    status=1
  fi
done

# A pass must have checked something in each assertion.
read -r used guarded < <(cat "$work"/run*.log | awk '/^link array checks:/ { used += $4; guarded += $7 } END { print used + 0, guarded + 0 }')
echo "link array: ${#runs[@]} runs, $used link reads that a pop uses, $guarded cycles with the write guard but no admission"
if [[ $status -ne 0 ]]; then
  echo "link array: FAIL"
  exit 1
fi
if [[ $used -eq 0 || $guarded -eq 0 ]]; then
  echo "link array: FAIL (an assertion was never exercised)"
  exit 1
fi
echo "link array: PASS"
exit 0
