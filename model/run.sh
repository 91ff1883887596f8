#!/usr/bin/env bash
# Ring writer ordering models
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}
run_faults=0
if [ "${1:-}" = "--faults" ]; then
  run_faults=1
fi

# check the tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "run.sh: rumur not found; install the Debian package rumur (apt-get install rumur)" >&2
  exit 2
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "run.sh: no C compiler (cc) found" >&2
  exit 2
fi
mkdir -p "$build_dir" || exit 2

passed=0
failed=0

# build one variant of a model: FAULT value, then "safety" (resets and
# unknown B responses, no liveness) or "progress" (liveness, neither of those)
build() {
  local name=$1 fault=$2 mode=$3
  local variant=$name.$mode.fault$fault
  local source=$build_dir/$variant.m
  local resets=true unknown_b=true progress=false
  if [ "$mode" = progress ]; then
    resets=false
    unknown_b=false
    progress=true
  fi
  sed -e "s/^  FAULT: 0;\$/  FAULT: $fault;/" \
      -e "s/^  RESETS: true;\$/  RESETS: $resets;/" \
      -e "s/^  UNKNOWN_B: true;\$/  UNKNOWN_B: $unknown_b;/" \
      -e "s/^  PROGRESS: false;\$/  PROGRESS: $progress;/" \
      "$model_dir/$name.m" > "$source"
  if ! grep -q "^  FAULT: $fault;\$" "$source" || ! grep -q "^  PROGRESS: $progress;\$" "$source"; then
    echo "  cannot set the constants of $name.m"
    return 1
  fi
  rumur --threads "$threads" --set-capacity 1073741824 \
    --output "$build_dir/$variant.c" "$source" || return 1
  cc -O2 -mcx16 -o "$build_dir/$variant" "$build_dir/$variant.c" -lpthread \
    2> "$build_dir/$variant.cc.log" || return 1
}

# run the verifier; sets $log, $status and $seconds
verify() {
  local variant=$1
  local start end
  log=$build_dir/$variant.log
  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$variant" > "$log" 2>&1
  status=$?
  end=$(date +%s)
  seconds=$((end - start))
}

# check a model that must pass
check_clean() {
  local name=$1 mode=$2
  echo "== $name, $mode: building"
  if ! build "$name" 0 "$mode"; then
    echo "FAIL $name $mode: build failed"
    failed=$((failed + 1))
    return
  fi
  echo "== $name, $mode: checking (limit ${time_limit} s, $threads threads)"
  verify "$name.$mode.fault0"
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name $mode: time limit of ${time_limit} s reached"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$explored" ]; then
    echo "FAIL $name $mode: verifier exit $status, see $log"
    grep -A2 'error trace for the error' "$log" | tail -1
    failed=$((failed + 1))
  else
    echo "PASS $name $mode: ${explored%.}, ${seconds} s wall"
    passed=$((passed + 1))
  fi
}

# check that a seeded fault is caught with the expected error
check_fault() {
  local name=$1 fault=$2 expected=$3
  if ! build "$name" "$fault" safety; then
    echo "FAIL $name fault $fault: build failed"
    failed=$((failed + 1))
    return
  fi
  verify "$name.safety.fault$fault"
  local found
  found=$(grep -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && printf '%s\n' "$found" | grep -Eq "$expected"; then
    echo "PASS $name fault $fault caught: $found"
    passed=$((passed + 1))
  else
    echo "FAIL $name fault $fault not caught (exit $status): ${found:-no error reported}"
    failed=$((failed + 1))
  fi
}

for name in ring_order_messages ring_writer_pipeline; do
  check_clean "$name" safety
  check_clean "$name" progress
done

if [ "$run_faults" -eq 1 ]; then
  echo "== seeded faults"
  check_fault ring_order_messages 1 'ID whose B is still due|W beat paired|does not hold as outstanding'
  check_fault ring_order_messages 2 'unknown ID acknowledged'
  check_fault ring_order_messages 3 'unserved lines overflow'
  check_fault ring_order_messages 4 'retired before an older line|span from the retirement pointer'
  check_fault ring_writer_pipeline 1 'line lost'
  check_fault ring_writer_pipeline 2 'backlogged beat not read'
  check_fault ring_writer_pipeline 3 'unknown ID acknowledged'
  check_fault ring_writer_pipeline 4 'W beat out of issue order|read and written at one edge'
fi

echo "models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
