#!/usr/bin/env bash
# Rebuild of release 1.3, the start of the functional ECO
set -euo pipefail

stage_name=${1:-layout}
case $stage_name in
  synth) result=build/synth/demod.v ;;
  layout) result=build/flow/results/asap7/demod/final/6_final.def ;;
  *) echo "usage: eco_start.sh [synth|layout]" >&2; exit 2 ;;
esac
root=$(pwd)
tree=build/eco/start
read -r -a release_patches <<< "${ECO_RELEASE_PATCH:-eco/release_1_9.patch eco/release_1_8.patch eco/release_1_6.patch eco/release_1_5.patch}"

# Take the later releases' changes back, newest first, then the ECO's, and build with release 1.3's layout flow
bash scripts/eco_rebuild.sh start "$stage_name" 1.3 "${release_patches[@]}" eco/rtl.patch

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
