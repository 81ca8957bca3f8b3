#!/bin/bash
# Murphi model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/.." && pwd)/build/murphi
threads=4
limit=300

# Each run: name, model, expected result ("pass" or text of the failing
# property), constant overrides. Every expected failure is a test case.
runs=(
  "sequencer               sequencer.m pass"
  "sequencer-cancel-commit sequencer.m CANCEL_AFTER_COMMIT=1  WR_BUCKET moves a destination"
  "sequencer-start-no-wait sequencer.m START_SKIPS_WAIT=1     packet order"
  "sequencer-resume-round  sequencer.m RESUME_JOINS_ROUND=1   packet order"
  "pipeline-reva           pipeline.m  REVISION=1             packet order"
  "pipeline-revb           pipeline.m  pass"
  "pipeline-revb-no-early  pipeline.m  WINDOW_FIRST=0         packet order"
  "pipeline-revb-no-late   pipeline.m  WINDOW_LAST=0          packet order"
  "pipeline-revb-any-state pipeline.m  QUALIFY=0              committed slice replies active"
  "pipeline-revb-raw-wen   pipeline.m  BYPASS_FINAL=0         packet order"
)

# Check the tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "model: no C compiler (cc)" >&2
  exit 1
fi
mkdir -p "$build" || exit 1

failed=0
ran=0
for run in "${runs[@]}"; do
  read -r name model rest <<< "$run"
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  ran=$((ran + 1))

  # Split overrides from the expectation
  overrides=()
  while [[ $rest =~ ^([A-Z_]+=[0-9-]+)[[:space:]]+(.*)$ ]]; do
    overrides+=("${BASH_REMATCH[1]}")
    rest=${BASH_REMATCH[2]}
  done
  expect=$rest

  # Write the model with its overrides
  source_file="$build/$name.m"
  cp "$here/$model" "$source_file"
  for pair in "${overrides[@]}"; do
    const=${pair%%=*}
    value=${pair#*=}
    if [ "$(grep -cE "^  $const: [^;]+;" "$source_file")" != 1 ]; then
      echo "FAIL $name: constant $const not found in $model"
      failed=1
      continue 2
    fi
    sed -i -E "s/^(  $const: )[^;]+;/\1$value;/" "$source_file"
  done

  # Generate and compile the verifier. A single thread searches breadth first,
  # so a counterexample is a shortest one and the same on every run.
  echo "model $name: $model ${overrides[*]:-} expecting $expect"
  log="$build/$name.log"
  search=$threads
  if [ "$expect" != pass ]; then
    search=1
  fi
  if ! rumur --threads "$search" --output "$build/$name.c" "$source_file" > "$log" 2>&1; then
    echo "FAIL $name: rumur rejected the model (see $log)"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: verifier did not compile (see $log)"
    failed=1
    continue
  fi

  # Run the verifier under the time limit
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  error=$(grep -E 'Assertion failed|invariant ".*" failed|liveness property|deadlock|not hit' "$log" | head -1 | sed -E 's/^[[:space:]]+//')

  # Compare with the expectation
  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: no error, $explored, $seconds s"
    else
      echo "FAIL $name: ${error:-verifier exit $status} (see $log)"
      failed=1
    fi
  elif [ $status -ne 0 ] && grep -q '1 error(s) found' "$log" && [[ $error == *"$expect"* ]]; then
    echo "PASS $name: counterexample as expected ($error), $explored, $seconds s"
  else
    echo "FAIL $name: expected a counterexample to \"$expect\", got ${error:-none} (see $log)"
    failed=1
  fi
done

if [ $ran -eq 0 ] || [ $ran -lt $# ]; then
  echo "model: unknown run name in: $*"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "model: FAILED"
  exit 1
fi
echo "model: all runs met their expectation"
