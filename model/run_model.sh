#!/bin/sh
# Build and run one configuration of a Murphi model with rumur.
# usage: run_model.sh NAME MODEL.m EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass", or the error message on which the run must stop.
set -eu

name=$1
model=$2
expected=$3
shift 3
build=${MODEL_BUILD:-build/model}
limit=${MODEL_TIME_LIMIT:-300}
here=$(dirname "$0")
mkdir -p "$build"

# configuration
source=$build/$name.m
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "$name: $model has no constant $constant" >&2
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
done

# verifier, single thread
rumur --threads 1 --output "$build/$name.c" "$source" > "$build/$name.rumur.log"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# run
log=$build/$name.log
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
settings=${*:-defaults}

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, ran past $limit s ($settings)"
  exit 1
fi
if [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, $states states in $seconds s ($settings)"
    exit 0
  fi
  echo "$name: FAIL, exit $status ($settings)"
  grep -A 2 "error trace for\|not hit" "$log" || tail -n 20 "$log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -A 2 "error trace for" "$log" | grep -qF "$expected"; then
  echo "$name: failed as expected, \"$expected\", $states states in $seconds s ($settings)"
  if grep -q "^ruleset stall" "$source"; then
    python3 "$here/pipeline_trace.py" "$source" "$log" | tee "$build/$name.trace"
  fi
  exit 0
fi
echo "$name: FAIL, expected \"$expected\", exit $status ($settings)"
grep -A 2 "error trace for" "$log" || tail -n 20 "$log"
exit 1
