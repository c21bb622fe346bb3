#!/bin/bash
# Mutant proofs
# Usage: run_proofs.sh OUT_DIR [PROOF...]; MUTANT_FILE=file replaces the generated mutant of a single proof
set -uo pipefail

root=$(pwd)
out=$1
shift
proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
  proofs=(lane16 lane33 lane92 scu12 scu23 scu31 bus lane_bus)
fi

if ! command -v sby > /dev/null; then
  echo "mutant-proofs: FAIL sby not found"
  exit 1
fi

failed=0
mkdir -p "$out"
for proof in "${proofs[@]}"; do
  dir="$out/$proof"
  rm -rf "$dir"
  mkdir -p "$dir"
  dir=$(cd "$dir" && pwd)
  template="$root/verif/mutants/proof_$proof.sby"
  if [ ! -f "$template" ]; then
    echo "mutant-proofs: FAIL $proof has no proof file"
    failed=1
    continue
  fi

  # Make the mutated copy, or take the one given
  if grep -q "@MUTANTS@" "$template"; then
    if [ -n "${MUTANT_FILE:-}" ]; then
      target=$(grep -o "@MUTANTS@/[A-Za-z0-9_]*\.sv" "$template" | sed "s#@MUTANTS@/##")
      cp "$root/$MUTANT_FILE" "$dir/$target"
      echo "mutant-proofs: $proof uses $MUTANT_FILE"
    elif ! python3 "$root/verif/mutants/mutate.py" "$proof" "$root" "$dir"; then
      echo "mutant-proofs: FAIL $proof could not make its mutant"
      failed=1
      continue
    fi
  fi

  sed "s#@ROOT@#$root#; s#@MUTANTS@#$dir#" "$template" > "$dir/proof.sby"
  echo "mutant-proofs: running $proof"
  (cd "$dir" && timeout 600 sby -f proof.sby > sby.log 2>&1)
  status=$?
  summary=$(grep -h "DONE (" "$dir/sby.log" | sed 's/.*DONE/DONE/' | sort | uniq -c | tr -s ' ' | tr '\n' ';')
  if [ $status -eq 0 ] && ! grep -q "DONE (\(FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)" "$dir/sby.log" && grep -q "DONE (PASS" "$dir/sby.log"; then
    echo "mutant-proofs: PASS $proof ($summary)"
  else
    echo "mutant-proofs: FAIL $proof (exit $status, $summary) see $dir/sby.log"
    grep -h "failed assertion\|ERROR" "$dir/sby.log" | head -5
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "mutant-proofs: FAIL"
  exit 1
fi
echo "mutant-proofs: all ${#proofs[@]} proofs pass"
