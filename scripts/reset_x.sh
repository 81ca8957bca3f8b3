#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/reset_x.sh [all|netlist [SLICE_NETLIST [TOP_NETLIST]] | rtl [RTL_DIR]]" >&2
  exit 2
}

mode=${1:-all}
rtl_dir=${RESET_X_RTL:-rtl}
slice_netlist=
top_netlist=
case $mode in
  all | netlist) slice_netlist=${2:-}; top_netlist=${3:-} ;;
  rtl) rtl_dir=${2:-$rtl_dir} ;;
  *) usage ;;
esac

out=${RESET_X_DIR:-build/checks/reset_x}
mkdir -p "$out"
start=$SECONDS
runs=0
failed=()

# Return a level's RTL files, taken from another directory when one is given
rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json" \
    | sed "s|^rtl/|$2/|"
}

# Compile one bench with its design files, run it and check its verdict
run() {
  local name=$1 top=$2
  shift 2
  runs=$((runs + 1))
  echo "reset-x: $name: compiling"
  if ! iverilog -g2012 -s "$top" -o "$out/$name.vvp" "tb/$top.v" "$@" tb/models/*.v "$out/cells.v" \
      > "$out/$name.compile.log" 2>&1; then
    tail -n 20 "$out/$name.compile.log"
    echo "reset-x: $name: FAIL, iverilog failed, see $out/$name.compile.log"
    failed+=("$name")
    return
  fi
  echo "reset-x: $name: simulating"
  local run_start=$SECONDS
  vvp -n "$out/$name.vvp" 2>&1 | tee "$out/$name.log"
  if grep -q "^reset-x lag_[a-z]*: PASS$" "$out/$name.log"; then
    echo "reset-x: $name: PASS in $((SECONDS - run_start)) s"
  else
    echo "reset-x: $name: FAIL in $((SECONDS - run_start)) s"
    failed+=("$name")
  fi
}

# Write the kit's four-state cell models, which the RTL needs for its clock
# gates and the netlists for every cell
if ! tclsh scripts/gate_sim.tcl models "$out/cells.v"; then
  echo "reset-x: FAIL, cannot write the cell models"
  exit 1
fi

# Run the RTL of both levels
if [ "$mode" != netlist ]; then
  if [ ! -d "$rtl_dir" ]; then
    echo "reset-x: FAIL, no RTL directory $rtl_dir"
    exit 1
  fi
  echo "reset-x: RTL from $rtl_dir"
  run top_rtl reset_x_top_tb -I"$rtl_dir" $(rtl_files lag_top "$rtl_dir")
  run slice_rtl reset_x_slice_tb -I"$rtl_dir" $(rtl_files lag_slice "$rtl_dir")
fi

# Run the placed or final netlists, the top with the slice netlist inside
if [ "$mode" != rtl ]; then
  if [ -z "$slice_netlist" ]; then
    slice_netlist=$(tclsh scripts/gate_sim.tcl netlist lag_slice | tail -n 1) || slice_netlist=
  fi
  if [ -z "$top_netlist" ]; then
    top_netlist=$(tclsh scripts/gate_sim.tcl netlist lag_top | tail -n 1) || top_netlist=
  fi
  for netlist in "$slice_netlist" "$top_netlist"; do
    if [ ! -f "$netlist" ]; then
      echo "reset-x: FAIL, no netlist '$netlist'"
      exit 1
    fi
  done
  echo "reset-x: netlists $slice_netlist and $top_netlist"
  run slice_netlist reset_x_slice_tb "$slice_netlist"
  inner=("$slice_netlist")
  if grep -q "^module lag_slice\b" "$top_netlist"; then
    inner=()
  fi
  run top_netlist reset_x_top_tb "$top_netlist" "${inner[@]}"
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "reset-x: FAIL (${#failed[@]} of $runs runs failed: ${failed[*]}, $((SECONDS - start)) s)"
  exit 1
fi
echo "reset-x: PASS ($runs runs, $((SECONDS - start)) s)"
