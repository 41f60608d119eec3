#!/usr/bin/env bash
# Rebuild of an earlier release from the checkout
set -euo pipefail

usage="usage: [ECO_REBUILD_GRADE=GRADE] eco_rebuild.sh NAME synth|layout FLOW_RELEASE PATCH..."
if [ $# -lt 4 ]; then
  echo "$usage" >&2
  exit 2
fi
name=$1
stage_name=$2
flow_release=$3
shift 3
# A speed grade other than the flow release's own is given to the build and its key
grade=${ECO_REBUILD_GRADE:-}
grade_args=()
if [ -n "$grade" ]; then
  grade_args=("SPEED_GRADE=$grade")
fi
case $stage_name in
  synth) target=synth; result=build/synth/demod.v ;;
  layout) target=gds; result=build/flow/results/asap7/demod/final/6_final.def ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
tree=build/eco/$name
key_file=build/eco/$name.key
log=build/eco/${name}_$stage_name.log
mkdir -p build/eco

# Copy the project and take the patches back in the order given
stage=$(mktemp -d build/eco/copy.XXXXXX)
trap 'rm -rf "$stage"' EXIT
tar -C . --exclude=./build --exclude=./.git -cf - . | tar -C "$stage" -xf -
for patch_file in "$@"; do
  patch_path=$(realpath "$patch_file")
  if ! (cd "$stage" && patch -R -p1 --quiet --no-backup-if-mismatch < "$patch_path"); then
    echo "eco rebuild $name: FAIL $patch_file does not come off the RTL"
    exit 1
  fi
done

# Rebuild only when the content of the build's inputs or its flow release changed
# The ECOs' own layout scripts are no input of the main flow.
key=$( (cd "$stage" && find rtl constraints flow tools Makefile scripts/gate_liberty.py -type f \
  ! -name eco_functional.tcl ! -name spares.tcl ! -name "metal_*.tcl" | LC_ALL=C sort | xargs sha256sum; \
  echo "FLOW_RELEASE=$flow_release"; if [ -n "$grade" ]; then echo "SPEED_GRADE=$grade"; fi) | sha256sum | cut -c1-64)
# A layout rebuild also serves a request for the netlist alone.
kept=$(cat "$key_file" 2>/dev/null || true)
if [ -s "$tree/$result" ] && { [ "$kept" = "$key layout" ] || [ "$kept" = "$key $stage_name" ]; }; then
  echo "eco rebuild $name: inputs unchanged since the last rebuild ($key), keeping it"
else
  echo "eco rebuild $name: rebuilding to $target in $tree with FLOW_RELEASE=$flow_release ${grade_args[*]}"
  rm -rf "$tree" "$key_file"
  mv "$stage" "$tree"
  mkdir -p "$tree/build"
  (cd "$tree" && make --no-print-directory FLOW_RELEASE="$flow_release" "${grade_args[@]}" "$target") > "$log" 2>&1 || {
    echo "eco rebuild $name: FAIL the rebuild stopped, see $log"
    exit 1
  }
  echo "$key $stage_name" > "$key_file"
fi
echo "eco rebuild $name: $tree/$result"
