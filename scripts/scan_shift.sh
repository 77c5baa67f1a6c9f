#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 bank NETLIST CHAIN_REPORT" >&2
  echo "       $0 top NETLIST CHAIN_REPORT BANK_NETLIST BANK_CHAIN_REPORT" >&2
  exit 2
}

fail() {
  echo "scan_shift.sh: FAIL $*"
  exit 1
}

level=${1:-}
case $level in
  bank) [ $# -eq 3 ] || usage ;;
  top) [ $# -eq 5 ] || usage ;;
  *) usage ;;
esac
netlist=$2
report=$3
bank_netlist=${4:-}
bank_report=${5:-}

for tool in verilator yosys timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $netlist $report $bank_netlist $bank_report; do
  [ -f $file ] || fail "missing $file"
done

work=build/scan_shift/$level-$(basename $netlist .v)
rm -rf $work
mkdir -p $work

# Expected chains, from the stitch reports: the length, and the inversion, which is
# the parity of the length because every SDFH and SDFL link takes QN. Through the
# top, chain 4b+j is chain j of bank b.
expected() {
  awk '/^[0-9]+ scan_in/ { print $1, $(NF-1), ($NF ? "inverted" : "true") }' "$1"
}
expected $report > $work/own_chains.txt
if [ $level = top ]; then
  expected $bank_report > $work/bank_chains.txt
  [ $(wc -l < $work/bank_chains.txt) -eq 4 ] || fail "$bank_report does not list 4 bank chains"
  for bank in 0 1 2 3 4 5 6 7; do
    awk -v bank=$bank '{ print 4 * bank + $1, $2, $3 }' $work/bank_chains.txt
  done > $work/expected.txt
  cat $work/own_chains.txt >> $work/expected.txt
  chains=41
else
  cp $work/own_chains.txt $work/expected.txt
  chains=4
fi
sort -n -o $work/expected.txt $work/expected.txt
[ "$(cut -d' ' -f1 $work/expected.txt | tr '\n' ' ')" = "$(seq -s ' ' 0 $((chains - 1))) " ] \
  || fail "the stitch reports do not list chains 0 to $((chains - 1)) once each"

# The report must describe this netlist: as many scan flops as chain positions.
listed=$(awk '{ total += $2 } END { print total }' $work/own_chains.txt)
found=$(grep -cE '^ +SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL) ' $netlist)
[ "$listed" -eq "$found" ] || fail "$report lists $listed chain positions, $netlist has $found scan flops"

# cell models from the kit's typical Liberty, and the clock gates, which Liberty
# gives no function
libs=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavor in RVT LVT SLVT; do
    lib=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$lib" ] || fail "no $group $flavor Liberty in the platform"
    libs+=("read_liberty -ignore_miss_func $lib;")
  done
done
yosys -q -p "${libs[*]} write_verilog -noattr $work/cells.v" > $work/yosys.log 2>&1 \
  || fail "cell models not written (log $work/yosys.log)"
for cell in $(cat $netlist $bank_netlist | grep -oE '^ +ICGx[0-9p]+(DC)?_ASAP7_75t_(R|L|SL) ' | sort -u); do
  cat >> $work/cells.v <<GATE
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
GATE
done

sources=($netlist $bank_netlist $work/cells.v tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v
         tb/models/fakeregfile_32x46.v)
[ $level = top ] && sources+=(rtl/sensor/thermal_droop_sensor.v)
define=LEVEL_$(echo $level | tr a-z A-Z)

echo "scan_shift.sh: compiling $level ($netlist${bank_netlist:+ with $bank_netlist})"
timeout 1800 verilator --binary --timing -j 4 --top-module scan_shift_tb -D$define -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign fast --x-initial fast -Mdir $work/obj \
  -CFLAGS -O1 scripts/scan_shift_tb.sv "${sources[@]}" > $work/compile.log 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out (log $work/compile.log)"
[ $status -eq 0 ] && [ -x $work/obj/Vscan_shift_tb ] || { grep -m 10 %Error $work/compile.log; fail "compile failed (log $work/compile.log)"; }

longest=$(awk '$2 > longest { longest = $2 } END { print longest }' $work/expected.txt)
cycles=$((2 * longest + 64))
echo "scan_shift.sh: shifting $cycles cycles"
timeout 1800 $work/obj/Vscan_shift_tb +cycles=$cycles > $work/sim.log 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out (log $work/sim.log)"
[ $status -eq 0 ] || fail "simulation crashed (exit $status, log $work/sim.log)"
grep -q "^scan_shift: end" $work/sim.log || fail "simulation ended early (log $work/sim.log)"

failures=0
while read chain length inversion; do
  line=$(grep "^scan_shift: chain $chain " $work/sim.log)
  if [ "$line" = "scan_shift: chain $chain length $length $inversion" ]; then
    echo "chain $chain: $length flops, output $inversion"
  else
    echo "scan_shift.sh: FAIL chain $chain expected $length flops, output $inversion; seen: ${line#scan_shift: chain $chain }"
    failures=$((failures + 1))
  fi
done < $work/expected.txt
[ $(grep -c "^scan_shift: chain " $work/sim.log) -eq $chains ] || fail "the simulation did not report $chains chains"
[ $failures -eq 0 ] || fail "$failures of $chains chains"
echo "scan_shift.sh: $level passes, $chains chains"
