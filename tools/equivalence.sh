#!/usr/bin/env bash
# Equivalence of the final netlist with the RTL
set -euo pipefail

netlist=$1
work=$2
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
root=$(pwd)

# Run in the real folder, with the inputs one folder below, as the checker asks
rm -rf "$work"
mkdir -p "$work/in/lib"
work=$(realpath "$work")

echo "equivalence: copying libraries"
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

# Write the reference without the scan outputs, which only the netlist drives
echo "equivalence: writing the reference from the RTL"
sources=$(ls "$root"/rtl/demod_pkg.sv; ls "$root"/rtl/*.sv | grep -v '/demod_pkg.sv$')
${SYNTH_TOOL:-gatesyn} ref --top demod --remove-port scan_out \
  --lib "$work/in/lib/asap7sc7p5t_SEQ_RVT_SS.lib" --lib "$work/in/lib/fakeregfile_64x64.lib" --lib "$work/in/lib/fakeram7_256x32.lib" --lib "$work/in/lib/fakeram_256x64.lib" \
  --findings "$work/findings.txt" -o "$work/in/reference.v" $sources

# Take the scan outputs off a copy of the netlist too
echo "equivalence: copying the netlist without scan_out"
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(module demod\s*\()(.*?)(\);)", lambda m: m.group(1) + ",".join(
    port for port in m.group(2).split(",") if port.strip() != "scan_out") + m.group(3), text, count=1, flags=re.S)
text = re.sub(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON

cp "$root/tools/equivalence.yaml" "$work/job.yaml"
cd "$work"
echo "equivalence: running the checker"
start=$(date +%s)
status=0
${EQUIV_TOOL:-eqcheck} --config job.yaml || status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s"
exit $status
