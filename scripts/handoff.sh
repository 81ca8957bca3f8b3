#!/usr/bin/env bash
# Hand-off views of one revision
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
  echo "usage: scripts/handoff.sh REVISION SLICE_DIR TOP_DIR OUT_DIR" >&2
  exit 2
fi
revision=$1 slice_dir=$2 top_dir=$3 out=$4

# Copy one view under its level's name, and describe it in the manifest
copy() {
  local level=$1 from=$2 name=$3 what=$4
  if [ ! -s "$from" ]; then
    echo "handoff: $revision: missing $from" >&2
    exit 1
  fi
  mkdir -p "$out/$level"
  cp "$from" "$out/$level/$name"
  printf '%-28s %-34s %s\n' "$level/$name" "$(md5sum < "$from" | cut -c1-32)" "$what" >> "$out/manifest.txt"
}

rm -rf "$out"
mkdir -p "$out"
{
  echo "Destination-resolution block, revision $revision: hand-off views"
  echo "Written by scripts/handoff.sh from $slice_dir and $top_dir"
  echo
  printf '%-28s %-34s %s\n' file md5 contents
} > "$out/manifest.txt"

for level in lag_slice lag_top; do
  if [ $level = lag_slice ]; then
    dir=$slice_dir stem=6_final
  else
    dir=$top_dir stem=final
  fi
  copy $level "$dir/$stem.gds" $level.gds "layout, standard cells as instances, register files as empty cells"
  copy $level "$dir/$stem.v" $level.v "routed netlist without fill"
  copy $level "$dir/$stem.spef" $level.spef "parasitics extracted from the routed layout"
  # Revision F ships the modes that sign-off times. Earlier revisions ship
  # the flow's constraints, which leave scan_en switching.
  if [ "$revision" = F ]; then
    copy $level "$dir/views/${level}_func.sdc" ${level}_func.sdc "constraints of the functional mode, as signed off"
    copy $level "$dir/views/${level}_shift.sdc" ${level}_shift.sdc "constraints of the scan shift mode, as signed off"
  else
    copy $level "$dir/$stem.sdc" $level.sdc "flow constraints, func mode"
  fi
  copy $level "$dir/views/$level.lef" $level.lef "abstract: outline, pins and blockages"
  for corner in SS TT FF; do
    copy $level "$dir/views/${level}_$corner.lib" ${level}_$corner.lib "timing view at the $corner corner"
  done
done
echo "handoff: $revision: wrote $(($(wc -l < "$out/manifest.txt") - 4)) files to $out"
