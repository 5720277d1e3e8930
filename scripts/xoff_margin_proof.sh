#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
work=build/checks/xoff_margin
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--work DIR]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL the check can't run: $1"
  exit 2
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
yosys -p "help read_slang" >/dev/null 2>&1 || fail "yosys has no read_slang"
[[ -d $rtl ]] || fail "no RTL folder $rtl"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# SOURCES
# The configuration names its files from the repository root, so the RTL folder given is laid out the same way.
source=$work/source
mkdir -p "$source/rtl" "$source/models" "$source/scripts/xoff_margin"
for name in etm_pkg.sv etm_clock_gate.sv etm_ram_1r1w_64x64.sv etm_reset_sync.sv etm_fabric_rx.sv etm_repl_queue.sv \
  etm_credit_gen.sv; do
  [[ -f $rtl/$name ]] || fail "$rtl has no $name"
  cp "$rtl/$name" "$source/rtl/"
done
cp models/fakeregfile_64x64.sv "$source/models/" || fail "no macro model"
cp scripts/icg_model.sv "$source/scripts/" || fail "no clock gate model"
cp scripts/xoff_margin/formal_clock.v scripts/xoff_margin/xoff_margin.sv scripts/xoff_margin/xoff_margin.sby \
  "$source/scripts/xoff_margin/" || fail "no proof sources in scripts/xoff_margin"

# PROOF AND FULL QUEUE
# Both tasks run at once, with two solver processes for the proof and one for the cover.
(cd "$source" && timeout 900 sby -f -j 4 --prefix "$work/run" scripts/xoff_margin/xoff_margin.sby prove reach) \
  > "$work/sby.log" 2>&1
code=$?
[[ $code -eq 124 ]] && fail "sby timed out after 900 s, see $work/sby.log"

prove=$(cut -d " " -f 1 "$work/run_prove/status" 2>/dev/null)
reach=$(cut -d " " -f 1 "$work/run_reach/status" 2>/dev/null)
[[ -n $prove && -n $reach ]] || fail "sby gave no status (exit $code), see $work/sby.log"
[[ $prove == ERROR || $reach == ERROR ]] && fail "sby stopped on an error, see $work/sby.log"
[[ $prove == TIMEOUT || $reach == TIMEOUT ]] && fail "sby timed out, see $work/sby.log"

# The solver counts two steps per clock cycle.
case $prove in
  PASS)
    echo "proof: PASS, every assertion holds by k-induction"
    ;;
  FAIL)
    trace=$(grep -m 1 -o "counterexample trace \[basecase\]: .*" "$work/run_prove/logfile.txt" | sed "s/.*: //")
    grep -o "failed assertion .* step [0-9]*$" "$work/run_prove/logfile.txt" | sort -u | while read -r line; do
      step=${line##* }
      echo "FAIL ${line% at *} in cycle $(((step + 1) / 2)) (step $step)"
    done
    echo "proof: FAIL, counterexample in $trace"
    ;;
  *)
    echo "proof: FAIL, undecided ($prove), see $work/run_prove/logfile.txt"
    ;;
esac

if [[ $reach == PASS ]]; then
  step=$(grep -m 1 -o "reached cover statement .* step [0-9]*$" "$work/run_reach/logfile.txt" | awk '{ print $NF }')
  echo "full queue: reached in cycle $(((step + 1) / 2)) (step $step)"
else
  echo "full queue: not reached ($reach), so the proof may hold for want of traffic"
fi

if [[ $prove == PASS && $reach == PASS ]]; then
  echo "xoff margin: PASS"
  exit 0
fi
echo "xoff margin: FAIL"
exit 1
