#!/bin/sh
# usage: run_rumur.sh BUILD_DIR NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the property that the run must report as failed.
set -u

build=$1
name=$2
source=$3
expect=$4
shift 4

threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
work=$build/$name
mkdir -p "$work"
rm -f "$work"/*

cp "$source" "$work/$name.m" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  matches=$(grep -c "^  $constant : .*;" "$work/$name.m")
  if [ "$matches" != 1 ]; then
    echo "model $name: FAIL, constant $constant found $matches times in $source"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$work/$name.m"
done

rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$work/$name.c" "$work/$name.m" || {
  echo "model $name: FAIL, rumur could not translate $work/$name.m"
  exit 1
}
cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || {
  echo "model $name: FAIL, verifier did not compile"
  exit 1
}

start=$(date +%s)
timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -1)

if [ "$status" = 124 ]; then
  echo "model $name: FAIL, no result within $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$work/$name.log" && [ -n "$states" ]; then
    echo "model $name: PASS, $states states in $seconds s"
    exit 0
  fi
  echo "model $name: FAIL, exit $status, see $work/$name.log"
  grep -E "failed|violated|not hit|undefined|out-of-range|deadlock" "$work/$name.log" | head -5
  exit 1
fi

# a mutant must fail, and for the expected reason; covers that its short search
# did not reach are counted as further errors
if [ "$status" = 1 ] && grep -q "error(s) found" "$work/$name.log" \
   && grep -E "Assertion failed|invariant .* failed|liveness .* violated" "$work/$name.log" \
      | grep -q -F "$expect"; then
  echo "$name: fails as expected ($expect) after $states states"
  exit 0
fi
echo "$name: FAIL, exit $status without \"$expect\", see $work/$name.log"
exit 1
