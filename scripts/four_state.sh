#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 rtl|netlist" >&2
  echo "       $0 rtl --case FILE   (exits 0 only when the case fails the check)" >&2
  exit 2
}

mode=${1:-}
case_file=
[ "$mode" = rtl ] || [ "$mode" = netlist ] || usage
shift
if [ $# -gt 0 ]; then
  [ "$1" = --case ] && [ $# -eq 2 ] && [ "$mode" = rtl ] || usage
  case_file=$2
fi

fail() {
  echo "four_state.sh: $*" >&2
  exit 1
}

for tool in iverilog vvp jq timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
iverilog -V 2>/dev/null | head -1 | grep -q "version 13\." || fail "Icarus Verilog 13 is needed, found: $(iverilog -V 2>&1 | head -1)"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -f $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v ] || fail "no ASAP7 cell models in $cells"

work=build/four_state/$mode${case_file:+-$(basename "$case_file" .sed)}
rm -rf $work
mkdir -p $work

# design files
sources=()
if [ $mode = rtl ]; then
  [ -f design.json ] || fail "no design.json"
  rtl=$(jq -r '.files[]' design.json) || fail "design.json unreadable"
  target=
  if [ -n "$case_file" ]; then
    [ -f "$case_file" ] || fail "no case $case_file"
    target=$(sed -n 's/^# file: *//p' "$case_file")
    [ -n "$target" ] && [ -f "$target" ] || fail "$case_file names no file to change"
    cp "$target" $work/
    sed -i -f "$case_file" $work/$(basename "$target") || fail "$case_file does not apply"
    cmp -s "$target" $work/$(basename "$target") && fail "$case_file changes nothing in $target"
    diff "$target" $work/$(basename "$target") > $work/case.diff
  fi
  for file in $rtl; do
    case $file in
      rtl/sensor/thermal_droop_sensor.v) ;;
      "$target") sources+=($work/$(basename "$target")) ;;
      *) sources+=($file) ;;
    esac
  done
  sources+=($cells/asap7sc7p5t_SEQ_RVT_TT_220101.v)
else
  bank=build/l1c_bank/results/asap7/l1c_bank/base/1_2_yosys.v
  top=build/hyvinkaa_l1c/results/asap7/hyvinkaa_l1c/base/1_2_yosys.v
  [ -f $bank ] || fail "no bank netlist $bank"
  [ -f $top ] || fail "no top netlist $top"
  for file in $(jq -r '.files[]' design.json); do
    for netlist in $bank $top; do
      [ $file -nt $netlist ] && echo "four_state.sh: note: $netlist is older than $file"
    done
  done

  # both netlists define the clock gate wrapper, and Icarus has no libraries,
  # so the bank copies of shared modules are renamed
  cp $bank $work/l1c_bank.v
  for name in $(comm -12 <(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\)(.*/\1/p' $bank | sort) \
                         <(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\)(.*/\1/p' $top | sort)); do
    sed -i -E "s/^module $name\(/module l1c_bank_$name(/; s/^(\s+)$name /\1l1c_bank_$name /" $work/l1c_bank.v
  done
  sources+=($top $work/l1c_bank.v)

  # the kit models only the RVT cells, and the LVT and SLVT cells have the same
  # functions, so run-time copies under their names stand in for them
  kit=($cells/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
  for file in "${kit[@]}"; do
    [ -f "$file" ] || fail "missing $file"
    sources+=($file)
    for flavor in L SL; do
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" > $work/$(basename "$file" .v)_$flavor.v
      sources+=($work/$(basename "$file" .v)_$flavor.v)
    done
  done
fi

# the bench goes first so that its timescale holds for the files without one
files=(tests/four_state/l1c_four_state_tb.v "${sources[@]}" tb/models/fakeram_256x128.v
       tb/models/fakeregfile_64x64.v tb/models/fakeregfile_32x46.v tests/four_state/thermal_droop_sensor.v)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

echo "four_state.sh: compiling $mode into $work"
iverilog -g2012 -s l1c_four_state_tb -o $work/sim.vvp "${files[@]}" > $work/compile.log 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s $work/sim.vvp ]; then
  grep -v "sorry: ifnone\|warning:" $work/compile.log | head -20 >&2
  fail "compile failed (exit $status, log $work/compile.log)"
fi

limit=120
[ $mode = netlist ] && limit=3600
echo "four_state.sh: simulating"
timeout $limit vvp -n $work/sim.vvp > $work/sim.log 2>&1
status=$?
grep "^four-state:" $work/sim.log
[ $status -eq 124 ] && fail "simulation timed out after $limit s (log $work/sim.log)"
[ $status -ne 0 ] && fail "simulation crashed (exit $status, log $work/sim.log)"
last=$(tail -n 1 $work/sim.log)
echo "$last"

if [ -n "$case_file" ]; then
  case $last in
    "FOUR-STATE FAIL")
      grep -q "^four-state: .* unknown at" $work/sim.log || fail "$case_file fails the check, but not on an unknown value"
      echo "four_state.sh: $case_file fails the check, as it must"
      exit 0 ;;
    "FOUR-STATE PASS") fail "$case_file passes the check, which therefore misses it" ;;
  esac
else
  case $last in
    "FOUR-STATE PASS") exit 0 ;;
    "FOUR-STATE FAIL") exit 1 ;;
  esac
fi
fail "the final line is neither FOUR-STATE PASS nor FOUR-STATE FAIL (log $work/sim.log)"
