#!/usr/bin/env bash
# The floorplan check passes on the bank after global placement and fails on a copy with
# one data SRAM rotated and on a flow configuration that routes above M5.
set -u
cd "$(dirname "$0")/../.."
log=build/l1c_bank/floorplan_check_test.log
status=0

expect() {
  local want=$1 pattern=$2 got
  shift 2
  if make --no-print-directory bank-check "$@" > "$log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ] && grep -q -- "$pattern" "$log"; then
    echo "floorplan_check.sh: $* $got, as expected"
  else
    echo "floorplan_check.sh: $* $got, expected $want with '$pattern' (see $log)"
    status=1
  fi
}

make --no-print-directory bank-rotate-sram > "$log" 2>&1 || { echo "floorplan_check.sh: no rotated bank"; exit 1; }
expect pass "passes" CHECK_ODB=3_3_place_gp.odb
expect fail "is R0, its place in the row wants R180" CHECK_ODB=3_3_place_gp_rotated.odb
expect fail "MAX_ROUTING_LAYER is M6" CHECK_ODB=3_3_place_gp.odb ORFS_ARGS=MAX_ROUTING_LAYER=M6
exit $status
