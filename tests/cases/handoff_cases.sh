#!/usr/bin/env bash
# The hand-off check passes on the bank's own views and fails on each bad copy of
# them, for the reason given. Each case is a folder of links to the bank's hand-off
# files with one view changed or left out, checked at the slow corner in func mode.
set -u
cd "$(dirname "$0")/../.."
handoff=${HANDOFF:-build/handoff}
views=$(realpath $handoff)/l1c_bank
cases=$handoff/cases
mkdir -p $cases
status=0

# make_case NAME: a folder of links to the bank's views, whose check writes its own reports
make_case() {
  local folder=$cases/$1 file
  rm -rf $folder
  mkdir -p $folder
  for file in $views/l1c_bank.{gds,lef,v,spef,func.sdc,shift.sdc} $views/l1c_bank_*.lib; do
    ln -s "$file" $folder/
  done
}

# expect pass|fail NAME PATTERN
expect() {
  local want=$1 name=$2 pattern=$3 log=$cases/$2.log got
  if make --no-print-directory handoff-check-bank HANDOFF=$handoff HANDOFF_DIR=$cases/$name HANDOFF_CORNERS=slow \
      HANDOFF_MODES=func > $log 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ $got = $want ] && grep -q -- "$pattern" $log; then
    echo "handoff_cases.sh: $name: $got with '$pattern', as expected"
  else
    echo "handoff_cases.sh: $name: $got, expected $want with '$pattern' (see $log)"
    status=1
  fi
}

[ -s $views/l1c_bank_slow.lib ] || { echo "handoff_cases.sh: FAIL no bank views in $views (make handoff-bank)"; exit 1; }

make_case handoff_good
expect pass handoff_good "handoff_check: l1c_bank PASS"

# one setup arc 20 ps late, about a stage delay at SS
make_case handoff_arc_shifted
rm $cases/handoff_arc_shifted/l1c_bank_slow.lib
tests/cases/handoff_liberty_edit.py $views/l1c_bank_slow.lib $cases/handoff_arc_shifted/l1c_bank_slow.lib \
  "req_tag[3]" --shift setup_rising 20 || status=1
expect fail handoff_arc_shifted "FAIL slow: req_tag\[3\] setup to core_clk: view"

# an output without its clock-to-output arc
make_case handoff_arc_dropped
rm $cases/handoff_arc_dropped/l1c_bank_slow.lib
tests/cases/handoff_liberty_edit.py $views/l1c_bank_slow.lib $cases/handoff_arc_dropped/l1c_bank_slow.lib \
  rsp_valid --drop || status=1
expect fail handoff_arc_dropped "FAIL slow: port rsp_valid (output) has no arc"

# a standard cell without its layout
make_case handoff_gds_emptied
rm $cases/handoff_gds_emptied/l1c_bank.gds
klayout -b -r tests/cases/handoff_gds_empty.py -rd source=$views/l1c_bank.gds \
  -rd target=$cases/handoff_gds_emptied/l1c_bank.gds -rd top=l1c_bank || status=1
expect fail handoff_gds_emptied "gds_check: FAIL cell .* is empty"

# a port name that the netlist does not have, in the func SDC
make_case handoff_sdc_unknown_port
rm $cases/handoff_sdc_unknown_port/l1c_bank.func.sdc
sed 's/get_ports {req_valid}/get_ports {req_valid_late}/' $views/l1c_bank.func.sdc \
  > $cases/handoff_sdc_unknown_port/l1c_bank.func.sdc
expect fail handoff_sdc_unknown_port "FAIL func at slow: Warning.*req_valid_late"

# the slow view left out
make_case handoff_view_missing
rm $cases/handoff_view_missing/l1c_bank_slow.lib
expect fail handoff_view_missing "FAIL missing view l1c_bank_slow.lib"

exit $status
