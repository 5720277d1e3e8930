#!/usr/bin/env bash
# Configuration address decode: the bench tests/config_decode/etm_decode_tb.sv must pass on the RTL
# and must fail on each decode fault in the cases folder (default tests/cases/config_decode), each a
# sed script applied to a copy of the RTL.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
work=build/checks/config_decode
cases_dir=tests/cases/config_decode
jobs=12
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --cases) cases_dir=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--work DIR] [--cases DIR] [-j JOBS]"; exit 2 ;;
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
names=()
while read -r name; do
  names+=("$(basename "$name")")
done < <(python3 flow/design_files.py etm_top) || fail "no file list for etm_top"
[[ ${#names[@]} -gt 0 ]] || fail "empty file list for etm_top"
for name in "${names[@]}"; do
  [[ -f $rtl/$name ]] || fail "$rtl has no $name"
done

mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[[ ${#bench[@]} -gt 0 ]] || fail "no bench in design.json"
decode=tests/config_decode/etm_decode_tb.sv
[[ -f $decode ]] || fail "no bench $decode"
cases=("$cases_dir"/*.sed)
[[ -f ${cases[0]} ]] || fail "no fault cases in $cases_dir"

# One design per variant: the RTL given, and one copy of it for each fault, which must change it.
variants=(rtl)
mkdir -p "$work/rtl"
cp "${names[@]/#/$rtl/}" "$work/rtl/"
for case in "${cases[@]}"; do
  variant=$(basename "$case" .sed)
  mkdir -p "$work/$variant"
  cp "$work/rtl/"* "$work/$variant/"
  for name in "${names[@]}"; do
    sed -i -f "$case" "$work/$variant/$name"
  done
  cmp -s <(cat "$work/rtl/"*) <(cat "$work/$variant/"*) && fail "$case changes nothing in $rtl"
  variants+=("$variant")
done

# BUILD AND RUN
# Each variant is built and run on its own; the variants go side by side.
per_build=$(( jobs / ${#variants[@]} ))
[[ $per_build -ge 1 ]] || per_build=1
printf '%s\n' "${variants[@]}" | xargs -P "${#variants[@]}" -I {} bash -c '
  variant={}
  dir='"$work"'/$variant
  files=()
  for name in '"${names[*]}"'; do files+=("$dir/$name"); done
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j '"$per_build"' --Mdir "$dir/obj" \
    --top-module etm_decode_tb -o bench "${files[@]}" models/fakeregfile_64x64.sv models/fakeram_256x64.sv \
    scripts/icg_model.sv '"${bench[*]}"' '"$decode"' > "$dir/build.log" 2>&1 || exit 0
  timeout 300 "$dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=decode +period_ns=1.111 \
    > "$dir/run.log" 2>&1
  echo $? > "$dir/run.status"
'

# VERDICTS
# A variant's outcome is the bench's last BENCH line, after a build and a run that ended.
outcome() {
  local dir=$work/$1
  [[ -x $dir/obj/bench ]] || { echo "unbuilt"; return; }
  [[ -f $dir/run.status ]] || { echo "unrun"; return; }
  [[ $(cat "$dir/run.status") -eq 124 ]] && { echo "timeout"; return; }
  local last
  last=$(grep "^BENCH " "$dir/run.log" | tail -1)
  case $last in
    "BENCH PASS") grep -q "%Error\|Assertion failed" "$dir/run.log" && echo "fail" || echo "pass" ;;
    "BENCH FAIL"*) echo "fail" ;;
    *) echo "crash" ;;
  esac
}

status=0
for variant in "${variants[@]}"; do
  result=$(outcome "$variant")
  case $result in
    unbuilt) fail "verilator failed on $variant, see $work/$variant/build.log" ;;
    unrun | timeout | crash) fail "the bench did not end on $variant ($result), see $work/$variant/run.log" ;;
  esac
  first=$(grep -m 1 -i "fail\|error" "$work/$variant/run.log" | cut -c 1-160)
  if [[ $variant == rtl ]]; then
    if [[ $result == pass ]]; then
      echo "$rtl: BENCH PASS, $(grep -m 1 "reads answered" "$work/rtl/run.log" | sed 's/^summary: //')"
    else
      echo "FAIL $rtl: the bench fails: $first"
      status=1
    fi
  elif [[ $result == fail ]]; then
    echo "fault $variant: caught: $first"
  else
    echo "FAIL fault $variant: not caught, the bench passes"
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "config decode: FAIL"
  exit 1
fi
echo "config decode: PASS, the bench passes on $rtl and catches ${#cases[@]} of ${#cases[@]} faults"
exit 0
