#!/usr/bin/env bash
# The flow gate passes on the bank after global placement and fails on a constraint
# that matches nothing, on unconstrained endpoints and on overlapping macros.
set -u
cd "$(dirname "$0")/../.."
log=build/l1c_bank/gate_test.log
status=0

expect() {
  local want=$1 pattern=$2 got
  shift 2
  if make --no-print-directory bank-gate "$@" > "$log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ] && grep -q -- "$pattern" "$log"; then
    echo "gate.sh: $* $got, as expected"
  else
    echo "gate.sh: $* $got, expected $want with '$pattern' (see $log)"
    status=1
  fi
}

make --no-print-directory bank-shift-sram > "$log" 2>&1 || { echo "gate.sh: no shifted bank"; exit 1; }
expect pass "passes" GATE_ODB=3_3_place_gp.odb
expect fail "no_such_register/D' not found" GATE_ODB=3_3_place_gp.odb ORFS_ARGS=SDC_FILE=$PWD/tests/cases/unmatched.sdc
expect fail "unconstrained endpoints" GATE_ODB=3_3_place_gp.odb ORFS_ARGS=SDC_FILE=$PWD/tests/cases/unconstrained.sdc
expect fail "overlaps" GATE_ODB=3_3_place_gp_shifted.odb
exit $status
