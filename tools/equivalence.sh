#!/usr/bin/env bash
# Equivalence checks in two steps
set -eEuo pipefail

usage="usage: equivalence.sh synthesis NETLIST STAGES WORK | equivalence.sh layout GOLDEN NETLIST WORK"
step=${1:-}
case $step in
  synthesis) [ $# -eq 4 ] || { echo "$usage" >&2; exit 5; }; netlist=$2; stages=$3; work=$4 ;;
  layout) [ $# -eq 4 ] || { echo "$usage" >&2; exit 5; }; golden=$2; netlist=$3; work=$4 ;;
  *) echo "$usage" >&2; exit 5 ;;
esac
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
root=$(pwd)
rtl_dir=${EQUIV_RTL:-rtl}
tag="equivalence $step"
trap 'echo "$tag: stopped before the checker ran" >&2; exit 5' ERR

for file in "$netlist" ${golden:+"$golden"} ${stages:+"$stages/ladder.txt" "$rtl_dir/demod.sv"}; do
  if [ ! -s "$file" ]; then
    echo "$tag: no file $file" >&2
    exit 5
  fi
done
rtl_dir=$(realpath "$rtl_dir")

# Work in the real folder with the inputs one folder below, since eqcheck refuses
# a path through a symbolic link and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in/lib"
work=$(realpath "$work")

echo "$tag: copying libraries"
for vt in RVT LVT SLVT; do
  for kind in AO INVBUF OA SIMPLE SEQ; do
    source=$(ls "$library_dir"/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib* | head -1)
    case $source in
      *.gz) gunzip -c "$source" > "$work/in/lib/asap7sc7p5t_${kind}_${vt}_SS.lib" ;;
      *) cp "$source" "$work/in/lib/asap7sc7p5t_${kind}_${vt}_SS.lib" ;;
    esac
  done
done
for macro in fakeregfile_64x64 fakeram7_256x32 fakeram_256x64; do
  cp "$library_dir/$macro.lib" "$work/in/lib/"
done

# Turn the scan_out port of a netlist into a wire
strip_scan_out() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text, ports = re.subn(r"(module demod\s*\()(.*?)(\);)", lambda m: m.group(1) + ",".join(
    port for port in m.group(2).split(",") if port.strip() != "scan_out") + m.group(3), text, count=1, flags=re.S)
text, outputs = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit(f"{sys.argv[1]}: no scan_out port to take off")
open(sys.argv[2], "w").write(text)
PYTHON
}

if [ "$step" = synthesis ]; then
  # Write the reference from the RTL, scan_out included, since both designs tie it low
  echo "$tag: writing the reference from the RTL in $rtl_dir"
  sources=$(ls "$rtl_dir"/demod_pkg.sv; ls "$rtl_dir"/*.sv | grep -v '/demod_pkg.sv$')
  ${SYNTH_TOOL:-gatesyn} ref --top demod \
    --lib "$work/in/lib/asap7sc7p5t_SEQ_RVT_SS.lib" --lib "$work/in/lib/fakeregfile_64x64.lib" \
    --lib "$work/in/lib/fakeram7_256x32.lib" --lib "$work/in/lib/fakeram_256x64.lib" \
    --findings "$work/findings.txt" -o "$work/in/reference.v" $sources
  cp "$netlist" "$work/in/netlist.v"

  # Copy the stages of synthesis, which guide the search and are not taken on trust
  cp -r "$stages" "$work/in/stages"
  cp "$root/tools/equivalence_synthesis.yaml" "$work/job.yaml"
else
  # Take scan_out off both netlists, since only the final one drives it from the chains
  echo "$tag: copying both netlists without scan_out"
  strip_scan_out "$golden" "$work/in/golden.v"
  strip_scan_out "$netlist" "$work/in/netlist.v"
  cp "$root/tools/equivalence_layout.yaml" "$work/job.yaml"
fi

cd "$work"
echo "$tag: running the checker on $netlist"
start=$(date +%s)
status=0
${EQUIV_TOOL:-eqcheck} --config job.yaml || status=$?
echo "$tag: exit $status after $(( $(date +%s) - start )) s"
exit $status
