#!/usr/bin/env bash
# Each own check fails on its bad inputs, for the reason given. The bad databases are
# made from the placed levels (CASE_STAGE), the flat timing and partition budget cases
# from the routed parasitics (ROUTED_STAGE), and a few checks are run on the placed
# levels as they are.
set -u
cd "$(dirname "$0")/../.."
stage=${CASE_STAGE:-3_place}
routed=${ROUTED_STAGE:-6_final}
logs=build/own_checks/cases
mkdir -p $logs
status=0

run() {
  make --no-print-directory "$@"
}

# expect pass|fail NAME PATTERN COMMAND...
expect() {
  local want=$1 name=$2 pattern=$3 log=$logs/$2.log got
  shift 3
  if "$@" > $log 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ $got = $want ] && grep -q -- "$pattern" $log; then
    echo "own_checks.sh: $name: $got with '$pattern', as expected"
  else
    echo "own_checks.sh: $name: $got, expected $want with '$pattern' (see $log)"
    status=1
  fi
}

# make_case LEVEL SCRIPT BAD [VARIABLES]
make_case() {
  local level=$1 script=$2 bad=$3
  shift 3
  run own-case-odb CASE_LEVEL=$level CASE_SCRIPT=$script CASE_SOURCE=$stage.odb CASE_BAD=$bad.odb \
    CASE_ARGS="$*" > $logs/make_$bad.log 2>&1 || { echo "own_checks.sh: $bad not made (see $logs/make_$bad.log)"; status=1; }
}

# scan shift: a link swapped between two bank chains, a link cut, and the sensor_clk
# chain with a rising-edge flop stitched ahead of a falling-edge one (make top-misplace)
make_case l1c_bank scan_break.tcl ${stage}_scan_swap SCAN_CASE=swap
make_case l1c_bank scan_break.tcl ${stage}_scan_cut SCAN_CASE=cut
expect pass scan_bank "bank passes, 4 chains" run scan-shift-bank BANK_STAGE=$stage
expect fail scan_swap "FAIL chain 1 expected" run scan-shift-bank BANK_STAGE=${stage}_scan_swap
expect fail scan_cut "FAIL chain 0 expected .* shows no shifted pattern" run scan-shift-bank BANK_STAGE=${stage}_scan_cut
run top-misplace > $logs/make_misplaced.log 2>&1 || { echo "own_checks.sh: no misplaced top"; status=1; }
expect fail scan_sensor_order "FAIL chain 40 expected 40 flops" run scan-shift-top TOP_STAGE=3_place_misplaced BANK_STAGE=$stage

# flat timing: no parasitics, and the bank's routed parasitics thirty times too heavy
expect fail flat_missing "FAIL missing .*$stage" run flat-timing-func-slow OWN_STAGE=$stage
heavy=build/own_checks/cases/l1c_bank_heavy.spef
awk -f tests/cases/flat_heavy_spef.awk build/l1c_bank/results/asap7/l1c_bank/base/$routed.spef > $heavy \
  || echo "own_checks.sh: no routed bank parasitics for the heavy case"
expect fail flat_heavy "FAIL func  slow setup" run flat-timing-func-slow OWN_STAGE=$routed FLAT_BANK_SPEF=$PWD/$heavy

# partition budgets: no parasitics, and the boundary nets of each level's routed
# parasitics ten times too heavy, the bank's ports on the bank and the bank pins at the top
expect fail budget_missing "FAIL missing .*$stage.spef" run partition-budgets OWN_STAGE=$stage
for level in l1c_bank:bank hyvinkaa_l1c:top; do
  awk -v side=${level#*:} -v scale=10 -f tests/cases/budget_boundary_spef.awk \
    build/${level%:*}/results/asap7/${level%:*}/base/$routed.spef > $logs/${level%:*}_boundary.spef \
    || { echo "own_checks.sh: no routed ${level%:*} parasitics for the boundary case"; status=1; }
done
expect fail budget_bank_boundary "l1c_bank .* MISS" run partition-budgets OWN_STAGE=$routed \
  BUDGET_BANK_SPEF=$PWD/$logs/l1c_bank_boundary.spef
expect fail budget_top_boundary "u_bank[0-7] .* MISS" run partition-budgets OWN_STAGE=$routed \
  BUDGET_TOP_SPEF=$PWD/$logs/hyvinkaa_l1c_boundary.spef

# SLVT share
make_case l1c_bank slvt_swap.tcl ${stage}_slvt
expect pass slvt_bank "SLVT" run slvt-check-bank BANK_STAGE=$stage
expect fail slvt_swap "FAIL l1c_bank ${stage}_slvt.odb" run slvt-check-bank BANK_STAGE=${stage}_slvt

# IR drop at the sensor
expect fail sensor_ir_high "FAIL worst" run sensor-ir SENSOR_IR_MAPS=tests/cases/sensor_ir_high

# droop latency and sensor interface, with parasitics estimated from placement
make_case hyvinkaa_l1c droop_far_stages.tcl ${stage}_droop_far
make_case hyvinkaa_l1c trim_rising.tcl ${stage}_trim_rising
expect pass droop "core cycles (at most 4)" run droop-latency TOP_STAGE=$stage TIMING_SPEF=placement
expect fail droop_far "FAIL slow: .* core cycles" run droop-latency TOP_STAGE=${stage}_droop_far TIMING_SPEF=placement
expect pass sensor_timing "slow corner passes" run sensor-timing-slow TOP_STAGE=$stage TIMING_SPEF=placement
expect fail trim_rising "FAIL trim   hold" run sensor-timing-slow TOP_STAGE=${stage}_trim_rising TIMING_SPEF=placement

# routed utilization of the bank and plain channels of the top, on copies named as routed
make_case l1c_bank bank_overfull.tcl 6_final_overfull
make_case hyvinkaa_l1c top_wide_channel.tcl 6_final_wide_channel
expect fail bank_overfull "utilization .* is above the target of 52%" run routed-check-bank BANK_STAGE=6_final_overfull

# a signal wire above the bank's highest signal layer, on a copy of the routed bank
run own-case-odb CASE_LEVEL=l1c_bank CASE_SCRIPT=route_above.tcl CASE_SOURCE=$routed.odb CASE_BAD=${routed}_above.odb \
  CASE_ARGS=ABOVE_LAYER=M6 > $logs/make_${routed}_above.log 2>&1 || { echo "own_checks.sh: ${routed}_above not made"; status=1; }
expect pass bank_routed_layers "floorplan_check: stage 6_final passes" run routed-check-bank BANK_STAGE=$routed
expect fail bank_route_above "route_above_probe is routed on M6" run routed-check-bank BANK_STAGE=${routed}_above
expect fail top_wide_channel "the channel west of u_bank1 is" run routed-check-top TOP_STAGE=6_final_wide_channel

exit $status
