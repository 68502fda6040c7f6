#!/bin/bash
# Murphi checker run
#
# Usage: run_checker.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text that the checker must report.
set -euo pipefail

name=$1
model=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

# Copy the model with its switches set
cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$build/$name.m"; then
    echo "model $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

# Generate and compile the checker
echo "model $name: generating from $model ${*:-(as written)}"
rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it within the time limit
log=$build/$name.log
status=0
timeout "$time_limit" "$build/$name" > "$log" 2>&1 || status=$?
summary=$(grep -E "^[[:space:]]*[0-9]+ states, " "$log" | sed 's/^[[:space:]]*//' || true)

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, the checker did not finish within $time_limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "model $name: FAIL, exit status $status"
    grep -A 2 -e "error trace for the error" -e "not hit" -e "violated" "$log" | grep -v "^$" | head -n 4 || true
    exit 1
  fi
  echo "model $name: PASS, $summary"
else
  if [ "$status" -eq 0 ]; then
    echo "model $name: FAIL, the checker missed \"$expect\""
    exit 1
  fi
  if ! grep -qF "$expect" "$log"; then
    echo "model $name: FAIL, the checker stopped on another error"
    grep -A 2 "error trace for the error" "$log" | grep -v "^$" | head -n 4 || true
    exit 1
  fi
  echo "model $name: PASS, counterexample \"$expect\" found, $summary"
fi
