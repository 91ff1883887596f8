#!/bin/bash
# Run one task of a property proof and check its verdict

set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 SBY_FILE TASK FOLDER [CASE.patch]"
  echo "Without a case the task must pass. A case is applied to a copy of rtl/ and tests/proof/,"
  echo "and the task must then fail on every assertion that the case's 'Expect:' lines name."
  exit 1
fi

sby_file=$1
task=$2
folder=$3
case_file=${4:-}

for file in "$sby_file" $case_file; do
  if [ ! -f "$file" ]; then
    echo "proof: no file $file"
    exit 1
  fi
done

rm -rf "$folder"
mkdir -p "$folder"
root=$PWD
run_dir=$root/$folder/run
expected=PASS

# stage the case on a copy of the sources
if [ -n "$case_file" ]; then
  expected=FAIL
  mkdir -p "$folder/tree"
  cp -r rtl "$folder/tree/"
  mkdir -p "$folder/tree/tests"
  cp -r tests/proof "$folder/tree/tests/"
  echo "proof case $(basename "$case_file" .patch): $case_file applied to a copy in $folder/tree"
  patch -s -p1 -d "$folder/tree" < "$case_file"
  cd "$folder/tree"
fi

echo "proof $(basename "$sby_file" .sby), task $task, log $run_dir/logfile.txt"
status=0
sby -f "$sby_file" -d "$run_dir" "$task" | grep --line-buffered -E 'engine_[0-9]+: (Status|Property|Reached|##.*(Assert|failed|Checking cover))|summary|DONE' || status=$?
cd "$root"

if [ ! -f "$run_dir/status" ]; then
  echo "proof $task: no verdict in $run_dir (sby ended with status $status)"
  exit 1
fi
verdict=$(cut -d' ' -f1 "$run_dir/status")
if [ "$verdict" != "$expected" ]; then
  echo "proof $task: $verdict, expected $expected"
  exit 1
fi

# a case must fail on the assertions it names
if [ -n "$case_file" ]; then
  names=$(sed -n 's/^Expect: //p' "$case_file")
  if [ -z "$names" ]; then
    echo "proof case: $case_file names no assertion on an 'Expect:' line"
    exit 1
  fi
  for name in $names; do
    if ! grep -q "failed assertion .*\.$name " "$run_dir/logfile.txt"; then
      echo "proof case: assertion $name did not fail"
      exit 1
    fi
    echo "proof case: assertion $name failed as expected"
  done
fi
echo "proof $task: $verdict as expected"
