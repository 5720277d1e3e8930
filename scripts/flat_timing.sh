#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--clock-tree] --top TOP.odb|TOP.v --partition PART.odb|PART.v"
  echo "       [--top-spef FILE --partition-spef FILE | --estimate] [--modes 'func shift'] [--hold-ps PS] [--work DIR]"
  exit 2
}

top=""
partition=""
top_spef=""
partition_spef=""
estimate=0
clock_tree=0
modes="func shift"
work=""
hold_ps=0
while [[ $# -gt 0 ]]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --partition-spef) partition_spef=$2; shift 2 ;;
    --estimate) estimate=1; shift ;;
    --clock-tree) clock_tree=1; shift ;;
    --modes) modes=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --hold-ps) hold_ps=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ -n $top && -n $partition ]] || usage
[[ -n $work ]] || work=build/checks/$([[ $clock_tree -eq 1 ]] && echo clock_tree || echo flat_timing)

fail() {
  echo "FAIL the check can't run: $1"
  exit 2
}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export KIT_DIR=$FLOW_HOME/platforms/asap7
export KIT_WITHDRAWN=fakeregfile_128x64
for tool in openroad sta; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# NETLISTS AND PARASITICS
# A database gives its netlist. Without SPEF, --estimate takes the
# placement parasitics that OpenROAD estimates from the same database, and
# every result is then an estimate.
prepare() {
  local level=$1 source=$2 spef=$3
  [[ -f $source ]] || fail "$source is missing"
  if [[ -z $spef && $estimate -eq 0 ]]; then
    fail "no SPEF for $level: give --${level}-spef, or --estimate for placement parasitics"
  fi
  [[ -z $spef || -f $spef ]] || fail "$spef is missing"
  if [[ $source == *.v ]]; then
    [[ -n $spef ]] || fail "placement parasitics need the database of $level, not a netlist"
    prepared=("$source" "$spef")
    return
  fi
  [[ $source == *.odb ]] || fail "$source is neither a netlist nor a database"
  local netlist=$work/$level.v
  local estimated=""
  if [[ -z $spef ]]; then
    estimated=$work/$level.placement.spef
    placement_parasitics=1
  fi
  cat > "$work/$level.tcl" <<TCL
source flow/kit.tcl
foreach lib [kit_cell_libs SS {L SL}] { read_liberty \$lib }
foreach macro [kit_macros] { read_liberty [kit_macro_lib \$macro] }
read_db $source
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
if {"$estimated" ne ""} {
  source \$::env(KIT_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $estimated
}
TCL
  openroad -no_init -no_splash -threads 4 -exit "$work/$level.tcl" > "$work/$level.log" 2>&1 \
    || fail "openroad could not read $source, see $work/$level.log"
  [[ -f $netlist ]] || fail "no netlist written from $source"
  [[ -z $estimated || -f $estimated ]] || fail "no placement parasitics from $source"
  prepared=("$netlist" "${spef:-$estimated}")
}

placement_parasitics=0
prepare top "$top" "$top_spef"
top_netlist=${prepared[0]}
top_spef=${prepared[1]}
prepare partition "$partition" "$partition_spef"
partition_netlist=${prepared[0]}
partition_spef=${prepared[1]}

# CHECKS
# Flat timing runs once for each mode and corner. The clock tree check runs
# once for each corner, on the partition alone and on the flat top.
export FLAT_ESTIMATE=$placement_parasitics FLAT_WORK=$work FLAT_HOLD_PS=$hold_ps
export FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef
export FLAT_PARTITION_NETLIST=$partition_netlist FLAT_PARTITION_SPEF=$partition_spef
cannot_run=0
failed=0
absent=0
run_sta() {
  local name=$1 script=$2
  shift 2
  env "$@" timeout 1800 sta -no_init -no_splash -threads 4 -exit "$script" > "$work/$name.log" 2>&1
  local result=$?
  grep -E "^(clock tree|flat timing|flavours|ESTIMATE|PASS|FAIL|N/A|note|read_spef)" "$work/$name.log"
  case $result in
    0) ;;
    1) failed=1 ;;
    3) absent=1 ;;
    *) cannot_run=1; echo "FAIL $name: sta stopped with $result, see $work/$name.log" ;;
  esac
}

if [[ $clock_tree -eq 1 ]]; then
  for corner in SS FF; do
    for level in partition top; do
      run_sta "$level.$corner" scripts/check_clock_tree.tcl CLOCK_LEVEL=$level CLOCK_CORNER=$corner
    done
  done
else
  for mode in $modes; do
    for corner in SS FF; do
      run_sta "$mode.$corner" scripts/flat_timing.tcl FLAT_MODE=$mode FLAT_CORNER=$corner
    done
  done
fi

title=$([[ $clock_tree -eq 1 ]] && echo "clock tree" || echo "flat timing")
note=$([[ $placement_parasitics -eq 1 ]] && echo " (estimate)")
if [[ $cannot_run -eq 1 ]]; then
  echo "$title: FAIL, a run could not complete$note"
  exit 2
elif [[ $absent -eq 1 ]]; then
  echo "$title: N/A, no clock tree$note"
  exit 3
elif [[ $failed -eq 1 ]]; then
  echo "$title: FAIL$note"
  exit 1
fi
echo "$title: PASS$note"
