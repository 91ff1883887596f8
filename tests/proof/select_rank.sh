#!/bin/bash
# Prove the selector candidate rank lemma, one output at a time

set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 FOLDER [CASE.patch]"
  echo "Without a case every output must be unsatisfiable. A case is applied to a copy of rtl/ and"
  echo "tests/proof/, and some output must then be satisfiable."
  exit 1
fi

folder=$1
case_file=${2:-}
jobs=${PROOF_JOBS:-4}
limit_s=${PROOF_OUTPUT_SECONDS:-600}
outputs=192

if [ -n "$case_file" ] && [ ! -f "$case_file" ]; then
  echo "rank lemma: no file $case_file"
  exit 1
fi

rm -rf "$folder"
mkdir -p "$folder/tree/tests"
cp -r rtl "$folder/tree/"
cp -r tests/proof "$folder/tree/tests/"
if [ -n "$case_file" ]; then
  echo "rank lemma case $(basename "$case_file" .patch): $case_file applied to a copy in $folder/tree"
  patch -s -p1 -d "$folder/tree" < "$case_file"
fi

# build the AIG
echo "rank lemma: AIG in $folder/tree/select_rank.aig, log $folder/yosys.log"
if ! (cd "$folder/tree" && TMPDIR=/tmp yosys -l ../yosys.log -s tests/proof/select_rank.ys > /dev/null 2>&1); then
  echo "rank lemma: yosys failed, see $folder/yosys.log"
  tail -n 5 "$folder/yosys.log"
  exit 1
fi
read -r format _ _ latches count _ < <(head -n 1 "$folder/tree/select_rank.aig")
if [ "$format" != aig ] || [ "$latches" != 0 ] || [ "$count" != "$outputs" ]; then
  echo "rank lemma: expected a combinational AIG with $outputs outputs, found '$(head -n 1 "$folder/tree/select_rank.aig")'"
  exit 1
fi

# one SAT call an output, in parallel
echo "rank lemma: $outputs outputs, $jobs at a time, at most $limit_s s each"
seq 0 $((outputs - 1)) | xargs -P "$jobs" -I{} sh -c \
  "verdict=\$(timeout $limit_s yosys-abc -c 'read_aiger $folder/tree/select_rank.aig; cone -O {}; dsat' 2>&1 \
     | grep -oE '^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)' || echo UNFINISHED); echo \"output {} \$verdict\"" \
  | tee "$folder/outputs.txt"

proved=$(grep -c ' UNSATISFIABLE$' "$folder/outputs.txt" || true)
failed=$(grep -c ' SATISFIABLE$' "$folder/outputs.txt" || true)
echo "rank lemma: $proved of $outputs outputs unsatisfiable, $failed satisfiable"
if [ -n "$case_file" ]; then
  if [ "$failed" -eq 0 ]; then
    echo "rank lemma case: no output satisfiable"
    exit 1
  fi
  echo "rank lemma case: fails as expected"
  exit 0
fi
if [ "$proved" -ne "$outputs" ]; then
  echo "rank lemma: not proved"
  exit 1
fi
echo "rank lemma: proved"
