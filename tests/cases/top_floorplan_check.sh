#!/usr/bin/env bash
# The floorplan check passes on the placed top and fails on a copy with a mirrored bank,
# a sensor off the array centre and a sensor_clk chain out of edge order, and on a flow
# configuration that routes above M7.
set -u
cd "$(dirname "$0")/../.."
log=build/hyvinkaa_l1c/floorplan_check_test.log
status=0

expect() {
  local want=$1 pattern=$2 got
  shift 2
  if make --no-print-directory top-check "$@" > "$log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ] && grep -q -- "$pattern" "$log"; then
    echo "top_floorplan_check.sh: $* $got with '$pattern', as expected"
  else
    echo "top_floorplan_check.sh: $* $got, expected $want with '$pattern' (see $log)"
    status=1
  fi
}

make --no-print-directory top-misplace > "$log" 2>&1 || { echo "top_floorplan_check.sh: no misplaced top"; exit 1; }
expect pass "passes" CHECK_ODB=3_place.odb
expect fail "u_bank5 is MX, not R0" CHECK_ODB=3_place_misplaced.odb
expect fail "u_sensor is not at the centre of the bank array" CHECK_ODB=3_place_misplaced.odb
expect fail "chain 40 has a falling-edge flop after a rising-edge one" CHECK_ODB=3_place_misplaced.odb
expect fail "MAX_ROUTING_LAYER is M8, the top routes up to M7" CHECK_ODB=3_place.odb ORFS_ARGS=MAX_ROUTING_LAYER=M8
exit $status
