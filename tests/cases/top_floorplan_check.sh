#!/usr/bin/env bash
# The floorplan check passes on the placed top and fails on a copy with a mirrored bank,
# a sensor off the array centre, a sensor_clk chain out of edge order and a second flop
# that matches the unscanned catch flop's name, on a copy with
# pins out of order on both edges and a port of no interface, and on a flow configuration
# that routes above M7. The pin table is written from the placed top and refused on the
# copy with the stray port.
set -u
cd "$(dirname "$0")/../.."
log=build/hyvinkaa_l1c/floorplan_check_test.log
status=0

# expect pass|fail PATTERN TARGET [VARIABLES]
expect() {
  local want=$1 pattern=$2 got
  shift 2
  if make --no-print-directory "$@" > "$log" 2>&1; then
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

# also PATTERN: a further failure in the log of the last expect
also() {
  if grep -q -- "$1" "$log"; then
    echo "top_floorplan_check.sh: also '$1', as expected"
  else
    echo "top_floorplan_check.sh: no '$1' in the same run (see $log)"
    status=1
  fi
}

make --no-print-directory top-misplace > "$log" 2>&1 || { echo "top_floorplan_check.sh: no misplaced top"; exit 1; }
expect pass "passes" top-check CHECK_ODB=3_place.odb
expect fail "u_bank5 is MX, not R0" top-check CHECK_ODB=3_place_misplaced.odb
expect fail "u_sensor is not at the centre of the bank array" top-check CHECK_ODB=3_place_misplaced.odb
expect fail "chain 40 has a falling-edge flop after a rising-edge one" top-check CHECK_ODB=3_place_misplaced.odb
expect fail "2 DFFASRHQN flops match u_sensor_bridge/u_droop_sync/caught\*" top-check CHECK_ODB=3_place_misplaced.odb
expect fail "MAX_ROUTING_LAYER is M8, the top routes up to M7" top-check CHECK_ODB=3_place.odb ORFS_ARGS=MAX_ROUTING_LAYER=M8

make --no-print-directory own-case-odb CASE_LEVEL=hyvinkaa_l1c CASE_SCRIPT=top_pin_swap.tcl CASE_SOURCE=3_place.odb \
  CASE_BAD=3_place_pin_swap.odb > "$log" 2>&1 || { echo "top_floorplan_check.sh: no top with swapped pins"; exit 1; }
expect fail "pins of response lane 5 are not all west of the pins of response lane 2" top-check CHECK_ODB=3_place_pin_swap.odb
also "pin core_clk is not among the pins of response lane 5"
also "pin reg_ack is not on the north edge"
also "the chain pins of column 0 are not all above it"
also "pins of the sensor group are not all west of the pins of the top chains"
also "the sensor group is not all in the central channel"
also "pin stray_probe is in none of the pin groups of the top"
expect pass "pin_order: 2204 pins of 3_place.odb (2032 south, 172 north)" pin-order PIN_ORDER_ODB=3_place.odb \
  PIN_ORDER_FILE=build/hyvinkaa_l1c/pin_order_test.csv
expect fail "no interface has the ports stray_probe (1 in all)" pin-order PIN_ORDER_ODB=3_place_pin_swap.odb \
  PIN_ORDER_FILE=build/hyvinkaa_l1c/pin_order_test.csv
exit $status
