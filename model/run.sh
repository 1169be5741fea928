#!/bin/sh
set -u

name=$1
source=$2
shift 2

build=${BUILD:-../build/model}
threads=${THREADS:-2}
limit=${LIMIT:-300}
expect=${EXPECT:-pass}
mkdir -p "$build"

# constant overrides
model=$build/$name.m
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$model"; then
    echo "$name: no constant $constant in $source"
    exit 2
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$model" || exit 2
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

log=$build/$name.log
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log")
error=$(grep -A3 'error trace for the error' "$log" | sed -n 's/^[[:space:]]\{1,\}\([^[:space:]].*\)/\1/p' | head -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name: TIMEOUT after ${limit} s"
  exit 1
fi

if grep -q 'No error found' "$log" && [ "$status" -eq 0 ]; then
  result=pass
  echo "$name: no error, $states, ${seconds} s"
elif [ -n "$error" ]; then
  result=error
  echo "$name: ERROR \"$error\", $states, ${seconds} s (trace in $log)"
else
  echo "$name: verifier failed with status $status (see $log)"
  exit 2
fi

if [ "$expect" = error ]; then
  if [ "$result" = error ]; then
    echo "$name: broken rule caught as expected"
    exit 0
  fi
  echo "$name: broken rule NOT caught"
  exit 1
fi

[ "$result" = pass ]
