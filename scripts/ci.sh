#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# Run one step with its log and record its result
step() {
  local name=$1
  shift
  echo "ci: $name started"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo pass >"$out/$name.result"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo fail >"$out/$name.result"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 30 "$out/$name.log"
  fi
}

# Function checks of both levels, beside the flow
function_checks() {
  step top_function signoff run signoff/lag_top.toml -D slice_views=build/lag_top/abstract -j 4 --only lock,design,bench,coverage,mutants --out "$out/top_function"
  step slice_function signoff run signoff/lag_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out "$out/slice_function"
}

# Bench runs outside the sign-off bench: SEC-DED through the bucket bank
# backdoor, and the activity bit of every bucket
bench_checks() {
  step tests make tests
}

# Revision C: its configurations on revision B's sources, and its slice
# flow through global placement
revc_checks() {
  step revc_function signoff run signoff/lag_slice_revc.toml -j 2 --only lock,design --out "$out/revc_function"
  step revc_slice_place make revc-slice-place
  step revc_slice_floorplan_check make check-floorplan-revc-slice
  step revc_slice_early signoff run signoff/lag_slice_revc.toml --early build/revc/lag_slice/4_place.odb --out "$out/revc_slice_early"
}

# Revision F's bench on its patched sources, which start from revision E's,
# on the early slice abstract. Revision F's bench holds revision E's test.
revf_checks() {
  step reve_sources make reve-sources
  step revf_sources make revf-sources
  step revf_top_function signoff run signoff/lag_top_revf.toml -D slice_views=build/lag_top/abstract -j 2 --only lock,design,bench --out "$out/revf_top_function"
}

# Function checks of revision B, on the patched sources, with revision C's
# and F's checks beside them once the sources are patched
revb_checks() {
  step revb_sources make revb-sources
  revc_checks &
  revf_checks &
  step revb_slice_function signoff run signoff/lag_slice_revb.toml -j 2 --only lock,design,bench,coverage,mutants --out "$out/revb_slice_function"
  step revb_top_function signoff run signoff/lag_top_revb.toml -D slice_views=build/lag_top/abstract -j 2 --only lock,design,bench --out "$out/revb_top_function"
  wait
}

# Slice flow through global placement, then the top on its abstract
flow_checks() {
  step slice_place make slice-place
  step slice_early signoff run signoff/lag_slice.toml --early build/lag_slice/4_place.odb --out "$out/slice_early"
  step slice_floorplan_check make check-floorplan
  step top_synth make top-synth top-abstract
  step top_early signoff run signoff/lag_top.toml -D slice_views=build/lag_top/abstract --early build/lag_top/1_synth.v --out "$out/top_early"
}

function_checks &
bench_checks &
revb_checks &
flow_checks &
wait

passed=$(grep -l pass "$out"/*.result | wc -l)
failed=$(grep -l fail "$out"/*.result | wc -l)
echo "ci: failed steps: $(grep -l fail "$out"/*.result | xargs -r -n1 basename | sed 's/.result//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 18 ]
