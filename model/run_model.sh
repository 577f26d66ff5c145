#!/bin/sh
# Model check run

# Usage: run_model.sh MODEL BUILD_DIR [SWITCH EXPECTED_ERROR]
# With a switch, the draft rule is selected and the run passes only when the
# checker reports the expected error.
set -u
model=$1
build=$2
switch=${3:-}
expected=${4:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
flags=${MODEL_FLAGS:-}

name=$(basename "$model" .m)
if [ -n "$switch" ]; then
  name="${name}_${switch}"
fi
mkdir -p "$build"
source_file="$build/$name.m"
log="$build/$name.log"

# Select the rule under test
if [ -n "$switch" ]; then
  sed "s/^  $switch: true;/  $switch: false;/" "$model" > "$source_file"
  if ! grep -q "^  $switch: false;" "$source_file"; then
    echo "FAIL $name: no switch $switch in $model"
    exit 1
  fi
else
  cp "$model" "$source_file"
fi

# Generate and compile the checker
echo "model $name: generating"
if ! rumur --threads "$threads" --deadlock-detection stuck $flags \
     --output "$build/$name.c" "$source_file" > "$build/$name.gen.log" 2>&1; then
  cat "$build/$name.gen.log"
  echo "FAIL $name: rumur could not generate the checker"
  exit 1
fi
if ! ${CC:-gcc} -O2 -mcx16 -std=gnu11 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "FAIL $name: the checker did not compile"
  exit 1
fi

# Run with a time limit
echo "model $name: checking"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | tail -1 | sed 's/^[[:space:]]*//')

# Judge the result
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi
if [ -z "$switch" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "PASS $name: $states ($seconds s)"
    exit 0
  fi
  grep -A2 "error trace for" "$log" | tail -1
  echo "FAIL $name: see $log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -A2 "error trace for" "$log" | grep -qF "$expected"; then
  echo "PASS $name: counterexample \"$expected\" after $states ($seconds s)"
  exit 0
fi
echo "FAIL $name: expected \"$expected\", see $log"
exit 1
