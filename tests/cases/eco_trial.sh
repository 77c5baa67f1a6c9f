#!/usr/bin/env bash
# The ECO trial's wire comparison passes on the trial and fails on bad inputs made from
# its results (make eco-trial first).
set -u
cd "$(dirname "$0")/../.."
home=${ECO_TRIAL_HOME:-build/eco_trial}
results=$home/results/asap7/l1c_bank/base
cases=$home/cases
mkdir -p $cases
status=0
wires="openroad -python -no_init -threads 1 flow/eco_trial/compare_wires.py"
before=$results/5_2_route_pre_eco.odb
changed=$results/5_2_route_eco_changed.txt
rerouted=$results/5_2_route_eco_nets.txt

# expect pass|fail NAME TEXT COMMAND...
expect() {
  local want=$1 name=$2 text=$3 log=$cases/$2.log got
  shift 3
  if "$@" > $log 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ $got = $want ] && grep -qF -- "$text" $log; then
    echo "eco_trial.sh: $name: $got with '$text', as expected"
  else
    echo "eco_trial.sh: $name: $got, expected $want with '$text' (see $log)"
    status=1
  fi
}

expect pass wires "PASS only the listed nets' wires changed" \
  $wires $before $results/5_2_route_eco.odb $changed $rerouted

# a changed net left off both lists
dropped=$(grep -v 'eco_trial_net_' $changed | tail -1)
grep -vxF -- "$dropped" $changed > $cases/changed_short.txt
grep -vxF -- "$dropped" $rerouted > $cases/rerouted_short.txt
expect fail wires_unlisted "FAIL $dropped changed:" \
  $wires $before $results/5_2_route_eco.odb $cases/changed_short.txt $cases/rerouted_short.txt

# a held net's wire moved one track
SOURCE_ODB=$results/5_2_route_eco.odb BAD_ODB=$cases/5_2_route_eco_moved.odb LISTED_NETS="$changed $rerouted" \
  openroad -no_init -exit -threads 1 tests/cases/eco_trial_move_wire.tcl > $cases/make_moved.log 2>&1 \
  || { echo "eco_trial.sh: no moved wire (see $cases/make_moved.log)"; status=1; }
moved=$(grep -oP 'eco_trial_move_wire.tcl: \K\S+(?= moved)' $cases/make_moved.log)
expect fail wires_moved "FAIL $moved changed:" \
  $wires $before $cases/5_2_route_eco_moved.odb $changed $rerouted
expect fail wires_missing "FAIL cannot read" \
  $wires $before $cases/missing.odb $changed $rerouted

exit $status
