#!/usr/bin/env bash
# Rebuild of release 1.3, the start of the functional ECO
set -euo pipefail

stage_name=${1:-layout}
case $stage_name in
  synth) target=synth; result=build/synth/demod.v ;;
  layout) target=gds; result=build/flow/results/asap7/demod/final/6_final.def ;;
  *) echo "usage: eco_start.sh [synth|layout]" >&2; exit 2 ;;
esac
root=$(pwd)
tree=build/eco/start
key_file=build/eco/start.key
mkdir -p build/eco

# Copy the project and take the ECO's RTL patch back
stage=$(mktemp -d build/eco/copy.XXXXXX)
trap 'rm -rf "$stage"' EXIT
tar -C . --exclude=./build --exclude=./.git -cf - . | tar -C "$stage" -xf -
if ! (cd "$stage" && patch -R -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch); then
  echo "eco start: FAIL eco/rtl.patch does not come off the RTL"
  exit 1
fi

# Rebuild only when the content of the build's inputs changed
# The ECO's own layout scripts are no input of the main flow.
key=$(cd "$stage" && find rtl constraints flow tools Makefile scripts/gate_liberty.py -type f \
  ! -name eco_functional.tcl ! -name spares.tcl | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-64)
# A layout rebuild also serves a request for the netlist alone.
kept=$(cat "$key_file" 2>/dev/null || true)
if [ -s "$tree/$result" ] && { [ "$kept" = "$key layout" ] || [ "$kept" = "$key $stage_name" ]; }; then
  echo "eco start: inputs unchanged since the last rebuild ($key), keeping it"
else
  echo "eco start: rebuilding release 1.3 to $target in $tree"
  rm -rf "$tree" "$key_file"
  mv "$stage" "$tree"
  mkdir -p "$tree/build"
  (cd "$tree" && make --no-print-directory "$target") > build/eco/start_$stage_name.log 2>&1 || {
    echo "eco start: FAIL the rebuild stopped, see build/eco/start_$stage_name.log"
    exit 1
  }
  echo "$key $stage_name" > "$key_file"
fi

# Check that the rebuild is release 1.3's netlist and layout
if ! (cd "$tree" && grep -F "  $result" "$root/eco/start.sha256" | sha256sum --check --quiet); then
  echo "eco start: FAIL the rebuilt $result differs from the whole run S12's (eco/start.sha256)"
  exit 1
fi
if [ "$stage_name" = layout ] && ! (cd "$tree" && sha256sum --check --quiet "$root/eco/start.sha256"); then
  echo "eco start: FAIL the rebuilt netlist differs from the whole run S12's (eco/start.sha256)"
  exit 1
fi
echo "eco start: PASS the rebuilt $result is that of the whole run S12"
