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
# unknown B responses, no liveness) or "progress" (liveness, neither of
# those), then the size ("small" as written in the model, or "wide", the
# pipeline model with four slots and four lines a consumer and in all)
build() {
  local name=$1 fault=$2 mode=$3 size=${4:-small}
  local variant=$name.$mode.$size.fault$fault
  local source=$build_dir/$variant.m
  local resets=true unknown_b=true progress=false
  if [ "$mode" = progress ]; then
    resets=false
    unknown_b=false
    progress=true
  fi
  local size_edit=
  if [ "$size" = wide ]; then
    size_edit='s/^  SLOTS: 3;$/  SLOTS: 4;/;s/^  OWED_MAX: 3;$/  OWED_MAX: 4;/;s/^  TOTAL_MAX: 5;$/  TOTAL_MAX: 4;/'
  fi
  sed -e "s/^  FAULT: 0;\$/  FAULT: $fault;/" \
      -e "s/^  RESETS: true;\$/  RESETS: $resets;/" \
      -e "s/^  UNKNOWN_B: true;\$/  UNKNOWN_B: $unknown_b;/" \
      -e "s/^  PROGRESS: false;\$/  PROGRESS: $progress;/" \
      -e "$size_edit" \
      "$model_dir/$name.m" > "$source"
  if ! grep -q "^  FAULT: $fault;\$" "$source" || ! grep -q "^  PROGRESS: $progress;\$" "$source"; then
    echo "  cannot set the constants of $name.m"
    return 1
  fi
  if [ "$size" = wide ] && { ! grep -q '^  SLOTS: 4;$' "$source" \
       || ! grep -q '^  OWED_MAX: 4;$' "$source" || ! grep -q '^  TOTAL_MAX: 4;$' "$source"; }; then
    echo "  cannot set the wide size of $name.m"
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
  local name=$1 mode=$2 size=${3:-small}
  echo "== $name, $mode, $size: building"
  if ! build "$name" 0 "$mode" "$size"; then
    echo "FAIL $name $mode $size: build failed"
    failed=$((failed + 1))
    return
  fi
  echo "== $name, $mode, $size: checking (limit ${time_limit} s, $threads threads)"
  verify "$name.$mode.$size.fault0"
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name $mode $size: time limit of ${time_limit} s reached"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$explored" ]; then
    echo "FAIL $name $mode $size: verifier exit $status, see $log"
    grep -A2 'error trace for the error' "$log" | tail -1
    failed=$((failed + 1))
  else
    echo "PASS $name $mode $size: ${explored%.}, ${seconds} s wall"
    grep -E '^[[:space:]]*cover "' "$log" | sed 's/^[[:space:]]*/  /'
    passed=$((passed + 1))
  fi
}

# check that a seeded fault is caught with the expected error
check_fault() {
  local name=$1 label=$2 fault=$3 size=$4 expected=$5
  if ! build "$name" "$fault" safety "$size"; then
    echo "FAIL $name $label: build failed"
    failed=$((failed + 1))
    return
  fi
  verify "$name.safety.$size.fault$fault"
  local found
  found=$(grep -A2 'error trace for the error' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && printf '%s\n' "$found" | grep -Eq "$expected"; then
    echo "PASS $name $label caught in ${seconds} s: $found"
    passed=$((passed + 1))
  else
    echo "FAIL $name $label not caught (exit $status): ${found:-no error reported}"
    failed=$((failed + 1))
  fi
}

check_clean ring_order_messages safety
check_clean ring_order_messages progress
check_clean ring_writer_pipeline safety
check_clean ring_writer_pipeline progress
check_clean ring_writer_pipeline safety wide
check_clean ring_writer_pipeline progress wide

if [ "$run_faults" -eq 1 ]; then
  echo "== seeded faults"
  check_fault ring_order_messages M1 1 small 'ID whose B is still due|W beat paired|does not hold as outstanding'
  check_fault ring_order_messages M2 2 small 'unknown ID acknowledged'
  check_fault ring_order_messages M3 3 small 'unserved lines overflow'
  check_fault ring_order_messages M4 4 small 'retired before an older line|span from the retirement pointer'
  check_fault ring_writer_pipeline P1 1 small 'line lost'
  check_fault ring_writer_pipeline P2 2 small 'unknown ID acknowledged'
  check_fault ring_writer_pipeline P3 3 small 'outstanding line dropped'
  check_fault ring_writer_pipeline P4 4 small "another burst's line|reported at rest|line lost"
  check_fault ring_writer_pipeline P5 5 small 'unknown ID acknowledged'
  check_fault ring_writer_pipeline P6 6 small 'already retired'
  check_fault ring_writer_pipeline P7 7 wide 'unserved lines overflow'
  check_fault ring_writer_pipeline P8 8 small 'loaded over a line'
  check_fault ring_writer_pipeline P9 9 small 'W beat out of issue order|stale line-buffer data'
  check_fault ring_writer_pipeline P10 10 wide 'backlog overflow'
fi

echo "models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
